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

## Release 1.2

Release 1.2 is commit `da9cec7`: its design, constraints, flow and ECO are
those of that commit, from which the release run was made, and the commits
after it add the run's records and figures only. Release 1.1 is commit
`2000693` and release 1.0 commit `cc1669b`. Releases are listed by commit
in [runs/releases.rst](runs/releases.rst), and each release commit
rebuilds with `make signoff`.

Release 1.2 adds the read-only register `ERASED_COUNT` at 0x098: the number
of RS symbols erased in the codewords that `CW_COUNT` counts, which the
FEC's link monitor reads over AHB-Lite instead of counting `fec_erase`
itself (see [doc/interface.rst](doc/interface.rst)). It comes as an ECO on
the routed top of release 1.1 ([doc/eco.rst](doc/eco.rst)): the RTL, model
and bench changes are patches in `eco/`, applied to copies under `build/`,
and `make eco-layout` brings the changed cones into 1.1's final database.
The tile, the SRAMs, the ports, the pins, the outline, the clock tree and
every placed cell of 1.1 are frozen; the ECO adds 905 cells, sweeps 406
gates that the new logic left driving nothing, moves none, and routes
1,671 nets again. The 37 new flip-flops are scan flip-flops in the top's
four dsp chains, now 1,976 to 1,977 long. Release 1.1's RTL, constraints,
scripts and database are unchanged, and `make` still builds them byte for
byte.

**Not signed off: one hand-off check open.** In one `make signoff` from a clean
checkout with the locked limits, bench and vectors beside it (run
release-4), all three configurations gave SIGNOFF PASS with `lock`
compared: the tile `mlsd_tile` (27 checks), release 1.1's top `pam4_mlsd`
(29) and the ECO top `pam4_mlsd_eco` (31, with its frozen table, goals and
fault). 18 of the 19 steps passed: the ECO's equivalence and frozen list,
the reserved tracks, the power groups, flat timing, the targets, scan
shift and the four-state reset on the ECO top, and its abstract against
1.1's. The hand-off comparison failed at one port: the top's Liberty reads
the hold of `scan_out[18]` 2.01 ps optimistic against flat timing, against
at most 2 ps (1.96 ps in 1.1), after three layouts; it stands in
[signoff/pending](signoff/pending), and until it passes release 1.2 is not
signed off, although every level gave SIGNOFF PASS. The record is
[runs/release_1_2.rst](runs/release_1_2.rst), and the ECO's attempts are in
[runs/eco_1_2.rst](runs/eco_1_2.rst).

**RTL freeze** at commit `72ed292`; the checkout's RTL has not changed
since, and the bench and its vectors are the locked ones. The RTL of 1.2
is that RTL with `eco/rtl.patch`.

![The ECO's cells (red) on the spine of release 1.1's top](runs/pam4_mlsd_eco.png)

| Target | Limit | 1.1 (release-3) | 1.2 (release-4) |
|---|---|---|---|
| Throughput | at least 32 symbols a cycle | 32.00 | 32.00 |
| Latency, port to buffer write | at most 34 cycles, asserted in the workload run | 26 | 26 |
| Exit, last write to first output | at most 8 beats, asserted in the workload run | 7 | 7 |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.8 ps, +8.7 ps | +37.8 ps, +8.7 ps |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | +71.4 ps, +10.6 ps | ECO top +41.4 ps, +10.6 ps |
| Setup and hold, flat across both levels | at least +25 ps and +5 ps, both modes | +35.8 ps, +8.7 ps | +33.9 ps, +8.7 ps |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | output setup +248 ps, hold +56 ps | output setup +250 ps, hold +56 ps |
| Static IR drop, VDD and VSS | tile 1.0%, top 2.0% | tile 0.25%, 0.29%; top 1.23%, 1.34% | tile 0.25%, 0.29%; top 1.23%, 1.34% |
| Tile utilization | 54% | 53.99% at the floorplan, 57.7% routed | unchanged |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | 8,167 and 97,782 um2 |
| Channels between tiles | at most 10 um | 6.112 um | 6.112 um |
| SLVT share | at most 32% of cells | tile 4.6%, top 4.7%, whole 4.6% | tile 4.6%, top 5.2%, whole 4.7% |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 19,895 shapes off a free track | 0 of 19,884 shapes off a free track |
| Top cells, tiles aside | about 24,000 | 23,963 at synthesis, 31,269 routed | 24,265 at synthesis, 31,768 routed |
| Whole block, placed cells | about 208,000 (estimate) | 247,221 | 247,720 |
| ECO cells added, moved, removed | at most 1,000 added, none moved (1.2) | - | 905 added, 0 moved, 0 resized, 406 removed; 1,671 nets rerouted |
| ECO netlist against the patched RTL | equivalent | - | equivalent (own check and sign-off) |
| Top's abstract against 1.1 | same pins and outline (1.2) | - | 838 pins and the outline, 0 differences |
| Tile power, TT, its workload | at most 12.83 mW (1.1) | 12.77 mW | 12.77 mW |
| Top's own cells, TT, workload | 1.1: at most 10.9 mW; 1.2: at most 0.2 mW over 1.1 | **11.67 mW, missed** | 11.68 mW on 1.1's workload, 11.06 mW on 1.2's |
| Whole block power, TT, workload | (estimate) | 155.8 mW | 155.2 mW |
| Mutants caught, top | 85% of all, 70% of control | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 (ECO top) |
| Coverage, lines and branches | 90% | top 100%, 99.6% | ECO top 100%, 99.65% |
| Wrong count fails the bench | a cut carry must fail (1.2) | - | caught by the sign-off's fault check |
| Scan chains of the top's dsp domain | balanced | 4 of 1,967 | 1,976, 1,976, 1,977, 1,976 |
| Top Liberty against flat timing, both modes | no optimism over 2 ps | at most +1.96 ps (functional) | **+2.01 ps at `scan_out[18]`, missed** |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each. Every figure of the 1.2 column comes from release-4 (`make
signoff` from a clean checkout of commit `da9cec7`), except the own-cell
power on 1.1's workload (run eco-power-1), and every figure of the 1.1
column from release-3 (commit `2000693`,
[runs/release_1_1.rst](runs/release_1_1.rst)). The 1.2 bench's workload
run is 115 ns longer, since it reads the new register at its end, so its
average power is lower. Cells are counted by `scripts/added_cells.tcl` and
the ECO's own report, power groups by `make power-groups`. Whole-block
power counts the SRAMs twice in part, by their Liberty (30.5 mW) and as
planned (11.5 mW); the groups are in [doc/integration.rst](doc/integration.rst).
The worst paths of every level and of flat timing, before and after the
ECO, are in [runs/worst_paths_1_2.rst](runs/worst_paths_1_2.rst).

