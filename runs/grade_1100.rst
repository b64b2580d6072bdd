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

Coupling in the flow's and the sign-off's parasitics
----------------------------------------------------

The grade's crosstalk cures were judged on the layout flow's SPEF, where
the bound's hold at FF reached -10.5 ps on 142 endpoints (grade-xt-2). On
the sign-off's parasitics the same layout reads -26.2 ps on 1,773
endpoints. We took release-7's databases, made no new layout, and ran the
bound on both sources again (grade-cc-1): the figures repeat release-6's,
and the bound's report and ``.nets`` file are byte for byte release-6's
apart from the session time. ``make GRADE=1100 coupling-compare`` lists
the worst path to each of the twenty worst hold endpoints on the
sign-off's parasitics and to the same endpoints on the flow's, and gives
every net's coupling and ground capacitance in both SPEF files
(grade-cc-2). None of the twenty paths has a net inside a tile. In fF,
flow to sign-off, with the capture clock's coupling summed over the nets
of the capture branch alone:

===  ======================================================  ========  ========  ==============  ==============
 #   Endpoint                                                Sign-off  Flow      Capture clock   Data ground
                                                             (ps)      (ps)      coupling
===  ======================================================  ========  ========  ==============  ==============
 1   ``u_feeder.held_dfe[56]$_DFF_P_/D``                     -26.2     -10.5     7.51 to 11.31   3.73 to 2.38
 2   ``u_burst.mk_rel[200]$_DFF_P_/D``                       -23.5     -5.8      12.48 to 17.01  3.98 to 2.52
 3   ``u_feeder.g_column[3].column_sample[6]$_DFF_P_/SI``    -22.5     -4.3      11.38 to 15.50  2.92 to 1.93
 4   ``u_feeder.g_column[2].column_sample[93]$_DFF_P_/D``    -22.4     -6.1      8.39 to 11.67   5.17 to 2.74
 5   ``u_feeder.g_column[2].column_sample[74]$_DFF_P_/D``    -22.3     -8.4      8.50 to 12.01   4.96 to 3.25
 6   ``u_realign.rec_beat[6]$_DFF_P_/SI``                    -22.2     -7.6      10.22 to 13.28  8.47 to 6.33
 7   ``u_feeder.g_column[3].column_sample[114]$_DFF_P_/SI``  -21.9     -7.2      7.55 to 11.00   2.34 to 1.37
 8   ``u_feeder.held_sample[175]$_SDFF_PP0_/D``              -21.7     -5.4      6.38 to 10.41   4.75 to 3.33
 9   ``u_feeder.g_column[0].column_sample[116]$_DFF_P_/SI``  -21.5     -7.0      11.93 to 15.55  5.66 to 3.92
10   ``u_input.input_sample[136]$_DFF_P_/D``                 -21.2     +2.0      13.88 to 18.03  22.88 to 16.11
11   ``u_feeder.g_column[2].column_sample[91]$_DFF_P_/D``    -21.2     -5.4      8.39 to 11.67   6.32 to 4.02
12   ``u_feeder.g_column[3].column_dfe[12]$_DFF_P_/SI``      -21.1     -8.6      8.81 to 12.70   5.60 to 3.61
13   ``u_feeder.g_column[3].column_sample[45]$_DFF_P_/D``    -21.1     -2.8      7.70 to 10.11   5.17 to 2.74
14   ``u_burst.log_mask[0]$_DFF_P_/D``                       -21.0     -6.7      11.56 to 15.79  5.66 to 3.23
15   ``u_feeder.g_column[2].column_sample[77]$_DFF_P_/D``    -20.9     -4.7      8.50 to 12.01   5.92 to 3.46
16   ``u_control.u_log.u_sram.u_macro/ce_in``                -20.7     -1.0      11.67 to 14.71  11.95 to 7.68
17   ``u_feeder.g_column[3].column_sample[102]$_DFF_P_/SI``  -20.5     -3.8      9.90 to 13.77   12.52 to 9.92
18   ``u_burst.log_mask[1]$_DFF_P_/D``                       -20.4     -5.9      11.56 to 15.79  21.41 to 14.28
19   ``u_feeder.g_column[2].column_sample[84]$_DFF_P_/D``    -20.4     -6.5      8.39 to 11.67   5.48 to 3.75
20   ``u_input.input_sample[123]$_DFF_P_/D``                 -20.2     +6.9      13.88 to 18.03  29.10 to 18.90
===  ======================================================  ========  ========  ==============  ==============

