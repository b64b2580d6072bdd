# PAM4 MLSD detector

The soft-output sequence detector for one lane of a 26.5625 GBd PAM4
SerDes receiver, hardened on ASAP7 at 1.0 GHz. It takes 32 equalized
samples a cycle, detects them in eight hardened four-state 1+alpha*D
trellis tiles (`mlsd_tile`), marks bursts after DFE disagreements, realigns
the bits to RS(544,514) codewords, and sends each codeword to the FEC with
a 4-bit reliability and an erasure flag per bit. An AHB-Lite slave holds
the configuration, the status counters, a histogram and the burst log.

![Placed top level: eight tiles around the spine, buffer SRAMs at the east end](runs/pam4_mlsd_small.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/runs.rst).

## Status

**Not signed off.** The tile `mlsd_tile` gives SIGNOFF PASS on its own
(run tile-route-1). The top `pam4_mlsd` is routed to GDS, and in its whole
sign-off run every design check passed (29 checks, DRC and LVS among them)
but `record`, because its figures had not yet been written to
`runs/signoff.csv` (run top-route-1); no run of the top has yet given
SIGNOFF PASS. Open items stand in [signoff/pending](signoff/pending).

**RTL freeze** at commit `72ed292`. From then on an RTL change needs a
reason from a report, a review or a failing test. Both levels' layouts
were built from that RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32 symbols a cycle | 32.00 | bench `workload` |
| Latency, port to buffer write | at most 34 cycles | 26 | bench `workload` |
| Exit, last write to first output | at most 8 cycles | 7 | bench `workload` |
| Setup and hold, tile alone, SS and FF | met with 30 and 8 ps uncertainty | +33.5 ps setup, +7.4 ps hold | tile-route-1 |
| Setup and hold, flat across both levels | met | +11.7 ps setup (SS), +7.4 ps hold (FF) | checks-1 |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | worst port slack +118 ps (eq setup), +34 ps (AHB hold) | top-route-1 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.25%; top 1.03% VDD, 1.38% VSS (163 mW) | tile-route-1, top-record-1 (its IR step) |
| Tile utilization | 54% | 54% at the floorplan, 58.5% routed | tile-place-1, checks-1 |
| Channels between tiles | at most 10 um | 6.208 um | checks-1 |
| SLVT share | at most 32% of cells | tile 1.5%, top 9.6%, whole 2.9% | checks-1 |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 21,052 shapes off a free track | checks-1 |
| Tile cells | about 24,000 | 24,453 at synthesis (OVERLAP 6) | tile-synth-1 |
| Top cells, tiles aside | about 16,000 | 23,665 at synthesis (48% over), 48,977 routed | top-place-2, top-route-1 |
| Mutants caught, tile | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | tile-route-1 |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 15 of 20 | top-route-1 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.6% | CI |

Die: tile 128.576 x 64.288 um, top 569.268 x 173.610 um; cores 1.08 um
inside each. The figures come from the RTL at `72ed292`, the tile's layout
flow at `38be40b` and the top's at `ae49a98` (bench figures at `ae1895d`).
Run records are in [runs/](runs/runs.rst).

## Open

- The top's whole sign-off has not yet given SIGNOFF PASS in one run: the
  last full run failed only `record`, for want of recorded figures.
- The SRAMs have typical-only timing views, so every SRAM timing figure is
  an estimate.
- The top's own logic is 48% above the planned 16,000 cells: the
  realigner, buffer readout and output registers alone are about 12,200.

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
tile's views; and the top placed on them with its early sign-off.

Other targets:

    make model                  # reference model self-test
    python3 model/gen_cases.py  # regenerate the bench vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # top to GDS
    make signoff                # every level from a clean checkout, sign-off and own checks

Everything is built under `build/`, which may be a link to a folder
outside the checkout; nothing under it is committed.
