Release 1.5.2: both tops repaired against the crosstalk bound
=============================================================

The tops that release 1.5 laid out again read the project's crosstalk
bound far below the figures that release 1.4.1 had reached: the 1.0 GHz
top setup at SS -191.2 ps and hold at FF -41.1 ps (release 1.4.1, with
release 1.3's metal-only top: -45.4 and -31.2 ps), the grade's top hold at
FF -38.6 ps (release 1.4.1: -26.2 ps). Release 1.5.2 adds a crosstalk
repair stage to the layout flow of both tops, after their scripted ECO
stage, which sizes cells and pads hold ends under the bound's own reading
of the routed wires and routes the changed nets again
(``flow/top/crosstalk_repair.tcl``, the method in ``doc/crosstalk.rst``,
"Crosstalk repair of the tops"). The RTL, the testbench, the tiles, the
ports, the pins, the outline and the abstract are release 1.5.1's, and the
stages up to the ECO stage are unchanged.

Figures in ps; the bound's summary columns are: mode, corner, judged
check, setup and hold over the die, setup and hold of the paths ending in
a tile, setup and hold of the paths ending at the top, and the failing
setup and hold ends.

Before
------

xt-17
  ``make crosstalk-bound`` on the working build of ``40fdf50``, whose
  stages rebuilt release-13's final DEFs byte for byte (1.0 GHz top
  SHA-256 ``8e8cefd0...``), after ``signoff run --only slack`` at each
  level had written the sign-off's parasitics. It repeats xt-15 at
  1.0 GHz::

      func   FF     hold         268.0       -41.1       269.8        -1.4       268.0       -41.1           0        1623
      func   SS     setup       -191.2       -58.4      -191.2         6.0      -145.9       -58.4          92         469
      shift  FF     hold         895.2       -41.1      5304.4        -1.4       895.2       -41.1           0        1680

  Worst paths::

      Worst setup paths ending in the tile (slack ps, start -> end)
          -191.2  u_feeder.g_column[3].column_sample[82]$_DFF_P_/QN -> u_tile_7/u_trellis.g_group[0].g_samples.sample_q[58]$_DFF_P_/D
          -190.7  u_feeder.g_column[3].column_sample[114]$_DFF_P_/QN -> u_tile_7/u_trellis.g_group[0].g_samples.sample_q[90]$_DFF_P_/D
      Worst setup paths ending in the top (slack ps, start -> end)
          -145.9  u_burst.g_capture[4].result[32]$_DFF_P_/QN -> u_burst.mk_rel[181]$_DFF_P_/D
      Worst hold paths ending in the top (slack ps, start -> end)   (FF)
           -41.1  u_cwbuf.read_address[2]$_DFF_P_/QN -> u_cwbuf.u_sram_2.u_macro/raddr_in[2]
           -35.3  u_tile_3/u_soft.det_result[11]$_DFF_P_/QN -> u_burst.g_capture[3].result[11]$_DFF_P_/D
           -34.5  eq_sample[122] -> u_input.input_sample[122]$_DFF_P_/D

  The worst setup path runs from a feeder register of column 3 through a
  chain of five small inverters (INVx1 and INVx2, each driving 15 to 30 fF
  of a long wire, 100 to 156 ps a stage under the bound) and a slew buffer
  into ``u_tile_7``; setup repair had chosen the chain on the normal
  parasitics, where it met timing. Doubled coupling on weakly driven long
  wires is what the setup bound loses. A hold check loses on both sides
  under the bound: its late capture clock takes the coupling doubled, its
  early launch clock and data take none.

