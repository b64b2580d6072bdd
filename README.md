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

## Release 1.1

Release 1.1 is commit `2000693`: its design, constraints and flow are
those of that commit, from which the release run was made, and the
commits after it add the run's records and figures only. Release 1.0 is
commit `cc1669b`. Releases are listed by commit in
[runs/releases.rst](runs/releases.rst), and each release commit rebuilds
with `make signoff`.

**Signed off.** In one `make signoff` from a clean checkout with the
locked limits, bench and vectors beside it (run release-3), both levels
gave SIGNOFF PASS with `lock` compared: the tile `mlsd_tile` (27 checks
passed) and the top `pam4_mlsd` (29 checks passed, the tile judged by its
own run), and all 14 steps passed: flat timing in both modes at SS and FF,
the reserved-track check on the final top, the power groups, the target
script, scan shift through every chain, the four-state reset simulation
and the hand-off views. The record is [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.1 recovers area and power at their causes with the function of
1.0 unchanged: the top's repeaters came from the router's crosstalk cures
and a wire estimate at the resistance of M2 and M3
([runs/top_area.rst](runs/top_area.rst)), and the tile's hold cells from
clock gates that parted near the root of the tree
([runs/tile_hold.rst](runs/tile_hold.rst)). The design review lists them
as R20 to R26.

**RTL freeze** at commit `72ed292`; the RTL has not changed since, and the
bench and its vectors are the locked ones.

| Target | Limit | 1.0 (release-1) | 1.1 (release-3) |
|---|---|---|---|
| Throughput | at least 32 symbols a cycle | 32.00 | 32.00 |
| Latency, port to buffer write | at most 34 cycles, asserted in the workload run | 26 | 26 |
| Exit, last write to first output | at most 8 beats, asserted in the workload run | 7 | 7 |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.1 ps, +5.0 ps | +37.8 ps, +8.7 ps |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | +75.7 ps, +8.8 ps | +71.4 ps, +10.6 ps |
| Setup and hold, flat across both levels | at least +25 ps and +5 ps (1.1) | +32.6 ps, +5.0 ps | +35.8 ps, +8.7 ps |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | output setup +188 ps, hold +58 ps | output setup +248 ps, hold +56 ps |
| Static IR drop, VDD and VSS | tile 1.0%, top 2.0% | tile 0.27%, 0.28%; top 1.24%, 1.34% | tile 0.25%, 0.29%; top 1.23%, 1.34% |
| Tile utilization | 54% | 53.99% at the floorplan, 57.9% routed | 53.99% at the floorplan, 57.7% routed |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | 8,167 and 97,782 um2 |
| Channels between tiles | at most 10 um | 6.112 um | 6.112 um |
| SLVT share | at most 32% of cells | tile 4.5%, top 5.0%, whole 4.6% | tile 4.6%, top 4.7%, whole 4.6% |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 21,705 shapes off a free track | 0 of 19,895 shapes off a free track |
| Tile cells | about 24,000 | 24,453 at synthesis, 27,678 routed | 24,453 at synthesis, 26,994 routed |
| Tile hold cells | at most 700 (1.1) | 1,314 | 627 |
| Top cells, tiles aside | about 24,000 | 23,927 at synthesis, 46,298 routed | 23,963 at synthesis, 31,269 routed |
| Top cells added by layout | at most 14,900 (1.1) | 22,371 | 7,306 |
| Whole block, placed cells | about 208,000 (estimate) | 267,722 | 247,221 |
| Tile power, TT, its workload | at most 12.83 mW (1.1) | 12.83 mW | 12.77 mW |
| Top's own cells, TT, workload | at most 10.9 mW (1.1) | 13.58 mW | **11.67 mW, missed** |
| Whole block power, TT, workload | (estimate) | 158.2 mW | 155.8 mW |
| Mutants caught, tile | 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Mutants caught, top | 85% of all, 70% of control | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| Coverage, lines and branches | 90% | tile 100%, 100%; top 100%, 99.6% | tile 100%, 100%; top 100%, 99.6% |
| Top Liberty against flat timing | no optimism over 2 ps | at most +1.35 ps | at most +1.96 ps |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each. Every figure of the 1.1 column comes from release-3 (`make
signoff` from a clean checkout of commit `2000693`), every figure of the
1.0 column from release-1 (commit `cc1669b`, [runs/release.rst](runs/release.rst)).
Cells are counted by `scripts/added_cells.tcl`, power groups by `make
power-groups`. Whole-block power counts the SRAMs twice in part, by their
Liberty (30.5 mW) and as planned (11.5 mW); the groups are in
[doc/integration.rst](doc/integration.rst).

## Open

- The top's own cells draw 11.67 mW against the 1.1 goal of 10.9 mW, 20%
  below 1.0's 13.6 mW. Flip-flops and the clock tree take 8.2 mW of it,
  set by the RTL's clock gates and the workload; three tries on the rest
  fell short ([runs/top_area.rst](runs/top_area.rst)). The item stands in
  [signoff/pending](signoff/pending).
- The SRAMs have typical-only timing views, so every SRAM timing and
  power figure is an estimate.
- The tile's power is 0.06 mW under its limit, a margin that rests on the
  threshold voltages that setup repair chose.
- The top keeps 3,749 hold cells, 2,351 of them between registers under
  separate clock gates; copying the top's gates at the leaves, as in the
  tile, halved the hold cells but cost 1.5 mW and was dropped.
- Seven of the top's mutants cannot be shown at any port; the argument for
  each is in [tests/README.rst](tests/README.rst).
- No scan test patterns or fault coverage were made.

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
lock,design,bench,coverage,mutants`); the tile through global placement
with its floorplan and scan check, equivalence and early sign-off; the
floorplan check on a faulty floorplan, where it must fail; the routed
tile's views; and the top placed on them with its early sign-off. On a
clean clone with an empty `HOME` it passed in 900 s (`.ci/run`, commit
`e29e1f3`).

Other targets:

    make model                  # reference model self-test
    python3 model/gen_cases.py  # regenerate the bench vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # top to GDS, with its ECO stage
    make handoff                # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make signoff                # both levels from their sources, sign-off, own checks, hand-off

`make signoff` takes about half an hour on 15 cores (28.6 minutes in
release-3). Everything is built under
`build/`, which may be a link to a folder outside the checkout; nothing
under it is committed.
