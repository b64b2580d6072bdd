# PAM4 MLSD detector

The soft-output sequence detector for one lane of a 26.5625 GBd PAM4
SerDes receiver, hardened on ASAP7 at 1.0 GHz, with a 1.1 GHz speed grade
of the same design. It takes 32 equalized
samples a cycle, detects them in eight hardened four-state 1+alpha*D
trellis tiles (`mlsd_tile`), marks bursts after DFE disagreements, realigns
the bits to RS(544,514) codewords, and sends each codeword to the FEC with
a 4-bit reliability and an erasure flag per bit. An AHB-Lite slave holds
the configuration, the status counters, a histogram and the burst log.

![Routed top level: eight tiles around the spine, buffer SRAMs at the east end](runs/pam4_mlsd_small.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/runs.rst).

## Release 1.4.1

Release 1.4.1 is commit `7329758`, and comes in two grades of the same
design, both signed off. It changes the top-level testbench and the
interface description, not the design: the testbench times each aimed AHB
read from the clock edges by the read crossing's rule, which the
interface description gives under "Requests that meet", instead of a fixed
fetch of 8 `dsp_clk` cycles after the address phase (design review R59).
No file under `rtl/`, `constraints/` or `flow/` changed since release 1.4,
and `eco/` only in the context of release 1.2's bench patch. Release 1.4 is
commit `a7641d2`, release 1.3 commit `5d04f20`, release 1.2 commit
`da9cec7`, release 1.1 commit `2000693` and release 1.0 commit `cc1669b`;
releases are listed by commit in [runs/releases.rst](runs/releases.rst),
and each release commit rebuilds with `make signoff`.

- **1.0 GHz**, as released in 1.3: the tile `mlsd_tile` and the
  metal-only top `pam4_mlsd_metal`, with release 1.1's top `pam4_mlsd` and
  release 1.2's ECO top `pam4_mlsd_eco` on the way. Its RTL, constraints,
  scripts and databases are unchanged, and `make` still builds release
  1.3's final DEF, database, netlist and SPEF byte for byte (release-6,
  release-7 and release-9, against the sums in
  [runs/release_1_3.rst](runs/release_1_3.rst)).
- **1.1 GHz speed grade**, `mlsd_tile_1100` and `pam4_mlsd_1100`
  (`make GRADE=1100`): release 1.2's function, `ERASED_COUNT` included,
  laid out again with `dsp_clk` at 908 ps at SS, as a drop-in for the 1.0
  GHz macro. The top keeps release 1.1's outline, ports, pin sides, pin
  order and abstract, and the tile its outline, pin edge and floorplan.
  Synthesis and repair closed both levels at 908 ps, so the grade has no
  RTL change and keeps release 1.2's cycle behaviour. Its own flow
  settings route the top's clock nets at triple spacing from the first
  global route, keep top M6 out of a 5 um band along each tile's pin edge,
  route the reset tree into the tiles at double spacing, give the registers
  that take the equalizer's samples and the tiles' results 30 ps more hold
  margin, and repair hold in the tile at 20 ps; its views are written from
  flat timing. The record is [runs/grade_1100.rst](runs/grade_1100.rst),
  and the integration notes have a section on what differs. Its final
  DEF, database, netlist and SPEF are byte for byte those of the runs
  before (sums in [runs/release_1_4_1.rst](runs/release_1_4_1.rst)).

**Signed off.** Release 1.4.1 was made by one `make signoff` from a clean
checkout of `7329758` with an empty build folder, an empty `HOME` and the
locked limits, benches and vectors beside it, alone on the machine (run
release-9, 120.4 minutes). All six configurations gave SIGNOFF PASS with
`lock` compared: `mlsd_tile`, `pam4_mlsd`, `pam4_mlsd_eco`,
`pam4_mlsd_metal`, `mlsd_tile_1100` and `pam4_mlsd_1100`, the grade's top
with bench 16 of 16, coverage, gate-level simulation, mutants and faults 4
of 4 passing. All 41 steps passed, every own check of both grades among
them: the `hist` and `log` runs with `ahb_clk` started at eight phases
(48 of 48 on the RTL at both periods, 16 of 16 on the grade's final
netlist), the aimed reads at 1.0 GHz the same as under release 1.4's bench,
and the read crossing's window of each final layout inside the bench's. The
items that stay open are listed in [signoff/pending](signoff/pending) and
under "Open" below. The record is
[runs/release_1_4_1.rst](runs/release_1_4_1.rst); release 1.4's, where the
grade's top stood open on the bench's fixed fetch, is
[runs/release_1_4.rst](runs/release_1_4.rst).

