# PAM4 MLSD detector

The soft-output sequence detector for one lane of a 26.5625 GBd PAM4
SerDes receiver, hardened on ASAP7 at 1.0 GHz, with a 1.1 GHz speed grade
of the same design. It takes 32 equalized
samples a cycle, detects them in eight hardened four-state 1+alpha*D
trellis tiles (`mlsd_tile`), marks bursts after DFE disagreements, realigns
the bits to RS(544,514) codewords, and sends each codeword to the FEC with
a 4-bit reliability and an erasure flag per bit. An AHB-Lite slave holds
the configuration, the status counters, a histogram and the burst log.

![Routed 1.0 GHz top level: eight tiles around the spine, buffer SRAMs at the east end](runs/pam4_mlsd_routed.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/runs.rst).

## Release 1.5.3

Release 1.5.3 is commit `5e9f425`, and comes in two grades of the same
design, both signed off with every own check passing. It adds a test to
the top-level testbench: every run now checks the timing of
`COMMIT.DSP_READY` against the rule that the interface description states
under "Transfers around resets" (the dsp side's ready level rises at the
tenth `dsp_clk` edge after `dsp_rst_n` rises and is seen through two
`ahb_clk` flops), in every `COMMIT` read and in the ERROR of every
transfer to a dsp-domain register, `HIST0` or the log, and reads `COMMIT`
in every cycle after each reset release. A ready level raised seven
`dsp_clk` cycles early fails every run at both grades and at nine `ahb_clk` phases (run ready-2); it is
planted at both tops as a fault that the sign-off command must see fail. A
rise one cycle early fails only some runs (run ready-3). The RTL, the
tiles, both tops' layouts, the ports and the abstract are release 1.5.2's,
and the final DEFs are its byte for byte. The record is
[runs/release_1_5_3.rst](runs/release_1_5_3.rst).

Release 1.5.2, commit `e716a69`, adds a crosstalk
repair stage to the layout flow of both tops, after their scripted ECO
stage: on the router's extraction of the routed wires, read with every
coupling doubled in late delays and dropped in early ones as the
project's crosstalk bound reads it, the stage sizes cells on the paths
that miss setup at SS, pads the ends that miss hold at FF by more than
5 ps, and routes the changed nets again, in two rounds
([doc/crosstalk.rst](doc/crosstalk.rst), "Crosstalk repair of the tops").
The bound on the final layouts reads setup at SS -33.9 ps and hold at FF
-27.5 ps at 1.0 GHz (release 1.5.1: -191.2 and -41.1 ps), and hold at FF
-22.8 ps at the grade (-38.6 ps), each better than the best figures
released before (release 1.4.1: -45.4, -31.2 and -26.2 ps). It is still
negative, and stays open. The stage resized 146 cells and added 700 hold
cells at 1.0 GHz, and 247 and 381 at the grade. The RTL, the testbench,
the tiles, the ports, the pins, the outline and the abstract are release
1.5.1's. The record is [runs/release_1_5_2.rst](runs/release_1_5_2.rst).

Release 1.5.1, commit `13174dd`, routed the grade's port nets that cross
a tile again at twice each layer's spacing in the grade's scripted ECO
stage, which brought the grade's top Liberty at `scan_in[5]` from 2.14 ps
optimistic to 1.25 ps ([runs/release_1_5_1.rst](runs/release_1_5_1.rst)).

Release 1.5, commit `4a6c85f`, repaired three faults at the top's reset
and commit crossings, which simulation of the top at its ports found at
both grades, and laid the top out again from the repaired RTL at 1.0 GHz
and at 908 ps; the tiles did not change.

- A transfer presented in the first cycle after `ahb_rst_n` rises, on a
  bus that holds `ahb_hready` high outside this slave's data phases, ended
  OKAY without being performed. It is now served (design review R5).
- A commit after exactly one beat under the last configuration, with the
  equalizer then idle, kept `COMMIT.BUSY` set until beats came again. A
  load now waits a fixed time from the previous load's tagged beat, and
  never for later beats (R71).
- A commit's request that met a dsp reset of one or two cycles was loaded
  before `DSP_READY` rose and again after it, and with LOG_ARM set the
  second load threw away the log's first 23 entries. The dsp side now
  arms only while `DSP_READY` is 1 (R72).

The `ahb_reset` run of the top-level testbench went on with three directed
parts, one for each fault, which fail on the RTL with that repair taken
back and pass on the repaired RTL at both periods. The interface
description and the plan also close twelve gaps, among them the
`dsp_clk` edge at which each status field moves and the one at which a
commit loads. The record is [runs/release_1_5.rst](runs/release_1_5.rst).