xt-18
  The same on the grade's top; it repeats xt-16::

      func   FF     hold         169.7       -38.6       249.8        -2.5       169.7       -38.6           0        1083
      func   SS     setup       -230.3       -48.3      -230.3        12.1       -60.7       -48.3         113         180
      shift  FF     hold         816.1       -38.6      5435.0        -2.5       816.1       -38.6           0        1162

      Worst hold paths ending in the top (slack ps, start -> end)   (FF)
           -38.6  u_feeder.launch_dfe[44]$_DFF_P_/QN -> u_feeder.g_column[2].column_dfe[12]$_DFF_P_/D
           -38.0  u_feeder.launch_dfe[33]$_DFF_P_/QN -> u_feeder.g_column[2].column_dfe[1]$_DFF_P_/D
      Worst setup paths ending in the tile (slack ps, start -> end)   (SS)
          -230.3  u_feeder.g_column[3].column_sample[77]$_DFF_P_/QN -> u_tile_6/u_trellis.g_group[0].g_samples.sample_q[77]$_DFF_P_/D

  The glitch estimate was not run again on these layouts, which are
  xt-15's and xt-16's: 17 and 14 nets at 1.0 GHz, 16 and 14 at the grade.

Trials
------

xr-1
  A copy of the stage's script outside the project, run on the working
  build's ECO database of each top (the ECO stage's output, before the
  final report), in one session of the router a trial. The stage's own reading
  (router's extraction at no coupling threshold, coupling x2 late and x0
  early, each tile by its Liberty view) of the 1.0 GHz top before repair:
  setup at SS -157.6 ps on 74 ends, hold at FF -28.3 ps on 722 ends,
  against the bound's -191.2 and -41.1 ps.

  ================================================  ==============  ==============  =====================
  Trial (1.0 GHz top)                               Setup SS after  Hold FF after   Cells resized / added
                                                    route           route
  ================================================  ==============  ==============  =====================
  a: one round, sizing to +10 ps, hold margin 0     -3.7            -5.3 (5 ends)   103 / 6,012
  b: one round, sizing and buffering to +10 ps,     0.0             -11.8 (537)     949 / 1,100
  hold margin -10 ps
  c: two rounds, sizing to +20 ps, hold margin      0.0             -5.1 (96)       170 / 701
  -5 ps (the committed settings)
  ================================================  ==============  ==============  =====================

  Trial a padded with 6,006 hold cells, since a margin of 0 also pads ends
  that meet hold narrowly; trial b's setup buffering cut 834 nets and
  added as many buffers. In c the first round's new routes took hold from
  -2.1 to -8.9 ps and the second round, changing 92 cells against the
  first's 779, brought it back to -2.1 ps before its own routes. On the
  grade's top c ended at setup -3.7 ps and hold -3.3 ps in the stage's
  reading (171 and 12 cells resized, 338 and 31 added). Trial b's settings
  were dropped: it changed more cells and left hold worse than c.

The change
----------

``flow/top/crosstalk_repair.tcl`` as committed in ``e716a69``, with its
settings in ``flow/top/top.mk`` (two rounds, setup margin 20 ps by
sizing, pin swaps and threshold-voltage swaps, hold margin -5 ps), runs
for both tops between the ECO stage, which now writes ``6_1_eco.odb``,
and the final report. Its log, in each build's ECO reports
(``crosstalk_repair.log``)::

      1.0 GHz  round 1          setup   -158.1 ps worst,   -3852.1 ps total,    74 ends
      1.0 GHz  round 1          hold     -28.5 ps worst,   -3930.5 ps total,   750 ends
      1.0 GHz  final            setup      0.0 ps worst,       0.0 ps total,     0 ends
      1.0 GHz  final            hold      -5.8 ps worst,     -84.7 ps total,   118 ends
      1.0 GHz  146 cells resized and 700 added in 2 rounds
      grade    round 1          setup   -140.1 ps worst,   -1462.9 ps total,    49 ends
      grade    round 1          hold     -24.9 ps worst,   -2513.2 ps total,   517 ends
      grade    final            setup      0.0 ps worst,       0.0 ps total,     0 ends
      grade    final            hold      -3.4 ps worst,    -132.9 ps total,   148 ends
      grade    247 cells resized and 381 added in 2 rounds

Each round's detailed route ended with no violation. The hold cells of
the tops rose from 6,147 to 6,847 at 1.0 GHz and from 6,397 to 6,778 at
the grade.

