Release runs of 1.1 (release-2, release-3)
==========================================

Each run is ``make signoff`` from a clean clone of main with an empty build
folder and an empty ``HOME``, on 15 cores, with the locked limits, bench and
vectors beside the checkout, so that the sign-off command's ``lock`` item
compared them. Both levels are built from their sources to GDS on eight
threads, and the layouts equal those of the working builds of the same
commits byte for byte.

release-2, commit ``0d482c1``
-----------------------------

Thirteen of the fourteen steps passed, both levels with SIGNOFF PASS. The
hand-off step failed on the comparison of the top's Liberty with flat
timing::

    SS      input hold requirement         329     1.31    -0.91    10.37  eq_sample[14]
    FF      input hold requirement         329     1.19    -1.09     9.33  eq_sample[14]
    handoff_compare: 3007 passed, 165 failed

The flat path showed the cause. The port net of ``eq_sample[14]`` ran
36 um to its buffer and carried 27 fF, with 33 ps of wire delay. That wire
lay inside the top's Liberty model, which gave the path to the register
10 ps more delay for hold than flat timing did.
In release 1.0 the router's noise cures had put a repeater at each input
pin. With the cures off, placement drew the port buffers toward the
registers. Swapping the hold buffers that hold repair had made of 127 port
buffers back to plain buffers changed nothing (10.76 ps). Commit
``2000693`` moves the buffer or repeater on every port's net to the core's
edge beside its pin before the tree and keeps it there (797 cells). The
working build then compared within 1.96 ps (row R26 of the design review).

release-3, commit ``2000693``
-----------------------------

This is the release run of 1.1. It took 28.6 minutes.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS     85 s
    build-top              PASS    130 s
    signoff-tile           PASS    266 s
    signoff-top            PASS   1149 s
    reserved-tracks-tile   PASS      1 s
    reserved-tracks-top    PASS      2 s
    power-groups           PASS      0 s
    flat-timing            PASS     37 s
    targets                PASS      2 s
    scan-tile              PASS      2 s
    scan-top               PASS      5 s
    resetx-tile            PASS      2 s
    resetx-top             PASS      4 s
    handoff                PASS     30 s

Sign-off verdicts::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, faults, record
    figures: synth_cells=24453 die_area_um2=8167.4 core_area_um2=7732.2 cell_area_um2=4463.9
      wire_length_um=1.6425e+05 power_mw=12.77 period_ns=1 setup_slack_ns=0.037786
      hold_slack_ns=0.008721 timed_endpoints=25739 exceptions=1 excepted_endpoints=0

    SIGNOFF PASS pam4_mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_symbols_per_cycle=32 bench_latency_cycles=26 bench_exit_cycles=7
      synth_cells=23686 die_area_um2=97782 core_area_um2=96191 cell_area_um2=5021.1
      wire_length_um=5.2083e+05 power_mw=155.79 period_ns=1 setup_slack_ns=0.071442
      hold_slack_ns=0.010551 timed_endpoints=47507 exceptions=22 excepted_endpoints=1424

``lock`` passed at both levels (3 of 3 items). ``--record`` wrote the
figures to ``runs/signoff.csv``.

Figures against release 1.0
---------------------------

=====================================  ====================  ====================
Figure                                 release-1 (1.0)       release-3 (1.1)
=====================================  ====================  ====================
tile setup, SS / hold, FF              +37.1 / +5.0 ps       +37.8 / +8.7 ps
top setup, SS / hold, FF               +75.7 / +8.8 ps       +71.4 / +10.6 ps
flat setup, SS / hold, FF              +32.6 / +5.0 ps       +35.8 / +8.7 ps
top output setup, SS / hold, FF        +188 / +58 ps         +248 / +56 ps
tile power, TT                         12.83 mW              12.77 mW
top power, TT, whole                   158.18 mW             155.79 mW
top's own cells, TT                    13.58 mW              11.67 mW
tile IR drop, VDD / VSS                0.27 / 0.28%          0.25 / 0.29%
top IR drop, VDD / VSS                 1.24 / 1.34%          1.23 / 1.34%
tile clock latency / skew, sign-off    197.2 / 11.7 ps       161.4 / 27.3 ps
top clock latency / skew, sign-off     452.1 / 38.2 ps       356.5 / 32.4 ps
tile cells, synthesized / routed       24,453 / 27,678       24,453 / 26,994
tile hold cells                        1,314                 627
top cells, synthesized / routed        23,927 / 46,298       23,963 / 31,269
top added cells                        22,371                7,306
whole block, placed cells              267,722               247,221
SLVT share, tile / top / whole         4.5 / 5.0 / 4.6%      4.6 / 4.7 / 4.6%
tile utilization, floorplan / routed   53.99 / 57.9%         53.99 / 57.7%
reserved M6, shapes over tiles off     0 of 21,705           0 of 19,895
top Liberty against flat, worst        +1.35 ps              +1.96 ps
mutants, top, all / control            28 of 30 / 15 of 20   28 of 30 / 15 of 20
=====================================  ====================  ====================