Both grades are now built the same way: `make route-top` lays the top out
from the checkout's RTL, which holds release 1.2's `ERASED_COUNT`, and
finishes it with its scripted ECO stage and its crosstalk repair stage.

- **1.0 GHz**, `mlsd_tile` and `pam4_mlsd`: the tile of releases 1.1 to
  1.4, and a top laid out with release 1.1's flow settings and the
  crosstalk repair, in place of release 1.3's metal-only top. Its Liberty is written from flat
  timing, as the grade's is.
- **1.1 GHz speed grade**, `mlsd_tile_1100` and `pam4_mlsd_1100`
  (`make GRADE=1100`): the grade's tile of release 1.4, and its top laid
  out again with the grade's own flow settings (triple-spaced clock nets
  from the first global route, top M6 kept 5 um off each tile's pin edge,
  the reset tree into the tiles at double spacing, 30 ps more hold margin
  at the registers that take the equalizer's samples and the tiles'
  results, and since release 1.5.1 the port nets over the tiles at
  double spacing). The record of the grade is
  [runs/grade_1100.rst](runs/grade_1100.rst), and the integration notes
  have a section on what differs.

Both tops keep release 1.1's outline, ports, pin sides, pin order and
abstract (838 pins and the outline, no difference, run abstract-1), so
either drops into the chip's floorplan as before. Release 1.3's metal-only
ECO and release 1.2's ECO, their scripts, patches and sign-off
configurations stay in the tree, outside `make signoff` and CI, and run
from commit `7329758`. Release 1.5.2 is commit `e716a69`, 1.5.1 `13174dd`, 1.5 `4a6c85f`, 1.4.1 `7329758`, 1.4 `a7641d2`,
1.3 `5d04f20`, 1.2 `da9cec7`, 1.1 `2000693` and 1.0 `cc1669b`; releases
are listed by commit in [runs/releases.rst](runs/releases.rst), and each
release commit rebuilds with `make signoff`.