xr-2
  The committed stage in the working build of ``e716a69``, then ``signoff
  run --only slack`` on both tops and ``make crosstalk-bound`` at both
  grades (``crosstalk-bound`` alone, since the slack-only runs leave no
  other files of the sign-off). The final DEFs are release-14's byte for
  byte. Own cells, the top's power less its macros' in ``signoff run --only
  power`` (run pw-1): 11.52 mW at 1.0 GHz (bound 11.87) and 12.90 mW at
  the grade (bound 13.06).

After
-----

xt-19
  ``make crosstalk`` in release-14's checkout and build, after the
  release run, with ``NOISE_JOBS=6`` (the noise margins ran beside the
  last part of the release run and took 1,418 s). At 1.0 GHz::

      func   FF     hold         277.1       -27.5       277.1        -1.4       277.8       -27.5           0        1371
      func   SS     setup        -33.9       -26.2       -33.9         6.0         8.7       -26.2           1         191
      shift  FF     hold         895.2       -27.5      5310.8        -1.4       895.2       -27.5           0        1402
      glitch: FAIL: 14 nets over threshold (clock 0, reset 0, set 0, enable 14, static 0, sync 0, sram 0) (tile)
      glitch: FAIL: 17 nets over threshold (clock 3, reset 0, set 0, enable 9, static 3, sync 0, sram 2) (top)

  Worst paths::

      Worst setup paths ending in the tile (slack ps, start -> end)
           -33.9  u_feeder.g_column[3].column_sample[114]$_DFF_P_/QN -> u_tile_7/u_trellis.g_group[0].g_samples.sample_q[90]$_DFF_P_/D
             5.0  scan_in[8] -> u_tile_2/u_levels.bank_q$_DFF_P_/SI
      Worst setup paths ending in the top (slack ps, start -> end)
             8.7  u_threshold.level_two_q[36]$_DFF_P_/QN -> u_threshold.thr_t[3]$_SDFF_PP0_/D
      Worst hold paths ending in the top (slack ps, start -> end)   (FF)
           -27.5  u_tile_3/u_soft.det_result[14]$_DFF_P_/QN -> u_burst.g_capture[3].result[14]$_DFF_P_/D
           -26.2  u_tile_6/u_soft.det_result[18]$_DFF_P_/QN -> u_burst.g_capture[6].result[18]$_DFF_P_/D
           -25.9  u_tile_6/u_soft.det_result[16]$_DFF_P_/QN -> u_burst.g_capture[6].result[16]$_DFF_P_/D

  Setup at SS misses on one end, the path of xt-17's second line, whose
  inverter chain the sizing kept; hold at FF misses on 1,371 ends in the
  functional mode (1,623 before), the worst now on the tiles' results into
  the burst tracker's capture registers, whose launch lies inside a tile
  that the stage reads by its view. The hold path inside the tile reads
  -1.4 ps, as in every release since 1.3. The glitch estimate has the same
  counts as xt-15, one clock net more and one SRAM pin fewer at the top.

xt-20
  ``make GRADE=1100 crosstalk`` in release-14's checkout and build::

      func   FF     hold         180.0       -22.8       252.4         0.6       180.0       -22.8           0         854
      func   SS     setup       -129.5       -30.0      -129.5        12.0       -22.8       -30.0          73          61
      shift  FF     hold         816.1       -22.8      5437.6         0.6       816.1       -22.8           0         907
      glitch: FAIL: 14 nets over threshold (clock 0, reset 0, set 0, enable 14, static 2, sync 0, sram 0) (tile)
      glitch: FAIL: 16 nets over threshold (clock 0, reset 0, set 0, enable 13, static 5, sync 0, sram 1) (top)

  Worst paths::

      Worst hold paths ending in the top (slack ps, start -> end)   (FF)
           -22.8  u_tile_7/u_soft.det_result[9]$_DFF_P_/QN -> u_burst.g_capture[7].result[9]$_DFF_P_/D
           -19.3  u_tile_2/u_soft.det_result[9]$_DFF_P_/QN -> u_burst.g_capture[2].result[9]$_DFF_P_/D
           -19.1  u_feeder.launch_stream[262]$_DFF_P_/QN -> u_feeder.g_column[3].column_sample[118]$_DFF_P_/D
      Worst hold paths ending in the tile (slack ps, start -> end)   (FF)
             0.6  scan_in[7] -> u_tile_1/u_trellis.g_group[1].g_samples.sample_q[64]$_DFF_P_/SI
      Worst setup paths ending in the tile (slack ps, start -> end)   (SS, not judged at the grade)
          -129.5  u_input.spine_level[96]$_DFF_P_/QN -> u_tile_6/u_levels.level_q[96]$_DFF_P_/D

  Hold at FF misses on 854 ends in the functional mode (1,083 before), the
  worst again on a tile's result into the burst tracker. The hold paths
  from ``scan_in`` into the tiles, which read -2.5 ps in release 1.5.1,
  now meet by 0.6 ps. The glitch counts are xt-16's.

