# PAM4 MLSD detector

The soft-output sequence detector for one lane of a 26.5625 GBd PAM4
SerDes receiver, hardened on ASAP7 at 1.0 GHz. It takes 32 equalized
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

## Release 1.3

Release 1.3 is commit `5d04f20`: its design, constraints, flow and ECOs
are those of that commit, from which the release run was made, and the
commits after it add the run's records and figures only. Release 1.2 is
commit `da9cec7`, release 1.1 commit `2000693` and release 1.0 commit
`cc1669b`. Releases are listed by commit in
[runs/releases.rst](runs/releases.rst), and each release commit rebuilds
with `make signoff`.

Release 1.3 is a metal-only ECO on release 1.2's routed top, against
crosstalk ([doc/crosstalk.rst](doc/crosstalk.rst)). `make metal-layout`
changes its wiring alone: the top's 708 clock nets, the 174 nets on the
paths that miss the crosstalk bound's setup on release 1.2 and 13 of the
14 scan output nets that its hand-off comparison finds within 0.5 ps of
the limit keep their wires under a wider spacing, and 3,721 neighbours
with 0.05 fF or more of coupling to them are routed again around them. The
fourteenth, `scan_out[18]`'s net, is routed again at triple spacing on M4
and M5. No cell is added, removed, resized or moved, fill cells included,
no connection changes, and the power grid's M8, M9, V7 and V8 are
untouched; the configuration `pam4_mlsd_metal` freezes the ports, netlist,
base layers, clock tree, pins, pin order and outline against release 1.2's
final DEF with no exception. Release 1.2 added the read-only register
`ERASED_COUNT` at 0x098 as an ECO on release 1.1's routed top
([doc/eco.rst](doc/eco.rst)); its RTL, model and bench changes are the
patches in `eco/`, applied to copies under `build/`. The RTL, constraints,
scripts and databases of releases 1.1 and 1.2 are unchanged, and `make`
still builds release 1.2's final DEF, database, netlist and SPEF byte for
byte before the metal-only stage (release-5, against a build of commit
`da9cec7`; its GDS differs in date stamps only).

**Signed off.** In one `make signoff` from a clean checkout with the
locked limits, bench and vectors beside it (run release-5), all four
configurations gave SIGNOFF PASS with `lock` compared: the tile
`mlsd_tile`, release 1.1's top `pam4_mlsd`, release 1.2's ECO top
`pam4_mlsd_eco` and the metal-only top `pam4_mlsd_metal` (with its frozen
table, goals and both faults). Every own check passed on the 1.3 top:
the ECO's equivalence and frozen list, the reserved tracks, the power
groups, flat timing, the targets, scan shift and the four-state reset, the
hand-off comparison within 2 ps at every port in both modes, and the
abstract against 1.1's: 21 of 21 steps. The record is
[runs/release_1_3.rst](runs/release_1_3.rst), with the worst paths in
[runs/worst_paths_1_3.rst](runs/worst_paths_1_3.rst).

**Not met: the crosstalk bound and the glitch estimate.** The project's
own crosstalk analysis (`make crosstalk`, not a sign-off check) reads the
bound at -45.4 ps of setup at SS and -31.2 ps of hold at FF on the 1.3 top
(release 1.2: -57.6 and -42.5 ps), and finds 26 judged nets of the top and
17 of the tile over their noise margin (release 1.2: 25 and 15). Both
stand in [signoff/pending](signoff/pending); the attempts are in
[runs/crosstalk_1_3.rst](runs/crosstalk_1_3.rst).

**RTL freeze** at commit `72ed292`; the checkout's RTL has not changed
since, and the bench and its vectors are the locked ones. The RTL of 1.2
and 1.3 is that RTL with `eco/rtl.patch`.

![The metal-only ECO on the whole top: nets routed again in red, kept nets under a wider spacing in blue](runs/pam4_mlsd_metal.png)