![The 1.1 GHz grade's routed top](runs/pam4_mlsd_1100_routed.png)

| Target | Limit | 1.0 GHz, release 1.3's design | 1.1 GHz grade |
|---|---|---|---|
| `dsp_clk` period at SS | 1.0 GHz; the grade at most 909 ps | 1000 ps | 908 ps |
| Throughput | at least 32 symbols a cycle | 32.00 | 32.00 |
| Latency, port to buffer write | at most 34 cycles, asserted in the workload run | 26 | 26 |
| Exit, last write to first output | at most 8 beats, asserted in the workload run | 7 | 7 |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.8 ps, +8.7 ps | +30.0 ps, +10.8 ps |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | metal-only top +32.9 ps, +8.5 ps | +60.9 ps, +9.2 ps |
| Setup and hold, flat across both levels, both modes | 1.0 GHz at least +25 and +5 ps; the grade +10 and +5 ps | +27.5 ps, +8.5 ps | +29.1 ps, +9.1 ps |
| Crosstalk bound, flat, setup SS and hold FF | not negative (the grade: hold) | **-45.4 ps, -31.2 ps, missed** (release-5) | **-115.1 ps, -26.2 ps, missed** |
| Glitch estimate, judged nets over their margin | none | **top 26, tile 17, missed** (release-5) | **top 21, tile 16, missed**; no clock net over |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | output setup +249 ps, hold +55 ps | output setup +198 ps, hold +34 ps |
| Static IR drop, VDD and VSS | tile 1.0%, top 2.0% | tile 0.25%, 0.29%; top 1.23%, 1.34% | tile 0.30%, 0.27%; top 1.39%, 1.51% |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | 8,167 and 97,782 um2 |
| Tile utilization | 54%; the grade keeps the 1.0 GHz outline | 53.99% at the floorplan, 57.7% routed | 54.19% at the floorplan, 59.6% routed |
| Channels between tiles | at most 10 um | 6.112 um | 6.112 um |
| SLVT share | at most 32% of cells | tile 4.6%, top 5.2%, whole 4.7% | tile 7.6%, top 4.8%, whole 7.3% |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 19,845 shapes off a free track | 0 of 19,599 shapes off a free track |
| Power at TT, workload | the grade: tile at most 15.0 mW, top at most 180 mW | tile 12.77 mW, top 155.13 mW | tile 14.43 mW, top 174.24 mW |
| Top's own cells, TT, workload | 1.0 GHz at most 11.87 mW; the grade 13.06 mW | 11.01 mW (patched workload) | 12.68 mW |
| Top Liberty against flat timing, both modes | no optimism over 2 ps | +1.81 ps at `scan_out[27]` | +1.25 ps at `scan_in[5]`, scan outputs at most 1.22 ps |
| Top's abstract against 1.1 | same pins and outline | 838 pins and the outline, 0 differences | 838 pins and the outline, 0 differences |
| Wrong count fails the bench | a cut carry must fail | carries into bits 3 and 11 caught | carries into bits 3 and 11 caught |
| Clock wire closer than its rule | (analysis) | 5,936.6 um, 556.3 um with no reason (f12-3) | 138.0 um, 2.3 um with no reason (grade-cs-1) |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each, in both grades. Every figure comes from release-6 (`make
signoff` from a clean checkout of commit `4991883`, and the analyses after
it), whose sign-off figures and own-check reports release-7 gave again
(`make signoff` of `a7641d2`) and release-9 once more (`make signoff` of
`7329758`, its recorded sign-off figures byte for byte), except the 1.0 GHz crosstalk bound and glitch figures (release-5,
on the same layout), the 1.0 GHz own-cell power (release-5, the same
layout and workload) and the clock-wire figures (runs f12-3 and
grade-cs-1, the latter on the working build's grade-top-3, byte for byte
release-6's top). Flat timing and the bound are the whole die with each
tile's netlist and parasitics; the tops' own figures read the tiles'
Liberty views. Release 1.3's own table, with release 1.2 beside it, is in
the README of commit `4f3d2ac`.

**RTL freeze** at commit `72ed292`; the checkout's RTL has not changed
since. The tile, scan and reset benches, the memory models and the vectors
are the locked ones; the top-level testbench is release 1.4.1's, which
changed from release 1.4's in its aimed reads only (the diff by hunk is in
[runs/release_1_4_1.rst](runs/release_1_4_1.rst)). The RTL of 1.2,
1.3 and the 1.1 GHz grade is that RTL with `eco/rtl.patch`.

## Open

- The crosstalk bound's hold at FF on the grade's top is not met: -26.2 ps
  on 1,773 endpoints in release-6, on the sign-off's parasitics (release
  1.3: -31.2 ps on 776), with setup at SS -115.1 ps (release 1.3: -45.4
  ps) at the 908 ps clock. Three attempts on the flow's parasitics (runs
  grade-xt-1 to grade-xt-3): spacing the clock nets, more hold margin at
  the port and capture registers and the tile-edge cures took the hold
  from -21.3 to -10.5 ps there, and a 22 ps hold margin everywhere left
  -17.6 ps for 4,051 more hold cells. What remains spreads over the top's
  own register paths, the worst from `u_input` into `u_feeder`. It stands
  in [signoff/pending](signoff/pending). The grade's glitch estimate finds
  21 judged nets of the top (17 clock-gate enables, 9 mode constants, 1
  SRAM enable; some are both, no clock net) and 16 of the tile over their
  margin (release 1.3: 26 and 17).
