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

## Release 1.0

Release 1.0 is commit `cc1669b`: its design, constraints and flow are
those of that commit, from which the release run was made, and the
commits after it up to `5e4cc10` add the run's records and figures only.
Releases are listed by commit in [runs/releases.rst](runs/releases.rst).

**Signed off.** In one `make signoff` from a clean checkout (run
release-1), both levels gave SIGNOFF PASS: the tile `mlsd_tile` (26 checks
passed) and the top `pam4_mlsd` (28 checks passed, the tile judged by its
own run), and every own check passed: flat timing in both modes at SS and
FF, the reserved-track check on the final top, scan shift through every
chain, the four-state reset simulation, the target script and the
hand-off views. [signoff/pending](signoff/pending) is empty.

**RTL freeze** at commit `72ed292`; the RTL has not changed since. From
then on an RTL change needs a reason from a report, a review or a failing
test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 32 symbols a cycle | 32.00 | bench `workload` |
| Latency, port to buffer write | at most 34 cycles | 26, asserted in the run | bench `workload`, gate level too |
| Exit, last write to first output | at most 8 beats | 7, asserted in the run | bench `workload`, gate level too |
| Setup and hold, tile, SS and FF | met with 30 and 8 ps uncertainty | +37.1 ps setup, +5.0 ps hold | release-1 |
| Setup and hold, top, SS and FF | met with 30 and 8 ps uncertainty | +75.7 ps setup, +8.8 ps hold | release-1 |
| Setup and hold, flat across both levels | met | +32.6 ps setup (SS), +5.0 ps hold (FF) | release-1 |
| Port budgets (eq 400, cw 450, fec 450 ps, AHB 1.25 ns) | met | worst output setup +188 ps, output hold +58 ps | release-1 |
| Static IR drop | tile 1.0%, top 2.0% | tile 0.27% and 0.28%; top 1.24% and 1.34% (VDD, VSS) | release-1 |
| Tile utilization | 54% | 53.99% at the floorplan, 57.9% routed | release-1 |
| Die area | tile at most 8,350 um2, top at most 100,000 um2 | 8,167 and 97,782 um2 | release-1 |
| Channels between tiles | at most 10 um | 6.112 um | release-1 |
| SLVT share | at most 32% of cells | tile 4.5%, top 5.0%, whole 4.6% | release-1 |
| Reserved M6 tracks over the tiles | all top M6 wiring on them | 0 of 21,705 shapes off a free track | release-1 |
| Tile cells | about 24,000 | 24,453 at synthesis, 27,678 routed | release-1 |
| Top cells, tiles aside | about 24,000 (first planned at 16,000) | 23,668 at synthesis, 46,298 routed | release-1, top-route-2 |
| Mutants caught, tile | 85% of all, 70% of control | 30 of 30, 20 of 20 | release-1 |
| Mutants caught, top | 85% of all, 70% of control | 28 of 30, 15 of 20 | release-1 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.6% | release-1 |
| Top Liberty against flat timing | no optimism over 2 ps | at most +1.35 ps | release-1 hand-off |

Die: tile 127.808 x 63.904 um, top 565.866 x 172.800 um; cores 1.08 um
inside each. Every figure in the table comes from the release run
(`make signoff` from a clean checkout of commit `cc1669b`, record
[runs/release.rst](runs/release.rst)) unless the run column names another.

## Open

- The SRAMs have typical-only timing views, so every SRAM timing and
  power figure is an estimate.
- The top's own logic is about 24,000 cells at synthesis, 48% above the
  first plan of 16,000, and placement and repair double it (46,298 cells),
  mostly repeaters on the spine's buses and hold cells; the groups are
  counted in [runs/closure.rst](runs/closure.rst).
- About 940 of the tile's 1,314 hold cells sit between registers under
  separate clock gates; this group comes from the data flow and was left.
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
clean clone with an empty `HOME` it passed in 1,061 s (`.ci/run`, commit
`b4b3b86`).

Other targets:

    make model                  # reference model self-test
    python3 model/gen_cases.py  # regenerate the bench vectors
    make route-tile views-tile  # tile to GDS and its views for the top
    make route-top              # top to GDS, with its ECO stage
    make handoff                # GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
    make signoff                # both levels from their sources, sign-off, own checks, hand-off

`make signoff` takes about an hour on 15 cores. Everything is built under
`build/`, which may be a link to a folder outside the checkout; nothing
under it is committed.