Release run
-----------

release-14
  Commit ``e716a69``, ``make signoff`` from a clean clone with an empty
  build folder, an empty ``HOME`` (``env -i`` with ``PATH``, ``HOME``,
  ``TERM``, ``TMPDIR``, ``LANG``, ``PYTHON_EXE`` and ``FLOW_HOME``) and the
  locked files copied beside the checkout, where ``lock`` compared them;
  89.3 minutes, its top sign-off runs sharing the cores with xt-19.
  Steps (``build/targets_signoff/steps.txt``)::

      build-tile                 PASS     98 s
      build-top                  PASS    244 s
      build-tile-1100            PASS     95 s
      build-top-1100             PASS    207 s
      signoff-tile               PASS    269 s
      signoff-tile-1100          PASS    242 s
      signoff-top                PASS   1485 s
      signoff-top-1100           PASS   2172 s
      reserved-tracks-tile       PASS      1 s
      reserved-tracks-top        PASS      2 s
      power-groups               PASS      1 s
      flat-timing                PASS     42 s
      targets                    PASS      2 s
      scan-tile                  PASS      3 s
      scan-top                   PASS      6 s
      resetx-tile                PASS      3 s
      resetx-top                 PASS      5 s
      handoff                    PASS     99 s
      bench-phases               PASS      5 s
      aim-compare                PASS      8 s
      crossing-window            PASS      2 s
      reserved-tracks-tile-1100  PASS      1 s
      reserved-tracks-top-1100   PASS      4 s
      power-groups-1100          PASS      1 s
      flat-timing-1100           PASS     48 s
      targets-1100               PASS      3 s
      scan-tile-1100             PASS      4 s
      scan-top-1100              PASS      8 s
      resetx-tile-1100           PASS      3 s
      resetx-top-1100            PASS      6 s
      handoff-1100               PASS    130 s
      abstract-1100              PASS      1 s
      bench-phases-netlist-1100  PASS    150 s
      crossing-window-1100       PASS      3 s

  Verdicts::

      SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, record
      SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

  The 1.0 GHz top: setup +52.5 ps at SS and hold +8.8 ps at FF (release
  1.5.1: +47.0 and +8.8 ps), power 155.63 mW, own cells 11.52 mW (11.49),
  hold cells 0.37 mW, IR drop 1.23% and 1.34%, flat timing +35.8 and +8.7
  ps in both modes, reserved tracks 0 of 20,046 M6 shapes off a free
  track, SLVT 4.0% of the top's cells and 4.5% of the whole, read crossing
  window -53.3 to 108.7 ps at SS. Hand-off, both modes::

      SS      input hold requirement         329    -0.71    -0.98     1.49  scan_in[5]
      FF      input hold requirement         329    -0.80    -1.12     1.65  scan_in[5]
      FF      clock to output, earliest      464     0.69    -5.40     0.93  scan_out[36]
      handoff_compare: 3172 passed, 0 failed

  The grade's top: setup +75.7 ps at SS and hold +9.8 ps at FF (release
  1.5.1: +48.7 and +9.8 ps), power 174.49 mW, own cells 12.90 mW
  (12.88), hold cells 0.64 mW, IR drop 1.39% and 1.51%, flat timing +29.1
  and +9.8 ps, reserved tracks 0 of 20,160 off a free track, SLVT 9.2% of
  the top's cells and 7.8% of the whole, read crossing window -60.5 to
  112.0 ps at SS. Hand-off, both modes::

      FF      input hold requirement         329    -1.05    -1.32     1.27  scan_in[5]
      FF      clock to output, earliest      464     0.98    -2.62     1.61  ahb_hrdata[24]
      handoff_compare: 3172 passed, 0 failed

  The tiles' sign-off figures are release-13's.
  ``runs/signoff.csv`` was rewritten by ``--record``; the tops' rows of
  cell area, slacks, power and wire length changed. The pictures
  ``runs/pam4_mlsd_routed.png`` and ``runs/pam4_mlsd_1100_routed.png``
  are release-14's, reduced by ``make pictures``' conversion.