- The crosstalk bound is not met on the 1.3 top: setup at SS -45.4 ps on
  the threshold unit's compare path into `thr_t[3]`, hold at FF -31.2 ps
  (776 endpoints), both modes. The hold misses come from the coupling of
  the top's clock branches in the late capture clock: counted as shielded,
  they would leave -8.2 ps (run xt-2). Wider spacing reaches only the
  clock nets' side neighbours, not the wires that cross them, and moving the
  clock nets broke their skew (run metal-1). One hold path inside the
  tile reads -1.4 ps, which no ECO of the top reaches. The bound doubles
  every coupling regardless of timing windows, counts no aggressor faster
  than its victim beyond a factor of two, and credits 2.5 ps of crosstalk
  on the common clock path back to setup.
- 26 judged nets of the top (20 clock-gate enables, 4 clock nets, 4 mode
  constants, 1 SRAM enable; some are both) and 17 clock-gate enables inside
  the tile stay over their DC noise margin in the glitch estimate. Most sit
  at the estimate's charge-sharing limit; keeping 23 of them at triple
  spacing left 23 at the top and cost 18 ps of setup bound (run metal-7).
  The estimate has no timing windows, no pulse width and no noise
  propagated through a stage, and the SRAMs' pins take a stated 10% of the
  supply as their margin.
- The top's own cells draw 11.67 mW in 1.1 (11.68 mW in 1.2 and 11.62 mW
  in 1.3 on the same workload) against the 1.1 goal of 10.9 mW. Flip-flops
  and the clock tree take 8.2 mW of it, set by the RTL's clock gates and
  the workload; three tries on the rest fell short
  ([runs/top_area.rst](runs/top_area.rst)). The item stands in
  [signoff/pending](signoff/pending).
- The 1.0 GHz scan outputs' Liberty reads 1.4 to 2.0 ps optimistic
  against flat timing at SS, worst 1.81 ps at `scan_out[27]`. The cause is
  that the view is written through the tile's Liberty view (run f4-1); the
  grade's views are written from flat timing and read at most 1.25 ps, and
  release 1.3's stay as they were written.
- The erased-symbol count's wrap is not reached in simulation; the model's
  self-test covers it and equivalence the netlist. Software cannot tell
  release 1.1 from 1.2 or 1.3 by a register.
- The worst setup path of the top and of flat timing is the threshold
  unit's path into `thr_t[3]` (+27.5 ps flat, target 25).
- The SRAMs have typical-only timing views, so every SRAM timing and
  power figure is an estimate.
- The 1.0 GHz tile's power is 0.06 mW under its limit, a margin that rests
  on the threshold voltages that setup repair chose. The grade's top keeps
  0.38 mW under its own-cell bound of 13.06 mW.
- The top keeps 3,749 hold cells, 2,351 of them between registers under
  separate clock gates.
- Seven of the top's mutants cannot be shown at any port; the argument for
  each is in [tests/README.rst](tests/README.rst).
- No scan test patterns or fault coverage were made, and DRC runs on
  sampled windows.
