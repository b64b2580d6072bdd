Release run (release-1)
=======================

``make signoff`` from a clean checkout of commit ``cc1669b``, with an empty
build folder and an empty ``HOME``, on 15 cores: both levels from their
sources to GDS on eight threads, the sign-off command on each with
``--record``, the project's own checks and the hand-off views. It took
41 minutes. Its layouts are byte for byte those of tile-route-2 and
top-route-2 (``runs/closure.rst``). The checkout had no copy of the locked
limits beside it, so the sign-off command's ``lock`` item had nothing to
compare (N/A); the project's copies of the limits files are the locked
ones.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS     99 s
    build-top              PASS    214 s
    signoff-tile           PASS    305 s
    signoff-top            PASS   1714 s
    reserved-tracks-tile   PASS      1 s
    reserved-tracks-top    PASS      4 s
    flat-timing            PASS     55 s
    targets                PASS      3 s
    scan-tile              PASS      4 s
    scan-top               PASS     10 s
    resetx-tile            PASS      3 s
    resetx-top             PASS      7 s
    handoff                PASS     49 s
    signoff: 13 passed, 0 failed

Sign-off verdicts
-----------------

``mlsd_tile``::

    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=24453 die_area_um2=8167.4 core_area_um2=7732.2 cell_area_um2=4475.2
      wire_length_um=1.6519e+05 power_mw=12.832 period_ns=1 setup_slack_ns=0.037059
      hold_slack_ns=0.005027 timed_endpoints=25061 exceptions=1 excepted_endpoints=0
    SIGNOFF PASS mlsd_tile: 26 passed; not applicable: lock, frozen, macros, antenna,
      rebuilt, levels, faults, record

``pam4_mlsd``::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       mlsd_tile build/signoff/mlsd_tile/report.json says PASS
    figures: bench_symbols_per_cycle=32 bench_latency_cycles=26 bench_exit_cycles=7
      synth_cells=23668 die_area_um2=97782 core_area_um2=96191 cell_area_um2=6404.7
      wire_length_um=5.3578e+05 power_mw=158.18 period_ns=1 setup_slack_ns=0.075658
      hold_slack_ns=0.008838 timed_endpoints=47507 exceptions=22 excepted_endpoints=1424
    SIGNOFF PASS pam4_mlsd: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
      faults, record

Selected items:

=====================================  ==================================  ==================================
Item                                   ``mlsd_tile``                       ``pam4_mlsd``
=====================================  ==================================  ==================================
worst setup, SS                        +37.1 ps                            +75.7 ps
worst hold, FF                         +5.0 ps                             +8.8 ps
static IR drop, VDD and VSS            0.269% and 0.284% (at most 1%)      1.236% and 1.344% (at most 2%)
power at TT, its workload              12.83 mW                            158.2 mW, the tiles from their run
mutants caught, all and control        30 of 30, 20 of 20                  28 of 30, 15 of 20
die area (goal)                        8,167.4 um2 (at most 8,350)         97,782 um2 (at most 100,000)
DRC, windows the deck ran on           36 of 91, no judged marker          206 of 1,026, no judged marker
=====================================  ==================================  ==================================

The top's mutant survivors are the seven listed in ``tests/README.rst`` with
the argument why no port shows them. The top's power counts each tile at
the 12.83 mW of the tile's own run, and the SRAMs at the figures that
their Liberty and ``power.macro_mw`` give, so power and IR are estimates
there.

Own checks
----------

Flat timing, both netlists with each tile's netlist and SPEF under its
instance, one session per mode and corner (``flat_timing/summary.txt``)::

    mode   corner view      setup WNS   hold WNS   in setup    in hold  out setup   out hold  verdict
    func   FF     flat          291.5        5.0      333.6       33.5      348.6       25.1  PASS
    func   SS     flat           32.6       18.6      134.4       95.5      153.1       47.5  PASS
    shift  FF     flat          913.2        5.0     5361.1       33.5     5748.6       25.1  PASS
    shift  SS     flat          831.9       18.6     4934.8       95.5     5553.1       47.5  PASS
    flat_timing: PASS, 4 modes and corners

