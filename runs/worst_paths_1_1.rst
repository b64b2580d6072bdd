Worst paths of release 1.1 (release-3)
======================================

The release record gives the worst setup path at SS and the worst hold
path at FF of the tile's sign-off run, the top's sign-off run and flat
timing, before and after the ECO. This record holds them for release-3,
the sign-off run of release 1.1. Release 1.1 has no ECO top, so the rows
of ``pam4_mlsd_eco`` will come with the first sign-off run of release 1.2.

Run
---

We ran the script on release-3's build without writing into it, from the
checkout at commit ``5094a63``::

    make worst-paths BUILD=BUILD WORST_PATHS_BUILD=OUT WORST_PATHS_LABEL=release-3
    make worst-paths-bad-inputs BUILD=BUILD WORST_PATHS_BUILD=OUT

``BUILD`` stands for release-3's build folder and ``OUT`` for a folder
outside it. Each run took under a second on one core.

``scripts/worst_paths.py`` reads ``timing/MODE/SS/setup.rpt`` and
``timing/MODE/FF/hold.rpt`` of each sign-off run and
``flat_MODE_SS.txt`` and ``flat_MODE_FF.txt`` of flat timing. The
sign-off reports list their paths group by group, five to a group, so
the script parses every path block and takes the least slack among the
paths of type ``max`` (setup) or ``min`` (hold), whatever their group. The
sign-off reports are in ns and are converted, and the flat reports are
in ps. Each worst slack is then compared with the figure that its run
recorded (``setup_slack_func_SS_ns`` and the like in the run's
``report.json``, and the summary at the head of each flat report), and a
difference of more than 0.05 ps fails. That comparison also checks the
conversion, because the names in ``report.json`` carry their unit.

The four bad inputs were each seen to fail::

    worst_paths: FAIL: .../bad_inputs/no_slack/mlsd_tile/timing/func/SS/setup.rpt:1: the path from u_trellis.g_group[3].g_beta.beta_q[0]$_DFF_P_ has 0 slack lines, not one
    worst_paths: FAIL: .../bad_inputs/empty/mlsd_tile/timing/func/FF/hold.rpt is empty
    worst_paths: FAIL: the worst setup path of .../bad_inputs/cut/pam4_mlsd/timing/func/SS/setup.rpt has +831.4 ps, but the run records +71.442 ps
    worst_paths: FAIL: cannot read .../bad_inputs/no_flat/flat_func_SS.txt: [Errno 2] No such file or directory: ...

Results
-------

In the functional mode every worst path is in the ``dsp_clk`` group,
and each agrees with the release-3 figure of the README:

=================  ===========  ===========  ==================
Source             Setup at SS  Hold at FF   README, release-3
=================  ===========  ===========  ==================
tile sign-off      +37.8 ps     +8.7 ps      +37.8 ps, +8.7 ps
top sign-off       +71.4 ps     +10.6 ps     +71.4 ps, +10.6 ps
ECO top sign-off   none in 1.1  none in 1.1
flat timing        +35.8 ps     +8.7 ps      +35.8 ps, +8.7 ps
=================  ===========  ===========  ==================

We checked each of these against its report by eye. In the tile's hold
report at FF the path of ``g_group[10]`` to ``g_group[11]`` has a
required time of 0.1120 ns and an arrival of 0.1207 ns, so +8.7 ps. The
top's reports show why the first path of a report is not enough. Its
setup report at SS opens with the ``path delay`` group at +831.4 ps and
the ``ahb_clk`` group at +540.7 ps before ``dsp_clk`` at +71.4 ps, and its
hold report at FF opens with ``ahb_clk`` at +11.2 ps, while ``dsp_clk``
has +10.6 ps. Flat timing at FF likewise has ``ahb_clk`` at +11.2 ps and
``dsp_clk`` at +8.7 ps.

Both worst paths of flat timing lie inside ``u_tile_0``. The hold path is
the same pair of registers as the tile's own worst, at the same +8.7 ps.
The setup path runs from ``g_alpha.alpha_q[0]`` of ``g_group[2]`` to
``alpha_q[27]`` of ``g_group[3]``, 2.0 ps below the tile's own worst
(+37.8 ps, a ``g_beta`` path).