## Open

- The top's Liberty reads the hold of `scan_out[18]` at SS 2.01 ps
  optimistic against flat timing, 0.01 ps over the hand-off's limit. The
  ECO's long new nets coupled onto that port's 121 um net; routed at
  double spacing they left 2.01 ps, and spacing more nets took the count's
  carry chain to 0.6 ps of setup slack. The item stands in
  [signoff/pending](signoff/pending).
- Crosstalk is not analysed. From release 1.1 the router no longer buffers
  the top's nets against noise (10,067 buffers in 1.0); only the reset
  nets, and in 1.2 the ECO's rerouted nets over 50 um, are routed at double
  spacing instead. In 1.1, 712 pairs of nets run side by side at minimum
  spacing on M6 and M7 for 20 um or more, against 50 in 1.0, and 688 in
  1.2 (runs crosstalk-1.1 and crosstalk-1.2,
  [runs/crosstalk.rst](runs/crosstalk.rst)), and sign-off has no noise or
  crosstalk-delay check.
- The top's own cells draw 11.67 mW in 1.1 (11.68 mW in 1.2 on the same
  workload) against the 1.1 goal of 10.9 mW. Flip-flops and the clock tree
  take 8.2 mW of it, set by the RTL's clock gates and the workload; three
  tries on the rest fell short ([runs/top_area.rst](runs/top_area.rst)).
  The item stands in [signoff/pending](signoff/pending).
- No simulation reaches the erased-symbol count's carries above bit 6 or
  its wrap; equivalence covers them in the netlist and the model's
  self-test covers the wrap. Software cannot tell release 1.1 from 1.2 by
  a register.
- The ECO took 30 ps of setup slack from the threshold unit's path into
  `thr_t[3]`, now the worst of the top and of flat timing (+33.9 ps flat).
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
their model's self-test and the ECO configuration's lock, design and bench
checks; the tile through global placement with its floorplan and scan
check, equivalence and early sign-off; the floorplan check on a faulty
floorplan, where it must fail; the routed tile's views; and the top placed
on them with its early sign-off. On a clean clone with an empty `HOME` it
passed in 1,117 s (`.ci/run`, commit `84f6beb`).

Other targets:

    make model                  # reference model self-test
    python3 model/gen_cases.py  # regenerate the bench vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # release 1.1's top to GDS, with its ECO stage
    make eco-layout             # release 1.2: the ECO on 1.1's routed top, to GDS
    make handoff                # GDS, LEF, Liberty, netlists, SPEF and SDC of the tile and the ECO top
    make signoff                # every level from its sources, the ECO, sign-off, own checks, hand-off

`make signoff` takes about an hour and a half on 15 cores (90.4 minutes
in release-4, 28.6 in release-3 before the ECO's level). Everything is built under
`build/`, which may be a link to a folder outside the checkout; nothing
under it is committed.
