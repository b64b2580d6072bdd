Tile placement
==============

``make place-tile``: synthesis, floorplan, scan swap, power grid, a first
global placement, chain stitching by location, then placement and
detailed placement, all on 8 threads in about 2 minutes.

Floorplan. The cell area with every flop at its scan twin's size is
3,810.7 + 4,985 x 0.0729 = 4,174 um2, so 7,730 um2 of core is needed at
54%. The die is 128.576 x 64.288 um (2:1), the core 126.414 x 62.100 um,
230 rows, 53.2% used. Every third M6 track (335 tracks at 0.192 um pitch)
carries a routing blockage for the top; 23 VDD/VSS strap pairs sit on the
free tracks between them. 276 signal pins lie on M5 on the north edge.

Timing at SS with 5% derates and ideal clocks, from
``placed_timing.txt``::

    wns max 0.0
    tns max 0.0
    worst slack min 7.0
    u_trellis.g_group[6].g_alpha.alpha_q[0]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)  938.1  883.6   54.5 (MET)
    u_trellis.g_group[7].g_beta.beta_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  937.6  882.4   55.2 (MET)

The worst paths are single add-compare-select steps, as planned. After
placement the tile has 26,187 cells and 1,040 taps; 2,268 of its 27,261
cells are SLVT (8.3%). Equivalence of the synthesized and the placed
netlist with the RTL (scan enable held low, scan outputs left out) passed.
``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL, with lock,
placement, sdc, constrained and exceptions passed.

The floorplan check first failed on one chain because the placer had put
a clock inverter (CKINVDCx16) on it, which the check did not take for a
repeater. The check was corrected; the chain itself was whole.

Not run here: clock tree, routing, hold repair.