The tile's Liberty views against flat timing at the tile pins now agree
on average within 1.6 ps at inputs and 4.5 ps at outputs (14.8 and 12.2 ps
optimistic at the inputs before, checks-1). The largest optimism left is
17.7 ps for hold at ``u_tile_3/scan_in[3]`` and 14.8 ps for setup at
``u_tile_4/scan_out[0]`` (SS). These are not errors of the view. Such a
tile pin is reached from a top port (``scan_in[15]`` here), whose delay the
constraints count from the mean clock arrival at the registers, and the
register that stands for that mean differs between the two sessions: a
flip-flop inside ``u_tile_1`` at 401.2 ps in the flat session, which sees
the tiles' registers, and one of the top's at 418.9 ps in the top's own
session. The 17.7 ps are that difference; the tile's hold requirement
itself agreed (path reports of both sessions at that pin).

Targets (``targets_check/targets.txt``)::

    ok   tile utilization 53.99% at the floorplan (24464 cells, 4174.6 um2 over a core of
         125.604 x 61.560 um), target 54%, and 54.04% on the outline one M6 track lower;
         routed 57.9% (27678 cells with the tree, repair and hold cells, no taps or fill)
    ok   channels between tiles: 6 in 2 rows, 6.112 to 6.112 um, at most 10 um
    ok   SLVT share of the tile: 4.5% (1233 of 27678 cells), at most 32%
    ok   VDD feed points against the plan: 288 of 288 where the plan puts them
    ok   VSS feed points against the plan: 270 of 270 where the plan puts them
    targets: 9 passed, 0 failed

Reserved tracks::

    13037 M6 shapes checked against 333 reserved tracks, 0 on a reserved track
    80894 M6 shapes checked, 21705 of them over 8 tiles with 333 free tracks each,
      17202 on the tiles' own M6 pins, 0 off a free track

Scan shift: tile ``scan_shift: 5 passed, 0 failed`` (4 chains of 1,246 to
1,247 flip-flops, all 4,985 on a chain); top ``scan_shift: 38 passed, 0
failed`` (48,250 scan flip-flops on a complete chain). Reset with unknown
state: tile ``reset_x: 2 passed``, top ``reset_x: 8 passed``.

Hand-off: the top's Liberty against flat timing at its ports
(``handoff/liberty_vs_flat.txt``), positive where the Liberty is
optimistic::

    corner  check                        ports     mean    least    worst  at port
    SS      input setup requirement        329     0.43    -0.87     0.93  eq_dfe[55]
    SS      input hold requirement         329    -0.55    -1.09     0.61  eq_sample[191]
    SS      clock to output, latest        464    -1.58    -2.72    -1.22  scan_out[33]
    SS      clock to output, earliest      464     0.82     0.44     1.11  scan_out[7]
    FF      input setup requirement        329     0.51    -1.19     1.11  eq_dfe[55]
    FF      input hold requirement         329    -0.65    -1.26     0.66  scan_in[5]
    FF      clock to output, latest        464    -1.68    -2.18    -1.30  scan_out[32]
    FF      clock to output, earliest      464     0.96     0.73     1.35  scan_out[22]
    handoff_compare: 3172 passed, 0 failed

The latency bounds are asserted in the sustained-workload run, which the
sign-off command's bench and gate-level checks ran (bench 16 of 16, gatesim
24 of 24 items): latency 26 of at most 34 cycles, exit 7 of at most 8.

Not run or not checked: the DRC deck runs on sampled windows of the die,
as the sign-off command chooses them, and leaves unjudged the markers of
rules that stock blocks break too (15,428 in the tile, 541,631 at the top,
in 11 and 18 rules); the SRAMs have typical-only timing
views, so every SRAM path is an estimate; no test patterns or fault
coverage were made for the scan chains.