**Signed off.** Release 1.5.3 was made by one `make signoff` from a
clean checkout of `5e9f425` with an empty build folder, an empty `HOME`
and the locked limits, benches and vectors beside it (run release-15,
64.5 minutes, alone but for two gate-level runs in its first minutes). All four
configurations gave SIGNOFF PASS with `lock` compared: `mlsd_tile`,
`pam4_mlsd`, `mlsd_tile_1100` and `pam4_mlsd_1100`, each top with bench
12 of 12, coverage, gate-level simulation, mutants and faults 5 of 5
passing, and all 34 steps passed, every own check of both grades among
them: the hand-off's 3,172 port checks in each mode at each grade, the
`hist` and `log` runs with `ahb_clk` started at eight phases (32 of 32 on
the RTL, 16 of 16 on the grade's final netlist), the aim comparison and
the read crossing's window of each final layout. The items that stay open
are listed in [signoff/pending](signoff/pending) and under "Open" below.

![The 1.1 GHz grade's routed top](runs/pam4_mlsd_1100_routed.png)

| Target | Limit | 1.0 GHz | 1.1 GHz grade |
|---|---|---|---|
| `dsp_clk` period at SS | 1.0 GHz; the grade at most 909 ps | 1000 ps | 908 ps |
| Throughput | at least 32 symbols a cycle | 32.00 | 32.00 |
| Latency, port to buffer write | at most 34 cycles, asserted in the workload run | 26 | 26 |
| Exit, last write to first output | at most 8 beats, asserted in the workload run | 7 | 7 |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.8 ps, +8.7 ps | +30.0 ps, +10.8 ps |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | +52.5 ps, +8.8 ps | +75.7 ps, +9.8 ps |
| Setup and hold, flat across both levels, both modes | 1.0 GHz at least +25 and +5 ps; the grade +10 and +5 ps | +35.8 ps, +8.7 ps | +29.1 ps, +9.8 ps |
| Crosstalk bound, flat, setup SS and hold FF | not negative (the grade: hold) | **-33.9 ps, -27.5 ps, missed** (release 1.4.1: -45.4, -31.2 ps) | **hold -22.8 ps, missed** (release 1.4.1: -26.2 ps); setup -129.5 ps |
| Glitch estimate, judged nets over their margin | none | **top 17, tile 14, missed** | **top 16, tile 14, missed** |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | output setup +272 ps at SS, hold +15 ps at FF | output setup +163 ps at SS, hold +44 ps at FF |
| Static IR drop, VDD and VSS | tile 1.0%, top 2.0% | tile 0.25%, 0.29%; top 1.23%, 1.34% | tile 0.30%, 0.27%; top 1.39%, 1.51% |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | 8,167 and 97,782 um2 |
| Tile utilization | 54%; the grade keeps the 1.0 GHz outline | 53.99% at the floorplan, 57.7% routed | 54.19% at the floorplan, 59.6% routed |
| Channels between tiles | at most 10 um | 6.112 um | 6.112 um |
| SLVT share | at most 32% of cells | tile 4.6%, top 4.0%, whole 4.5% | tile 7.6%, top 9.2%, whole 7.8% |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 20,046 shapes off a free track | 0 of 20,160 shapes off a free track |
| Power at TT, workload | the grade: tile at most 15.0 mW, top at most 180 mW | tile 12.77 mW, top 155.57 mW | tile 14.43 mW, top 174.37 mW |
| Top's own cells, TT, workload | 1.0 GHz at most 11.87 mW; the grade 13.06 mW | 11.46 mW | 12.78 mW |
| Top Liberty against flat timing, both modes | no optimism over 2 ps | +1.65 ps at `scan_in[5]` | +1.61 ps at `ahb_hrdata[24]`; `scan_in[5]` +1.27 ps (release 1.5: +2.14 ps) |
| Top's abstract against 1.1 | same pins and outline | 838 pins and the outline, 0 differences | 838 pins and the outline, 0 differences |
| Wrong count fails the bench | a cut carry must fail | carries into bits 3 and 11 caught | carries into bits 3 and 11 caught |
| Fault repairs, `ahb_reset` run's parts | each fails with its repair taken back | 3 of 3 | 3 of 3 |
| `DSP_READY` raised seven cycles early | fails the bench | 12 of 12 runs | 12 of 12 runs |
| Clock wire closer than its rule | (analysis) | 18.6 um, 2.0 um with no reason | 270.8 um, 94.8 um with no reason |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each, in both grades. Every figure comes from release-15 (`make
signoff` from a clean checkout of `5e9f425`), except the crosstalk bound
and glitch estimate (runs xt-19 at 1.0 GHz and xt-20 at the grade, on
release-14's layouts and sign-off parasitics; release-15's final DEFs are
release-14's byte for byte), the early `DSP_READY` (run ready-2, in the
simulator and Verilator; release-15's faults check planted it too), the top's abstract against
release 1.1 (run abstract-1 on release 1.5's layouts, and abstract-2,
which found release-14's abstracts of both tops equal to release 1.5.1's
1.0 GHz top before its ECO), the fault repairs (run fail-1, in the
simulator) and the clock-wire figures (runs cs-3 at 1.0 GHz and cs-4 at
the grade, on release-14's layouts). The
tiles' figures are those of release 1.4.1, whose tiles make builds again
byte for byte. Flat timing and the
bound are the whole die with each tile's netlist and parasitics; the tops'
own figures read the tiles' Liberty views. Release 1.5.1's table is in
the README of commit `09cb034`, and release 1.4.1's, with release 1.3's
1.0 GHz top, in that of commit `0073f9f`.

**RTL freeze** at commit `72ed292`, changed since by release 1.2's patch,
which `rtl/` now holds, and by release 1.5's three repairs. The tile, scan
and reset benches, the memory models and the vectors are the locked ones.
The top-level testbench holds release 1.2's bench patch, the aimed reads
of release 1.4.1, the `ahb_reset` run's three directed parts and release
1.5.3's check of `DSP_READY`'s timing; its
vectors are written by the reference model with release 1.2's patch
(`make eco-sources`).

## Open

- The crosstalk bound is not met on either top, though both tops now
  read better than any release before. On the 1.0 GHz top it reads setup
  at SS -33.9 ps on one endpoint and hold at FF -27.5 ps on 1,371 (run
  xt-19; release 1.5.1: -191.2 and -41.1 ps; release 1.4.1: -45.4 and
  -31.2 ps); on the grade's, hold at FF -22.8 ps on 854 endpoints (run
  xt-20; release 1.5.1: -38.6 ps; release 1.4.1: -26.2 ps), and setup at
  SS, which the grade's target does not judge, -129.5 ps. The worst hold
  paths run from the tiles' results into the burst tracker, whose launch
  inside a tile the crosstalk repair reads only through the tile's view;
  padding every end further would cost more own-cell power than the
  grade's bound leaves (0.28 mW in release-15). One hold path inside the tile reads
  -1.4 ps at 1.0 GHz. The bound doubles every coupling regardless of
  timing windows, counts no aggressor faster than its victim beyond a
  factor of two, and credits 2.5 ps of crosstalk on the common clock path
  back to setup. Both stand in [signoff/pending](signoff/pending).
- The glitch estimate finds 17 judged nets of the 1.0 GHz top (2 clock
  nets, 9 clock-gate enables, 3 mode constants, 3 SRAM pins) and 14 of
  its tile over their DC noise margin, and 16 of the top (13 clock-gate enables, 5 mode constants, 1 SRAM pin; some are both, no clock net) and 14 of its tile at the
  grade. The estimate has no timing windows, no pulse width and no noise
  propagated through a stage, and the SRAMs' pins take a stated 10% of the
  supply as their margin.
- The top's own cells draw 11.46 mW at 1.0 GHz (release-15; 11.52 mW on
  the same layout with release 1.5.2's bench, whose bring-up reads took
  other cycles, so the workload's activity moved) against the 1.1 goal of
  10.9 mW (release 1.1: 11.67 mW); the clock tree takes 2.90 mW, and the
  8,395 flip-flops took 5.16 mW in release 1.5.2's reading. Three tries on the rest fell short
  ([runs/top_area.rst](runs/top_area.rst)). The grade's own cells keep
  0.28 mW under their bound of 13.06 mW (12.78 mW; 12.90 mW with release
  1.5.2's bench), with setup repair kept
  from buffering (run grade-power-1); release-11's layout, with it, drew
  13.13 mW.
- Each top's Liberty keeps the driver term of its long port wires: the
  pins face the tiles, so their port buffers sit in the spine some 65 um
  away. The 1.0 GHz top's port nets stay at minimum spacing, and its
  Liberty reads up to 1.65 ps optimistic at `scan_in[5]`; the grade's,
  at double spacing, 1.61 ps at `ahb_hrdata[24]`.
- The grade's clock nets keep their triple spacing less well than in
  release 1.5.1: 94.8 um of their wire lies closer to another net than
  the rule asks with no reason but the router (run cs-4; release 1.5.1:
  4.2 um), mostly on M6 beside the crosstalk repair's new wires.
- A transfer whose address phase is sampled while `ahb_rst_n` is still
  low is abandoned with OKAY, as the interface description says; only one
  sampled at the internal reset's last two edges, after `ahb_rst_n` rises,
  is served.
- The 1.0 GHz bench window closes 0.11 ns after a `dsp_clk` edge, 1.4 ps
  past the layout's 108.6 ps at SS; a wider one would take in the request
  edges that the default `ahb_clk` start puts 0.12 ns after an edge. The
  windows come from the flow's parasitics of each final layout (run
  window-2), not the sign-off's, and the phase set on the grade's final
  netlist runs without delays, so it checks the aim against the netlist's
  cycles, not its timing.
- The `ahb_reset` run's directed parts drive a beat stream of their own
  with the output monitor off, borrow the run's two configurations (their
  log checks rely on `L[0][0]` being the only level at its value in both),
  and bound the word of a read served after the AHB reset from both sides
  by `BEAT_COUNT`, with a beat in every cycle; the reset trials' edges may
  fall on clock edges.
- The erased-symbol count's wrap is not reached in simulation; the model's
  self-test covers it and equivalence the netlist. Software cannot tell
  release 1.1 from 1.2 or later by a register.
- The worst setup path of both tops is the threshold unit's path into
  `thr_t`; at the grade it stood at -334 ps after the clock tree before
  repair.
- The SRAMs have typical-only timing views, so every SRAM timing and
  power figure is an estimate.
- The 1.0 GHz tile's power is 0.06 mW under its limit, a margin that rests
  on the threshold voltages that setup repair chose.
- The 1.0 GHz top keeps 6,847 hold cells and the grade's 6,778, 700 and
  381 of them from the crosstalk repair.
- Seven of the top's mutants cannot be shown at any port; the argument for
  each is in [tests/README.rst](tests/README.rst).
- The bench's `DSP_READY` check catches a rise one `dsp_clk` cycle early
  only at some clock phases (3 of 12 runs at 1.0 GHz, 1 of 12 at the
  grade, run ready-3), since the AHB side samples the level every 2.5 ns;
  the rise seven cycles early fails every run.
- No scan test patterns or fault coverage were made, and DRC runs on
  sampled windows. The top's four dsp chains now hold 1,972 flip-flops
  each at 1.0 GHz, so patterns made for earlier releases do not fit.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
run on the installed tools described in [tools/README.rst](tools/README.rst),
with OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`. OpenROAD
draws the pictures, Verilator builds the benches, and Python 3 runs the
reference model; `make pictures` also needs ImageMagick.

## Building and testing

The test command, which CI runs:

    make ci

It runs the reference model's self-test; the patched model's self-test,
whose model writes the top-level bench's vectors (`make eco-sources`); the
function checks of both levels with coverage and mutants (`signoff run
--only lock,design,bench,coverage,mutants`); the 1.1 GHz grade's lock,
design and bench checks at both levels, at 908 ps; the tile through global
placement with its floorplan and scan check, equivalence and early
sign-off; the floorplan check on a faulty floorplan, where it must fail;
the routed tile's views; the top placed on them with its early sign-off;
the grade's tile through placement with its floorplan check and early
sign-off; and the `hist` and `log` runs with `ahb_clk` started at eight
phases on the RTL at both periods, with the aim comparison (`make
bench-phases aim-compare`, two jobs). These parts run side by side, four
at a time (`CI_JOBS`), the top's mutants apart from its bench and
coverage. On a clean clone with an empty `HOME` it passed in 616 s
(10.3 minutes) at commit `203fdbb`, alone on the machine (run ci23 in
[runs/release_1_5_3.rst](runs/release_1_5_3.rst)), in 620 s at commit
`b4caef2` (run ci22), in 644 s at commit
`0e4532f` (run ci21), and in 1,121 s at
commit `924e6b3` beside other runs (run ci20); release 1.4.1's
structure passed in 640 s alone (run ci19). Run one part after another,
it took 1,906 s (31.8 minutes) at commit `83b327b`.

Other targets:

    make model                  # reference model self-test
    make eco-sources            # the patched model's copy, which writes the top bench's vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # the 1.0 GHz top to GDS, with its scripted ECO and crosstalk repair stages
    make handoff                # GDS, LEF, Liberty, netlists, SPEF and SDC of the tile and the top
    make signoff                # every level of both grades from its sources, sign-off, own checks, hand-off
    make crosstalk              # the crosstalk bound and glitch estimate of the top (after signoff)
    make crosstalk-bad-inputs   # every script of the analysis on its bad inputs
    make parallel-runs          # wires side by side at minimum spacing on M6 and M7
    make clock-spacing          # clock wire closer than its rule on a routed top (CLOCK_SPACING_DEF)
    make pictures               # the routed tile and top under runs/, with GRADE for the grade's
    make GRADE=1100 route-tile views-tile route-top   # the 1.1 GHz grade, in build/tile_1100 and build/top_1100
    make GRADE=1100 handoff     # the grade's hand-off, in build/handoff_1100
    make GRADE=1100 crosstalk   # and the grade's other own checks and analyses, likewise
    make bench-phases           # hist and log runs with ahb_clk started at eight phases, RTL, both periods
    make GRADE=1100 bench-phases-netlist   # the same sixteen runs on the grade's final netlist
    make aim-compare            # aimed reads at 1.0 GHz under the rule and under release 1.4's fixed fetch
    make crossing-window        # the read crossing's window from each final layout against the bench's
    make GRADE=1100 coupling-compare       # coupling of the bound's worst hold paths, flow's and sign-off's SPEF

Release 1.2's ECO (`make eco-layout`, with `eco/`, `flow/eco/` and
`signoff/pam4_mlsd_eco.toml`) and release 1.3's metal-only ECO (`make
metal-layout`, `make metal-changes`, `make metal-spacing`, `make
crosstalk-1-2`, with `flow/metal/` and `signoff/pam4_mlsd_metal.toml`)
run from commit `7329758`, whose RTL they were made for; they stay in the
tree as records and are not part of `make signoff` or CI.

`make signoff` took 89.3 minutes on 15 cores in release-14, four
configurations with the two tops one at a time, part of it beside a
crosstalk analysis (65.4 minutes alone in release-13); release 1.4.1's six configurations took 120.4 minutes
(release-9). A top sign-off run alone kept the machine's memory in use
under 29.2 GB, and two side by side ran out of 47 GB in release-6.
Everything is built under `build/`, which may be a link to a folder
outside the checkout; nothing under it is committed.