abstract-2
  The top's abstract written from the 1.0 GHz top's database before its
  ECO stage, in the working build whose final DEF xt-17 found equal to
  release-13's, against
  release-14's hand-off LEF of each top, by ``scripts/lef_compare.py``::

      lef_compare: 838 pins and the outline of pam4_mlsd compared, 0 differences   (1.0 GHz)
      lef_compare: 838 pins and the outline of pam4_mlsd compared, 0 differences   (grade)

cs-3 and cs-4
  ``make clock-spacing`` and ``make GRADE=1100 clock-spacing`` in
  release-14's checkout (33 and 44 s). At 1.0 GHz 18.6 um of the clock
  nets' wire lies closer to another shape than its rule asks, 2.0 um of it
  where the router did not keep the rule (release 1.5.1, cs-1: 17.9 and
  1.4 um). At the grade 270.8 um, 94.8 um of it where the router did not
  keep the rule (cs-2: 144.6 and 4.2 um), 80.6 um of that on M6, on four
  leaf nets of gated clocks between x = 110 and 160 um and y = 96 and 107
  um, beside nets that the crosstalk repair's hold cells brought (names
  ``net54...`` to ``net56...``)::

      beside another net within 0.5 um of a pin of either net                              163.7       163.7    3653    638
      beside another net, no such reason: the router did not keep the rule                  94.8        94.8      59      6
      all                                                                                  270.8       270.8    3903    665
      10.47  clknet_leaf_9__09171_ (clock_spacing) M6 at 137.152 96.192 to 147.627 96.224, gap 0.032 against 0.096, net55178: router

  The bound of xt-20 reads these layouts with that coupling in them.

CI
--

ci22
  ``.ci/run`` (``make ci``) on a clean clone of ``b4caef2``, the release
  records' first commit, with an empty ``HOME``, alone on the machine:
  passed in 620 s (625 s with the package installs).

Weaknesses
----------

- The bound is still negative at both grades. Padding to a hold margin of
  0 in the stage's reading took 6,006 hold cells in trial xr-1 a, and
  that reading is kinder than the bound's by some 20 ps of hold (-5.8
  against -27.5 ps at 1.0 GHz, -3.4 against -22.8 ps at the grade),
  so a non-negative bound would need more still. At the grade's mean of
  0.09 uW a hold cell, 6,000 more would draw some 0.5 mW, and the grade's
  own cells have 0.16 mW left under their bound.
- The stage reads each tile through its Liberty view, so it cannot see
  the coupling inside a tile. The worst hold ends lie on the paths out of
  the tiles into the burst tracker, and the worst setup end, into
  ``u_tile_7``, met its 20 ps margin in the stage's reading and reads
  -33.9 ps under the bound; how much of that gap lies inside the tile was
  not measured.
- The setup repair sizes only; the inverter chain of the worst 1.0 GHz
  setup path stays, and the grade's setup at SS, which its targets do not
  judge, still reads -129.5 ps on the paths into its tiles.
- Each round routes the changed nets again beside unchanged neighbours,
  so its new wires move the slack that the next one reads; two rounds are
  a fixed choice, not a convergence test.
- The grade's clock nets lost their triple spacing on 94.8 um of wire
  (cs-4): the router laid the repair's new wires at minimum spacing
  beside clock wires whose rule asks for three times that.
- The shift mode is not read by the stage; the bound reads it the same
  as the functional mode at FF.
