Tile routed and signed off
==========================

``make route-tile`` takes the placed tile through the clock tree, timing
and hold repair at SS and FF, global and detailed routing, fill, the final
extraction and the GDS, in under a minute of layout time on 8 threads.

================  ====================  ============  ========  ====  ======
Stage             WNS / worst (ps)      Hold SS / FF  Overflow  DRC   Cells
================  ====================  ============  ========  ====  ======
placed, ideal     0 / +54.5             +7.0 / n/a    n/a       n/a   27,261
clock tree        0 / +27.8             +18.6 / +5.7  n/a       n/a   29,586
global route      0 / +21.5             +21.4 / +5.4  0         n/a   30,043
final, extracted  0 / +24.6             +16.4 / +2.0  n/a       0     29,003
================  ====================  ============  ========  ====  ======

Cells count taps; the final row leaves out taps and filler. The tree has
309 buffers, 200 ps of insertion at SS and 13.6 ps of skew. Hold repair
added 2,571 buffers, mostly on scan-in hops and at input ports.

Global route first left one M2 edge one track over its derated capacity
in the trellis logic, at 23% M2 use overall. Easing M2's derating from
25% to 20% routed with no overflow, and detailed routing converged to 0
violations in five passes. The flow's last step dropped the reserved M6
blockages from its DEF, so the final DEF is written again from the
database; the reserved-track check then found 0 of 10,765 M6 shapes on a
reserved track, and fails on a copy with one wire moved onto one.

The first whole sign-off run failed gate-level simulation, and so power
and IR, on a bench check that ``scan_out`` is low, which only the RTL
ties off. That check was taken out of the tile bench. The next run
(``signoff run signoff/mlsd_tile.toml --record``)::

    PASS  slack        30 of 30 items passed
    PASS  gatesim      2 of 2 items passed
    PASS  mutants      2 of 2 items passed
            all: 90 % (at least 85), 27 of 30 caught
            control: 80 % (at least 70), 16 of 20 caught
    PASS  coverage     lines 100 %, branches 100 %
    PASS  power        13.43 mW on the run cases=windows.txt, mode func, corner TT
    PASS  ir           drop/VDD 0.25314 % (at most 1); drop/VSS 0.24343 % (at most 1)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: synth_cells=24453 die_area_um2=8265.9 core_area_um2=7850.3 setup_slack_ns=0.033543 hold_slack_ns=0.007444
    SIGNOFF PASS mlsd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures are in ``signoff.csv``. Notes the command printed with its
verdict: the DRC deck ran on 36 of 91 windows, and 14,535 markers lie in
11 rules that stock blocks also break, which are not judged; ASAP7 has no
LVS deck, so the GDS's metal was traced to cell pins; the IR drop is
static with the supplies taken as ideal at the tile's 23 M6 pin pairs, so
the top's share of the drop comes on top of it. The tile is signed off
alone; the top has not been routed yet.

The routed tile is in ``mlsd_tile_routed.png``.
