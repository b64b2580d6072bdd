Closure of the 1.1 GHz speed grade
==================================

The speed grade lays out release 1.2's RTL again at a dsp_clk period of
908 ps, in the 1.0 GHz outlines, with the floorplan, grid, clock tree and
routing scripts of the 1.0 GHz levels. ``make GRADE=1100`` builds it in
folders of its own (``build/tile_1100``, ``build/top_1100``) from a patched
copy of the RTL (``build/grade_1100/src``). The grade has no RTL patch of
its own: both levels closed by synthesis and repair at the faster clock,
so its cycle behaviour is release 1.2's. The runs below were made in the
working build on 15 shared cores, 8 threads a layout run.

Judging the clock
-----------------

Synthesis of the top at 908 ps reported the clock met with 1 ps to spare
by its estimate of the layout, with the 32-bit counters' carry chains
(``u_input.beat_count``, ``u_realign.st_cw_count`` and ``st_cw_dropped``)
and the threshold unit's compare into ``thr_t`` as the longest paths. The
tile's synthesis put 2,678 cells on SLVT against 1,225 at 1.0 GHz. After
placement and before any setup repair the top read -102.1 ps, 32 failing
endpoints, all counters and the threshold compare; the paths between the
spine and the tiles kept +25.0 ps (spine to tile) and +237.0 ps (tile to
spine). Repair after the clock tree took the top to +19.0 ps at SS.

The paths that set the margin at 1.0 GHz needed no RTL change:

=====================================  ================  ===================  ===================
Path                                   1.0 GHz           grade, first layout  grade, final layout
=====================================  ================  ===================  ===================
tile ACS, ``beta_q`` to ``beta_q``     +37.8 (sign-off)  +31.7 (sign-off)     +30.0 (sign-off)
threshold compare into ``thr_t[3]``    +27.5 (flat)      +54.5 (stage, SS)    +84.4 (stage, SS)
=====================================  ================  ===================  ===================

Slacks in ps at SS. At 908 ps the 1.3 layout would read about -64 ps on
the threshold path; laid out again for the shorter period, repair put it
on SLVT flip-flops of twice the drive and SLVT gates, and the worst setup
path of the top moved to the counters.

Runs
----

grade-tile-1 and grade-tile-2
  The tile at 908 ps in the 1.0 GHz outline (``flow/tile/grade_1100.mk``),
  the first with the scan ports still at 400 ps, the second at 40% of the
  period. grade-tile-2 at the final stage: setup +24.4 ps at SS, hold
  +5.3 ps at FF, 56.5% of the core placed. Its sign-off run (without
  ``--record``) passed every check but the record: setup +31.7 ps, hold
  +8.8 ps, 14.27 mW.

grade-top-1
  The top on grade-tile-2's views, release 1.1's floorplan and settings:
  setup +54.5 ps at SS and hold +9.4 ps at FF at the final stage. Its
  sign-off run failed the slew of seven pins on the ``scan_mode`` net
  (447 ps against 320 at SS): a hold buffer of the tree's repair drives
  the three reset bypass gates, and repair sees no slew on a net that case
  analysis holds constant in both modes. The ``hist`` run failed at 908 ps
  (R59), and with it coverage.

grade-top-2
  grade-top-1 with every clock net of the top at three times the layer
  spacing from the first global route (784 nets): setup +32.3 ps, hold
  +9.8 ps. The setup loss is in where repair stopped, not in the clock:
  the tree's latencies moved by 1 to 3 ps, and the worst path, the 32-bit
  ``beat_count`` increment, was left at its first sizes (+121.4 ps with the
  sizes of grade-top-1).

grade-xt-1
  The crosstalk bound on grade-top-2 with the flow's own parasitics: setup
  -92.8 ps at SS, hold -21.3 ps at FF on 191 endpoints, the tile's own
  hold -0.2 ps. The hold misses were the registers that take the
  equalizer's samples (``u_input.input_*``, -21.3 to -15.5 ps) and the
  tiles' results (``u_burst.g_capture*.result*``, -5.4 ps): both at the
  ends of the longest clock branches, about 370 ps from the port, whose
  coupling the bound doubles in the late capture clock.

grade-tile-3 and grade-top-3
  The cures, all in the grade's own settings: hold repair in the tile at a
  20 ps margin; 30 ps more hold uncertainty for repair at the two groups
  of capture registers; no top M6 within 5 um of a tile's pin edge and
  the reset nets' double spacing on the reset tree into the tiles (both
  from f3-3); and after global routing, each buffer on the ``scan_mode``
  net a BUFx4f and the slew of every net repaired again. The tile: setup
  +19.4 ps, hold +9.2 ps at the final stage, 29,161 cells (27,292). The
  top: setup +53.0 ps, hold +9.8 ps, 34,577 cells, no slew miss left in
  the stage report; flat timing on the flow's parasitics +19.4 ps of setup
  at SS (inside the tile) and +9.8 ps of hold at FF. This is the grade's
  delivered layout.