- `make signoff` must run alone on the machine: the equivalence diagnosis
  of release 1.2's ECO stage left 2,130 points undecided under a load of
  other runs and failed `build-eco` (run rel16-try1), where the same inputs
  passed alone.
- The testbench's read-crossing windows come from the flow's parasitics of
  each final layout (run aim-1), not the sign-off's, and the phase set on
  the grade's final netlist runs without delays, so it checks the aim
  against the netlist's cycles, not its timing.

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

It runs the reference model's self-test; the function checks of both
levels with coverage and mutants (`signoff run --only
lock,design,bench,coverage,mutants`); the patched sources of release 1.2,
their model's self-test, the ECO configuration's lock, design and bench
checks and the metal-only configuration's lock and design checks (its
bench is the ECO's); the 1.1 GHz grade's lock, design and bench checks at
both levels, at 908 ps; the tile through global placement with its floorplan
and scan check, equivalence and early sign-off; the floorplan check on a
faulty floorplan, where it must fail; the routed tile's views; the top
placed on them with its early sign-off; and the grade's tile through
placement with its floorplan check and early sign-off; and the `hist` and
`log` runs with `ahb_clk` started at eight phases on the RTL at both
periods (`make bench-phases`, two jobs). These parts run
side by side, four at a time (`CI_JOBS`), the top's mutants apart from its
bench and coverage. On a clean clone with an empty `HOME` it passed in
1,043 s (17.4 minutes; 17.5 with the package step) at commit `ad737a9`,
beside a top sign-off run of the release run on the same machine (run
ci-par-3 in [runs/release_1_4.rst](runs/release_1_4.rst)). With the
phase runs added it passed in 1,198 s (20.0 minutes) at commit `0fcf06c`,
on a clean clone with an empty `HOME` under a load of other runs (run
ci16 in [runs/release_1_4_1.rst](runs/release_1_4_1.rst)), and in 640 s
(10.7 minutes) at commit `cd2cf6d`, alone on release-9's machine (run
ci19). Run one part
after another, it took 1,906 s (31.8 minutes) at commit `83b327b`.

Other targets:

    make model                  # reference model self-test
    python3 model/gen_cases.py  # regenerate the bench vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # release 1.1's top to GDS, with its ECO stage
    make eco-layout             # release 1.2: the ECO on 1.1's routed top, to GDS
    make metal-layout           # release 1.3: the metal-only ECO on 1.2's routed top, to GDS
    make handoff                # GDS, LEF, Liberty, netlists, SPEF and SDC of the tile and the delivered top
    make signoff                # every level from its sources, both ECOs, sign-off, own checks, hand-off
    make crosstalk              # the crosstalk bound and glitch estimate of the delivered top (after signoff)
    make crosstalk-1-2          # the same on release 1.2's top
    make crosstalk-bad-inputs   # every script of the analysis on its bad inputs
    make parallel-runs          # wires side by side at minimum spacing on M6 and M7
    make metal-changes          # every net the metal-only ECO changed, by cause
    make metal-spacing          # kept nets' M6 and M7 wire closer than their rule, by cause
    make clock-spacing          # clock wire closer than its rule on a routed top (CLOCK_SPACING_DEF)
    make GRADE=1100 route-tile views-tile route-top   # the 1.1 GHz grade, in build/tile_1100 and build/top_1100
    make GRADE=1100 handoff     # the grade's hand-off, in build/handoff_1100
    make GRADE=1100 crosstalk   # and the grade's other own checks and analyses, likewise
    make bench-phases           # hist and log runs with ahb_clk started at eight phases, RTL, both periods
    make GRADE=1100 bench-phases-netlist   # the same sixteen runs on the grade's final netlist
    make aim-compare            # aimed reads at 1.0 GHz under the rule and under release 1.4's fixed fetch
    make crossing-window        # the read crossing's window from each final layout against the bench's
    make GRADE=1100 coupling-compare       # coupling of the bound's worst hold paths, flow's and sign-off's SPEF

`make signoff` took 120.4 minutes on 15 cores in release-9, six
configurations with the four tops one at a time, alone on a new machine,
with memory in use under 31.7 GB; it took 235.2 minutes in
release-7 on another machine, its first hour beside
three CI runs (197.7 minutes in release-6 with the tops two at a time,
152.0 minutes for four configurations in release-5). A top sign-off run
alone kept the machine's memory in use under 29.2 GB.
Everything is built under `build/`, which may be a link to a folder
outside the checkout; nothing under it is committed.