| Target | Limit | 1.2 (release-4) | 1.3 (release-5) |
|---|---|---|---|
| Throughput | at least 32 symbols a cycle | 32.00 | 32.00 |
| Latency, port to buffer write | at most 34 cycles, asserted in the workload run | 26 | 26 |
| Exit, last write to first output | at most 8 beats, asserted in the workload run | 7 | 7 |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.8 ps, +8.7 ps | +37.8 ps, +8.7 ps |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | ECO top +41.4 ps, +10.6 ps | metal-only top +32.9 ps, +8.5 ps |
| Setup and hold, flat across both levels | at least +25 ps and +5 ps, both modes | +33.9 ps, +8.7 ps | +27.5 ps, +8.5 ps |
| Crosstalk bound, flat, setup SS and hold FF | not negative, both modes | -57.6 ps, -42.5 ps | **-45.4 ps, -31.2 ps, missed** |
| Glitch estimate, judged nets over their margin | none | top 25, tile 15 | **top 26, tile 17, missed** |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | output setup +250 ps, hold +56 ps | output setup +249 ps, hold +55 ps |
| Static IR drop, VDD and VSS | tile 1.0%, top 2.0% | tile 0.25%, 0.29%; top 1.23%, 1.34% | tile 0.25%, 0.29%; top 1.23%, 1.34% |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | 8,167 and 97,782 um2 |
| SLVT share | at most 32% of cells | tile 4.6%, top 5.2%, whole 4.7% | tile 4.6%, top 5.2%, whole 4.7% |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 19,884 shapes off a free track | 0 of 19,845 shapes off a free track |
| Top cells, tiles aside | about 24,000 | 24,265 at synthesis, 31,768 routed | 24,265 at synthesis, 31,768 routed |
| ECO cells added, removed, resized, moved | 1.3: none | 905, 406, 0, 0 | 0, 0, 0, 0; 5,788 nets rerouted |
| Top's abstract against 1.1 | same pins and outline | 838 pins and the outline, 0 differences | 838 pins and the outline, 0 differences |
| Top's own cells, TT, 1.1's workload | at most 11.87 mW | 11.68 mW | 11.62 mW |
| Wrong count fails the bench | a cut carry must fail | carry into bit 3 caught | carries into bits 3 and 11 caught |
| Scan chains of the top's dsp domain | balanced | 1,976, 1,976, 1,977, 1,976 | 1,976, 1,976, 1,977, 1,976 |
| Top Liberty against flat timing, both modes | no optimism over 2 ps | **+2.01 ps at `scan_out[18]`, missed** | +1.81 ps at `scan_out[27]` |
| Side-by-side runs on M6 and M7 at minimum spacing | (analysis) | 688 pairs of 20 um or more, 21.9 mm | 318 pairs, 10.0 mm |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each. Every figure of the 1.3 column comes from release-5 (`make
signoff`, `make crosstalk` and `make crosstalk-1-2` from a clean checkout
of commit `5d04f20`), except the own-cell power on 1.1's workload (run
metal-power-1), and every figure of the 1.2 column from release-4, except
its crosstalk bound and glitch figures, which release-5 made on release
1.2's top. Flat timing and the bound are the whole die with each tile's
netlist and parasitics; the top's own figures read the tiles' Liberty
views.

## Open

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
- The scan outputs' Liberty reads 1.4 to 2.0 ps optimistic against flat
  timing at SS at every scan output, an error of the views there; the worst
  is 1.81 ps at `scan_out[27]`, within the hand-off's 2 ps.
- The erased-symbol count's wrap is not reached in simulation; the model's
  self-test covers it and equivalence the netlist. Software cannot tell
  release 1.1 from 1.2 or 1.3 by a register.
- The worst setup path of the top and of flat timing is the threshold
  unit's path into `thr_t[3]` (+27.5 ps flat, target 25).
- The SRAMs have typical-only timing views, so every SRAM timing and
  power figure is an estimate.
- The tile's power is 0.06 mW under its limit, a margin that rests on the
  threshold voltages that setup repair chose.
- The top keeps 3,749 hold cells, 2,351 of them between registers under
  separate clock gates.
- Seven of the top's mutants cannot be shown at any port; the argument for
  each is in [tests/README.rst](tests/README.rst).
- No scan test patterns or fault coverage were made, and DRC runs on
  sampled windows.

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
bench is the ECO's); the tile through global placement with its floorplan
and scan check, equivalence and early sign-off; the floorplan check on a
faulty floorplan, where it must fail; the routed tile's views; and the top
placed on them with its early sign-off. On a clean clone with an empty
`HOME` it passed in 1,303 s (21.7 minutes) on a quiet machine (`.ci/run`,
commit `5d04f20`; 1,117 s at release 1.2, whose CI had neither the
longer `params` run nor the metal-only configuration's checks).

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

`make signoff` took 152.0 minutes on 15 cores in release-5, four
configurations, 51 of them beside a CI run and another build (90.4 minutes
for three in release-4), and `make crosstalk` 13.6 minutes more.
Everything is built under `build/`, which may be a link to a folder
outside the checkout; nothing under it is committed.