grade-xt-2
  The bound on grade-top-3: hold at FF -10.5 ps on 142 endpoints, the
  tile's own hold +9.9 ps, the paths into the tiles +21.7 ps and out of
  them +13.5 ps. What is left spreads over the top's own register paths:
  84 endpoints in the feeder, 28 in the burst tracker, 12 in the
  realigner, 9 in the log and 6 SRAM data pins, the worst
  ``u_input.input_dfe[56]`` into ``u_feeder.held_dfe[56]``. Setup at SS
  -67.8 ps, worst on the feeder's column registers into ``u_tile_6``.

grade-top-4 and grade-xt-3
  grade-top-3 with hold repair at 22 ps everywhere: 4,051 more hold cells
  (10,719 against 6,668), combinational power 8% higher at an activity of
  0.1 at TT, and the bound's hold at FF -17.6 ps on 62 endpoints, the worst
  at the log SRAM's data pins. Not kept: the worst endpoint got worse, and
  the grade's own cells, at 12.68 mW in release-6 without these cells,
  have 0.38 mW of room under their bound of 13.06 mW.

grade-cs-1
  ``make GRADE=1100 clock-spacing`` on grade-top-3: of the 755 clock nets'
  wire, 138.0 um lies closer to another shape than the clock rule asks,
  128.1 um of it within 0.5 um of a pin, 5.1 um beside the supply, 2.5 um
  beside cell or macro pins and obstructions, 0.1 um beside a tile's own
  wires, and 2.3 um where the router did not keep the rule (5,936.6 um on
  release 1.3's top, 556.3 um of it with no such reason, run f12-3)::

      beside another net within 0.5 um of a pin of either net     128.1    128.1    3398    660
      beside another net, no such reason: the router did not keep the rule   2.3   2.3   13   3
      all                                                         138.0    138.0    3563    682

grade-probe-1
  A copy of the locked testbench, outside the project, with two display
  lines: the time and phase of each aimed read's AHB address phase and the
  cycle in which ``u_read_dsp`` fetches. At 0.908 ns the first aimed read
  of the ``hist`` run has its address phase 0.662 ns after a dsp_clk edge
  and fetches in cycle 798, where the testbench aims at 797; at 1.0 ns
  every aimed read falls 0.120 ns after an edge and fetches in the cycle
  aimed at::

      PROBE aimed take 716.520 ahb edge 716.620 phase after dsp edge 0.662 fetch 797
      PROBE fetch high in cycle 798 at 725.038
      BENCH FAIL hist at 755000 ps (dsp cycle 832): HIST0 read 0 cycles after the snapshot of codeword 2 named codeword 2

Release-6
---------

The release run built the grade's tile and top byte for byte as
grade-tile-3 and grade-top-3 and signed them off (``runs/release_1_4.rst``):
the tile passes every check (setup +30.0 ps, hold +10.8 ps, 14.43 mW); the
top passes 26, with setup +60.9 ps and hold +9.2 ps, 174.24 mW, and
stands open on the testbench's ``hist`` run (R59). Flat timing reads
+29.1 ps of setup at SS and +9.1 ps of hold at FF in both modes. On the
sign-off's parasitics the crosstalk bound reads hold at FF -26.2 ps on
1,773 endpoints and setup at SS -115.1 ps, worse than the -10.5 ps of
grade-xt-2 on the flow's own: the sign-off's extraction gives the top's
nets more coupling than the flow's SPEF does, and the cures were judged on
the latter. The worst hold path is the same as in grade-xt-2::

    -26.2  u_input.input_dfe[56]$_DFF_P_/QN -> u_feeder.held_dfe[56]$_DFF_P_/D
    -23.5  u_burst.g_capture[6].result[13]$_DFF_P_/QN -> u_burst.mk_rel[200]$_DFF_P_/D
    -22.5  u_burst.g_capture[4].result[42]$_DFF_P_/QN -> u_feeder.g_column[3].column_sample[6]$_DFF_P_/SI

The layout pictures ``runs/mlsd_tile_1100_routed.png`` and
``runs/pam4_mlsd_1100_routed.png`` were drawn by ``make GRADE=1100
pictures-grade`` from grade-tile-3 and grade-top-3 in the working build,
byte for byte release-6's layouts.

Not done: the route guide that would keep the reset tree on M4 to M7
(f3-3's third cure), a hold repair that takes the bound's own shortfall at
each endpoint, and the grade's tile through placement in CI.