In the shift mode both clocks have a period of 10 ns. The worst setup of
the top and of flat timing is therefore in the ``path delay`` group, the
1 ns ``set_max_delay`` on the AHB read address into the dsp domain
(``read_address[5]`` to ``u_read_dsp.address[5]``, +831.4 ps). The
tile's worst shift setup is ``scan_en`` into a clock gate at +5457.4 ps.
Hold in the shift mode is the same as in the functional mode at every
level.

The excerpt
-----------

As the script wrote it:

Worst paths of release-3 by slack across every path group, setup at SS and hold at FF. The sign-off runs report in ns and flat timing in ps, and every slack here is in ps.

.. list-table:: Worst paths of release-3, func mode
   :header-rows: 1

   * - Source
     - Check
     - Path group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - tile sign-off (``mlsd_tile``)
     - setup, SS
     - ``dsp_clk``
     - +37.8
     - ``u_trellis.g_group[3].g_beta.beta_q[0]$_DFF_P_``
     - ``u_trellis.g_group[4].g_beta.beta_q[33]$_DFF_P_``
   * - tile sign-off (``mlsd_tile``)
     - hold, FF
     - ``dsp_clk``
     - +8.7
     - ``u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_``
     - ``u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_``
   * - top sign-off (``pam4_mlsd``)
     - setup, SS
     - ``dsp_clk``
     - +71.4
     - ``u_threshold.level_two_q[6]$_DFF_P_``
     - ``u_threshold.thr_t[3]$_SDFF_PP0_``
   * - top sign-off (``pam4_mlsd``)
     - hold, FF
     - ``dsp_clk``
     - +10.6
     - ``u_feeder.u_side_delay.g_stage[7].stage_data[34]$_DFF_P_``
     - ``u_feeder.u_side_delay.g_stage[7].stage_data[60]$_DFF_P_``
   * - flat timing
     - setup, SS
     - ``dsp_clk``
     - +35.8
     - ``u_tile_0/u_trellis.g_group[2].g_alpha.alpha_q[0]$_DFF_P_``
     - ``u_tile_0/u_trellis.g_group[3].g_alpha.alpha_q[27]$_DFF_P_``
   * - flat timing
     - hold, FF
     - ``dsp_clk``
     - +8.7
     - ``u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_``
     - ``u_tile_0/u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_``

