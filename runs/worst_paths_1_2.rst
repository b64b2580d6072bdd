Worst paths of release 1.2 (release-4)
======================================

The worst setup path at SS and the worst hold path at FF of the tile's,
the 1.1 top's and the ECO top's sign-off runs and of flat timing, in
release-4, the release run of release 1.2. The same paths of release-3,
before the ECO, are in ``worst_paths_1_1.rst``. We ran the script on
release-4's build from its checkout, writing outside the build::

    make worst-paths WORST_PATHS_LABEL=release-4 WORST_PATHS_ECO_RUN=build/signoff/pam4_mlsd_eco \
      WORST_PATHS_BUILD=OUT

Before and after the ECO
------------------------

=============  ==========  ===============================  ===============================
Source         Check       release-3 (1.1)                  release-4 (1.2)
=============  ==========  ===============================  ===============================
tile           setup, SS   +37.8 ps, ``beta_q[0]`` to       +37.8 ps, the same path
                           ``beta_q[33]``
tile           hold, FF    +8.7 ps, ``beta_q[30]`` to the   +8.7 ps, the same path
                           next group's ``beta_q[30]``
top            setup, SS   +71.4 ps, ``level_two_q[6]`` to  ECO top +41.4 ps,
                           ``thr_t[3]``                     ``level_two_q[12]`` to ``thr_t[3]``
top            hold, FF    +10.6 ps, in the feeder's side   ECO top +10.6 ps,
                           delay (``stage_data[34]`` to     ``held_symbol[194]`` to
                           ``[60]``)                        ``rec_symbol[102]``
flat           setup, SS   +35.8 ps, inside ``u_tile_0``    +33.9 ps, ``level_two_q[12]`` to
                                                            ``thr_t[3]``
flat           hold, FF    +8.7 ps, inside ``u_tile_0``     +8.7 ps, the same path
=============  ==========  ===============================  ===============================

The ECO's own logic is not the worst path anywhere. The threshold unit's
path into ``thr_t[3]`` lost 30 ps of setup slack at the top: the ECO taps
the unit's compare results for the new count, and their nets now drive
the new select as well. It is still the worst path of the top and of flat
timing, 8.9 ps above the +25 ps that flat timing must keep. The top's hold
paths tie at +10.6 ps in both releases (release-3 had the
``held_symbol[194]`` path at the same slack).

Excerpt
-------


.. list-table:: Worst paths of release-4, func mode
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
   * - ECO top sign-off (``pam4_mlsd_eco``)
     - setup, SS
     - ``dsp_clk``
     - +41.4
     - ``u_threshold.level_two_q[12]$_DFF_P_``
     - ``u_threshold.thr_t[3]$_SDFF_PP0_``
   * - ECO top sign-off (``pam4_mlsd_eco``)
     - hold, FF
     - ``dsp_clk``
     - +10.6
     - ``u_realign.held_symbol[194]$_SDFF_PP0_``
     - ``u_realign.rec_symbol[102]$_DFF_P_``
   * - flat timing
     - setup, SS
     - ``dsp_clk``
     - +33.9
     - ``u_threshold.level_two_q[12]$_DFF_P_``
     - ``u_threshold.thr_t[3]$_SDFF_PP0_``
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

ECO top sign-off (``pam4_mlsd_eco``), setup at SS in ``timing/func/SS/setup.rpt`` (``dsp_clk``, +41.4 ps)::

                        0.0517    0.0031    0.3834 ^ u_threshold.level_two_q[12]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
         9    7.1950    0.0295    0.0573    0.4407 v u_threshold.level_two_q[12]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
         2    2.3351    0.0169    0.0282    0.4689 v _24662_/Y (OR2x2_ASAP7_75t_SL)
        ...
                        0.0436    0.0129    1.2555 v u_threshold.thr_t[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                                            1.2969   data required time
                                            0.0414   slack (MET)

ECO top sign-off (``pam4_mlsd_eco``), hold at FF in ``timing/func/FF/hold.rpt`` (``dsp_clk``, +10.6 ps)::

                        0.0208    0.0011    0.2021 ^ u_realign.held_symbol[194]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.0071    0.0181    0.0328    0.2349 v u_realign.held_symbol[194]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                        0.0181    0.0003    0.2352 v u_realign.rec_symbol[102]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                            0.2246   data required time
                                            0.0106   slack (MET)

flat timing, setup at SS in ``flat_func_SS.txt`` (``dsp_clk``, +33.9 ps)::

             51.7    3.1  383.4 ^ u_threshold.level_two_q[12]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
       7.2   29.5   57.3  440.7 v u_threshold.level_two_q[12]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
       2.3   17.0   28.2  468.9 v _24662_/Y (OR2x2_ASAP7_75t_SL)
        ...
             43.6   12.9 1263.1 v u_threshold.thr_t[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                         1297.0   data required time
                           33.9   slack (MET)

flat timing, hold at FF in ``flat_func_FF.txt`` (``dsp_clk``, +8.7 ps)::

             23.4    1.2  194.6 ^ u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       1.6   15.9   31.8  226.4 v u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             16.0    0.2  226.6 v u_tile_0/u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          217.9   data required time
                            8.7   slack (MET)

.. list-table:: Worst paths of release-4, shift mode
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
   * - ECO top sign-off (``pam4_mlsd_eco``)
     - setup, SS
     - ``path delay``
     - +831.1
     - ``u_control.u_read_ahb.read_address[5]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[5]$_DFFE_PP_``
   * - ECO top sign-off (``pam4_mlsd_eco``)
     - hold, FF
     - ``dsp_clk``
     - +10.6
     - ``u_realign.held_symbol[194]$_SDFF_PP0_``
     - ``u_realign.rec_symbol[102]$_DFF_P_``
   * - flat timing
     - setup, SS
     - ``path delay``
     - +830.9
     - ``u_control.u_read_ahb.read_address[7]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[7]$_DFFE_PP_``
   * - flat timing
     - hold, FF
     - ``dsp_clk``
     - +8.7
     - ``u_tile_0/u_trellis.g_group[10].g_beta.beta_q[30]$_DFF_P_``
     - ``u_tile_0/u_trellis.g_group[11].g_beta.beta_q[30]$_DFF_P_``
