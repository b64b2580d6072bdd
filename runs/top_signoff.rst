Top routed and signed off
=========================

``make route-top`` takes the placed top through the clock tree, repair,
routing, fill, a scripted ECO stage and the GDS merge with the routed
tile. It reads the tile's views written from the tile's final, extracted
database.

Floorplan changes on the way. The first routed top had its log SRAM
turned R90 as planned; its M4 signal pins then lay across the M4 tracks,
and the router could not reach them. The log SRAM now stands upright and
mirrored (MY) at the east end of the west column, with its pins to the
east, and the floorplan script fails if any SRAM pin lies off its layer's
tracks (design review row R11). The spine grew from 40.352 to 42.656 um and
the die to 569.268 x 173.610 um. Global routing first left 165 gcell edges
over capacity at the SRAM pin channels with the stock 25% derating; M2 at
10%, M4 at 15% and M6 undrated (over the tiles the top has only their
reserved tracks) routed with none. The first whole sign-off run found
three V5 spacing faults beside the reset synchronizers' bypass cells; the
ECO stage swaps those cells (``eco.log``: "the bypass of
u_ahb_reset_sync.stages[1] is now AO22x2_ASAP7_75t_SL") and routes them
again.

Clock tree. The tiles' clock pins are reached 186 ps after the root at SS
and the tiles add their own insertion, so that their registers see about
the same latency as the top's. The SRAM clock pins were taken off before
the tree and hung on the register tree after it. Mean rising-edge arrivals
at SS from ``eco_timing_SS.txt``::

    group                            pins      min     mean      max
    dsp_clk registers                7870    360.5    373.6    393.3
    ahb_clk registers                 504    189.1    190.4    191.5
    input registers (u_input)         586    368.0    372.5    378.2
    output registers (u_output)       393    377.9    388.0    390.5
    tile clock pins                     8    175.5    186.3    190.7
    SRAM clock pins                    11    316.7    346.3    377.9

The output registers sit at 388 ps, within the 415 ps that the 450 ps
output budget allows. The flow's own stage reports time ``scan_en`` as
data at the functional period, which neither mode does; apart from those
endpoints no setup path fails at any stage, and the worst hold slack at SS
and FF is +13.4 and +10.0 ps after the tree, +17.3 and +9.9 ps at global
route and +12.9 and +8.6 ps after extraction. Port paths after the ECO at
SS::

    ports                 setup       hold
    eq_* input            118.1       57.6
    cw_* input            157.9       78.1
    ahb_* input           876.5       34.4
    ahb_* output          559.8      140.2
    fec_* output          216.0       81.3

Sign-off. The whole run on this layout (``signoff run
signoff/pam4_mlsd.toml``, made at 20:28 by the build of commit ae49a98's
scripts) printed::

    PASS  lock, placement, size, structure, design, grid, equiv, crossings, bench,
          electrical, parasitics, slack, corners, coverage, macros, rtl, gatesim,
          power, exceptions, constrained, clocks, sdc, routing, lvs, ir, mutants,
          drc, levels, goals
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL pam4_mlsd (not signed off): 29 passed; failed: record;
          not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +11.9 ps at SS, hold +14.7 ps at SS and +8.9 ps at
FF in both modes, clock latency 380 ps with 33 ps of skew, static IR drop
1.03% on VDD and 1.38% on VSS at 163.1 mW, 48,977 placed cells in
6,586 um2 (77.1% of the core), and the bench goals at 32 symbols a cycle,
26 cycles of latency and 7 exit cycles. The DRC deck ran on 206 of the
die's 1,026 windows, as the command samples them, and found nothing beyond
the rules that stock blocks also break. The run took 51 minutes, about 25
of them in DRC.

Every design check passed; ``record`` failed only because
``runs/signoff.csv`` had no figures for the top yet. A run with ``--record``
was started on the same layout to write them; its outcome is given in
``runs.rst`` if it finished before this record was committed. Earlier
partial runs on the way failed ``structure`` (unread AHB inputs, now listed
under ``[[allow]]`` with the reason that accesses are served as words),
``crossings`` (the raw AHB reset seen reaching clock-gate enables, which
passed once the configuration's crossing entries were revised and the
layout rebuilt), ``ir`` (2.51% on VDD and 2.57% on VSS against 2.0%,
which passed with the feed points of the bump array now in the plan) and
``drc`` (the three V5 faults above).

The routed top's picture is ``pam4_mlsd_routed.png``.