tile sign-off (``mlsd_tile``), setup at SS in ``timing/func/SS/setup.rpt`` (``dsp_clk``, +37.8 ps)::

                        0.0480    0.0011    0.1790 ^ u_trellis.g_group[3].g_beta.beta_q[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
         5    8.5552    0.0645    0.1031    0.2821 v u_trellis.g_group[3].g_beta.beta_q[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
         1    1.8206    0.0756    0.0480    0.3301 ^ _42863_/CON (FAx1_ASAP7_75t_L)
        ...
                        0.0158    0.0001    1.0769 v u_trellis.g_group[4].g_beta.beta_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.1147   data required time
                                            0.0378   slack (MET)

tile sign-off (``mlsd_tile``), hold at FF in ``timing/func/FF/hold.rpt`` (``dsp_clk``, +8.7 ps)::

                        0.0234    0.0012    0.0887 ^ u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.6005    0.0159    0.0318    0.1205 v u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0159    0.0002    0.1207 v u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.1120   data required time
                                            0.0087   slack (MET)

top sign-off (``pam4_mlsd``), setup at SS in ``timing/func/SS/setup.rpt`` (``dsp_clk``, +71.4 ps)::

                        0.0500    0.0020    0.3817 ^ u_threshold.level_two_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         4    2.2856    0.0339    0.0603    0.4419 v u_threshold.level_two_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         2    2.1431    0.0165    0.0281    0.4700 v _31640_/Y (OR2x2_ASAP7_75t_SL)
        ...
                        0.0465    0.0131    1.2251 v u_threshold.thr_t[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                                            1.2965   data required time
                                            0.0714   slack (MET)

top sign-off (``pam4_mlsd``), hold at FF in ``timing/func/FF/hold.rpt`` (``dsp_clk``, +10.6 ps)::

                        0.0174    0.0016    0.1963 ^ u_feeder.u_side_delay.g_stage[7].stage_data[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.7583    0.0168    0.0315    0.2278 v u_feeder.u_side_delay.g_stage[7].stage_data[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0168    0.0003    0.2281 v u_feeder.u_side_delay.g_stage[7].stage_data[60]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2175   data required time
                                            0.0106   slack (MET)

flat timing, setup at SS in ``flat_func_SS.txt`` (``dsp_clk``, +35.8 ps)::

             52.9    1.8  356.2 ^ u_tile_0/u_trellis.g_group[2].g_alpha.alpha_q[0]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
       9.7   71.0  107.1  463.2 v u_tile_0/u_trellis.g_group[2].g_alpha.alpha_q[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       1.8   76.5   48.9  512.2 ^ u_tile_0/_32319_/CON (FAx1_ASAP7_75t_L)
        ...
             12.3    0.0 1261.0 ^ u_tile_0/u_trellis.g_group[3].g_alpha.alpha_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                         1296.8   data required time
                           35.8   slack (MET)

flat timing, hold at FF in ``flat_func_FF.txt`` (``dsp_clk``, +8.7 ps)::

             23.4    1.2  194.7 ^ u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.6   15.9   31.8  226.5 v u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             16.0    0.2  226.7 v u_tile_0/u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          217.9   data required time
                            8.7   slack (MET)

.. list-table:: Worst paths of release-3, shift mode
   :header-rows: 1

   * - Source
     - Check
     - Path group
     - Slack (ps)
     - Startpoint
     - Endpoint
   * - tile sign-off (``mlsd_tile``)
     - setup, SS
     - ``dsp_clk``
     - +5457.4
     - ``scan_en``
     - ``u_trellis.g_group[9].u_gate.u_icg_17``
   * - tile sign-off (``mlsd_tile``)
     - hold, FF
     - ``dsp_clk``
     - +8.7
     - ``u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_``
     - ``u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_``
   * - top sign-off (``pam4_mlsd``)
     - setup, SS
     - ``path delay``
     - +831.4
     - ``u_control.u_read_ahb.read_address[5]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[5]$_DFFE_PP_``
   * - top sign-off (``pam4_mlsd``)
     - hold, FF
     - ``dsp_clk``
     - +10.6
     - ``u_feeder.u_side_delay.g_stage[7].stage_data[34]$_DFF_P_``
     - ``u_feeder.u_side_delay.g_stage[7].stage_data[60]$_DFF_P_``
   * - flat timing
     - setup, SS
     - ``path delay``
     - +831.4
     - ``u_control.u_read_ahb.read_address[5]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[5]$_DFFE_PP_``
   * - flat timing
     - hold, FF
     - ``dsp_clk``
     - +8.7
     - ``u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_``
     - ``u_tile_0/u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_``

Not checked
-----------

- The ECO top has no sign-off run yet. Its rows need
  ``WORST_PATHS_ECO_RUN`` set to its run folder (``signoff/pam4_mlsd_eco``).
- Two worst paths tie at the 0.1 ps that the reports print. The tile's
  setup at SS has ``beta_q[33]`` and ``beta_q[30]`` of ``g_group[4]`` at
  0.0378 ns, and the top's hold at FF has the path above and
  ``u_realign.held_symbol[194]`` to ``rec_symbol[102]`` at 0.0106 ns. The
  excerpt shows the first one listed, and the recorded figures (37.786
  and 10.551 ps) do not tell which of the two they come from.
- The sign-off reports list five paths a group, so they show the worst
  path of each group and nothing on how many paths lie close to it.
- Flat timing in the functional mode also reports an ``asynchronous``
  group, the recovery check of the dsp reset synchronizer under the
  reset ports' 1 ns ``set_max_delay`` (+965.3 ps at SS). The sign-off
  reports have no such group. It is taken with the setup paths and is
  never the worst.
- TT was not read.