Over the 179 nets of the twenty paths, each counted once for its role:

====================================================  ====  ==============  =====  ==============
Role (what the bound reads at hold)                   Nets  Coupling (fF)   Ratio  Ground (fF)
====================================================  ====  ==============  =====  ==============
Capture clock only (late: ground and twice coupling)  69    82.3 to 117.3   1.43   427.5 to 380.0
Launch clock only (early: ground only)                62    67.4 to 103.6   1.54   351.5 to 304.6
Data (early: ground only)                             44    185.9 to 218.0  1.17   168.8 to 112.7
Common clock                                          4     4.5 to 5.3      1.18   30.1 to 29.5
====================================================  ====  ==============  =====  ==============

Each net's total capacitance hardly moves (within 7%), but the sign-off's
extraction puts more of it into coupling. That works against hold from
both sides under the bound: the data and the launch clock lose ground
capacitance and get faster in early delays, and the capture clock gains
coupling and gets slower in late ones. On the worst path the data arrives
9.4 ps earlier and is required 6.3 ps later than on the flow's SPEF.

Both extractions read the same layout (the flow's top DEF and the
sign-off's are byte for byte equal), the same tile abstract, the same
rules file with its one model, and a coupling threshold of 0.1 fF. The
corner plays no part: the rules hold one model, the sign-off's SS, TT and
FF files are byte for byte equal, and the flow's one SPEF is read at every
corner. The difference lies in the extractors: the flow's SPEF is written
by the router's own extraction, the sign-off's by OpenROAD's. We extracted
the layout again step by step and ran the bound on each result
(grade-cc-3):

==========================================================  =======================  ==========  =========
Parasitics of release-7's grade top                         Total / ground /         Hold at FF  Endpoints
                                                            coupling (pF)            (ps)
==========================================================  =======================  ==========  =========
Flow, the router's extraction as run by the flow            97.7 / 61.2 / 36.5       -10.5       142
Router's extraction, coupling threshold 0                   97.7 / 52.5 / 45.2       -18.2       1,000
Same, tile abstract without its metal obstructions          96.5 / 51.2 / 45.4       -21.2       1,290
Sign-off, OpenROAD's extraction                             89.5 / 42.4 / 47.1       -26.2       1,773
==========================================================  =======================  ==========  =========

* The threshold is applied differently (7.7 ps). The router's extraction
  grounds every pair of nets whose coupling sums to less than 0.1 fF.
  OpenROAD's keeps them: 283,477 such pairs, 4.06 pF. The clock nets,
  routed at triple spacing, have many small neighbours and lose the most:
  865 fF of coupling in the sign-off's file against 410 fF in the flow's.
* The tiles are seen differently (3.0 ps). Neither sees a tile's wiring,
  and the bound adds the same estimate of that coupling to both. The
  router's extraction also takes the abstract's metal obstructions as
  grounded metal, 1.3 pF of ground at the top, which OpenROAD's ignores,
  so the flow's bound counts the tiles' nearness twice.
* The rest (5.0 ps) is the two extractors' capacitance models: with the
  same threshold and no obstructions the router's extraction still gives
  7.9% more total and 21% more ground capacitance. We did not break this
  down further.

The three parts depend on the order in which the steps were taken.

A later layout and every crosstalk cure must be judged on OpenROAD's
extraction, as the sign-off runs it: the bound's default of sign-off
parasitics stays, and a candidate layout needs no sign-off run for this,
because OpenROAD's ``extract_parasitics`` on the flow's final DEF, with
the kit's rules and model 0, gave the sign-off's top SPEF totals exactly
in 42 s (grade-cc-3). Where the router's own extraction must steer
repair inside a layout run, it should run with a coupling threshold of 0,
and its hold under the bound still taken as about 8 ps optimistic on this
design. The grade's hold margins, sized against -10.5 ps, must be sized
again against the sign-off's -26.2 ps.

Not checked: the shift mode, setup at SS, the glitch and noise estimates,
the tiles' SPEF net by net (no tile net lies on the twenty paths), which
extraction is nearer to silicon, and the 1.0 GHz layouts.

Not done: the route guide that would keep the reset tree on M4 to M7
(f3-3's third cure), a hold repair that takes the bound's own shortfall at
each endpoint, and the grade's tile through placement in CI.