Cells are counted by ``scripts/added_cells.tcl`` on the release layouts,
synthesized cells with the ties and the cones that repair rebuilt, so the
sign-off's ``synth_cells`` (23,686 at the top) differs a little. The
whole block is the top's cells and eight tiles', without taps and fill,
against the estimate of about 208,000 cells.

Added cells of the top by purpose, and by stage for the hold cells:

==============================  ==========  ==========
Purpose                         release-1   release-3
==============================  ==========  ==========
port buffers                    794         795
scan enable tree                899         240
clock tree                      737         641
repeaters, slew, load, length   14,559      1,831
repeaters for setup             76          51
hold cells, tree stage          2,304       1,552
hold cells, global route        3,002       2,196
added                           22,371      7,306
==============================  ==========  ==========

The tile's hold cells are 350 at the tree stage and 277 at global route
(release-1: 881 and 433).

The top's hold cells by the worst hold path through each, at FF on the
release layout (``scripts/hold_cells.tcl``):

=====================================  ==========  ============  =====
Group                                  tree stage  global route  total
=====================================  ==========  ============  =====
register to register, other gate       704         1,647         2,351
into an SRAM                           495         55            550
behind input ports                     205         223           428
scan hops                              146         152           298
from a tile                            0           105           105
other                                  3           14            17
total                                  1,553       2,196         3,749
=====================================  ==========  ============  =====

This count takes one cell more than ``scripts/added_cells.tcl``, which
counts the cells named for hold.

Power by group
--------------

From ``make power-groups`` (``build/power_groups/power_groups.txt``), mW at
TT on the workload. The release-1 column is the same script run on
release-1's sign-off outputs.

=================================  ==========  ==========
Group                              release-1   release-3
=================================  ==========  ==========
tiles, 8 x the tile's own run      102.66      102.16
SRAMs by their Liberty             30.44       30.47
SRAMs as planned, added on top     11.50       11.50
top's own cells                    13.58       11.67
total                              158.18      155.79
=================================  ==========  ==========

The top's own cells split into flip-flops 5.47 mW, clock tree 2.69 mW,
repeaters 1.21 mW, port buffers 0.77 mW, hold cells 0.24 mW, clock gates
0.06 mW and other logic 1.22 mW (release-1: repeaters and other buffers
3.85 mW, hold cells 0.39 mW, clock tree 2.88 mW). The port buffers draw
0.14 mW more than in top-area-8, since they now drive the wire from the
pin inward.

The goal of release 1.1, at most 10.9 mW for the top's own cells, is
missed by 0.77 mW and stands in ``signoff/pending``. The tries and the
cause are in ``top_area.rst``.

Own checks
----------

Flat timing (``flat_timing/summary.txt``)::

    mode   corner view      setup WNS   hold WNS   in setup    in hold  out setup   out hold  verdict
    func   FF     flat          349.9        8.7      378.3       32.1      401.7       16.3  PASS
    func   SS     flat           35.8       23.3      147.2       72.6      283.9       41.3  PASS
    shift  FF     flat          914.1        8.7     5432.7       32.1     5801.7       16.3  PASS
    shift  SS     flat          831.4       23.3     5075.8       72.6     5683.9       41.3  PASS
    flat_timing: PASS, 4 modes and corners

Targets (``targets_check/targets.txt``)::

    ok   tile utilization 53.99% at the floorplan ... routed 57.7% (26994 cells ...)
    ok   channels between tiles: 6 in 2 rows, 6.112 to 6.112 um ..., at most 10 um
    ok   SLVT share of the whole (top and 8 tiles): 4.6% (11474 of 247221 cells), at most 32%
    targets: 9 passed, 0 failed

Reserved tracks of the top::

    80563 M6 shapes checked, 19895 of them over 8 tiles with 333 free tracks each,
      17202 on the tiles' own M6 pins, 0 off a free track

Hand-off (``handoff/liberty_vs_flat.txt``)::

    SS      input hold requirement         329    -0.73    -0.97     0.92  scan_in[5]
    SS      clock to output, earliest      464     0.61     0.40     1.96  scan_out[18]
    handoff_compare: 3172 passed, 0 failed

The scan shift simulations passed through every chain of both levels, and
the four-state reset simulations passed.

Not run or left
---------------

- DRC ran on the windows that the sign-off command draws, 206 of 1,026 at
  the top and 36 of 91 at the tile.
- The top's own-cell power goal is missed (above).
- The tile's power is 0.06 mW under 12.83 mW. Setup repair on the tile's
  changed tree took more SLVT cells (1,249 against 196 in tile-hold-9), and
  the margin rests on that.
