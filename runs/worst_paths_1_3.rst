Worst paths of release 1.3 (release-5)
======================================

The worst setup path at SS and the worst hold path at FF of the tile's and
the metal-only top's sign-off runs and of flat timing, on the normal
extraction, in release-5, the release run of release 1.3. The same paths
of release-4 (release 1.2) are in ``worst_paths_1_2.rst``, and the worst
paths under the crosstalk bound of both releases in ``release_1_3.rst``.
The part after the table was written by ``scripts/worst_paths.py``, run on
release-5's build from its checkout::

    make worst-paths WORST_PATHS_LABEL=release-5 WORST_PATHS_TOP_RUN=build/signoff/pam4_mlsd_metal

Before and after the metal-only ECO
-----------------------------------

=============  ==========  ==================================  ==================================
Source         Check       release-4 (1.2)                     release-5 (1.3)
=============  ==========  ==================================  ==================================
tile           setup, SS   +37.8 ps, ``beta_q[0]`` to          +37.8 ps, the same path
                           ``beta_q[33]``
tile           hold, FF    +8.7 ps, ``beta_q[30]`` to the      +8.7 ps, the same path
                           next group's ``beta_q[30]``
top            setup, SS   ECO top +41.4 ps,                   metal-only top +32.9 ps,
                           ``level_two_q[12]`` to              ``level_two_q[6]`` to
                           ``thr_t[3]``                        ``thr_t[3]``
top            hold, FF    ECO top +10.6 ps,                   metal-only top +8.5 ps,
                           ``held_symbol[194]`` to             ``u_burst.mk_tag`` to
                           ``rec_symbol[102]``                 ``thr_t[4]``'s scan input
flat           setup, SS   +33.9 ps, ``level_two_q[12]`` to    +27.5 ps, ``level_two_q[18]`` to
                           ``thr_t[3]``                        ``thr_t[3]``
flat           hold, FF    +8.7 ps, inside ``u_tile_0``        +8.5 ps, ``u_burst.mk_tag`` to
                                                               ``thr_t[4]``
=============  ==========  ==================================  ==================================

The tile is unchanged. The threshold unit's compare path into
``thr_t[3]`` stays the worst setup path of the top and of flat timing and
lost 6.4 ps of flat setup to the rerouted neighbours; it keeps 2.5 ps over
the +25 ps that flat timing must keep. The worst hold path of the top and
of flat timing is now a scan path at the top, +8.5 ps against the +5 ps
that flat timing must keep.

Written by make worst-paths
---------------------------

Worst paths of release-5 by slack across every path group, setup at SS and hold at FF. The sign-off runs report in ns and flat timing in ps, and every slack here is in ps.

.. list-table:: Worst paths of release-5, func mode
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
   * - top sign-off (``pam4_mlsd_metal``)
     - setup, SS
     - ``dsp_clk``
     - +32.9
     - ``u_threshold.level_two_q[6]$_DFF_P_``
     - ``u_threshold.thr_t[3]$_SDFF_PP0_``
   * - top sign-off (``pam4_mlsd_metal``)
     - hold, FF
     - ``dsp_clk``
     - +8.5
     - ``u_burst.mk_tag$_DFF_P_``
     - ``u_threshold.thr_t[4]$_SDFF_PP0_``
   * - flat timing
     - setup, SS
     - ``dsp_clk``
     - +27.5
     - ``u_threshold.level_two_q[18]$_DFF_P_``
     - ``u_threshold.thr_t[3]$_SDFF_PP0_``
   * - flat timing
     - hold, FF
     - ``dsp_clk``
     - +8.5
     - ``u_burst.mk_tag$_DFF_P_``
     - ``u_threshold.thr_t[4]$_SDFF_PP0_``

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

top sign-off (``pam4_mlsd_metal``), setup at SS in ``timing/func/SS/setup.rpt`` (``dsp_clk``, +32.9 ps)::

                        0.0502    0.0020    0.3840 ^ u_threshold.level_two_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
         4    2.3372    0.0343    0.0606    0.4446 v u_threshold.level_two_q[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
         2    2.3510    0.0172    0.0286    0.4733 v _31640_/Y (OR2x2_ASAP7_75t_SL)
        ...
                        0.0452    0.0134    1.2657 v u_threshold.thr_t[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                                            1.2986   data required time
                                            0.0329   slack (MET)

top sign-off (``pam4_mlsd_metal``), hold at FF in ``timing/func/FF/hold.rpt`` (``dsp_clk``, +8.5 ps)::

                        0.0233    0.0037    0.1945 ^ u_burst.mk_tag$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    3.0597    0.0231    0.0362    0.2307 v u_burst.mk_tag$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                        0.0233    0.0008    0.2315 v u_threshold.thr_t[4]$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)
                                            0.2230   data required time
                                            0.0085   slack (MET)

flat timing, setup at SS in ``flat_func_SS.txt`` (``dsp_clk``, +27.5 ps)::

             51.2    2.3  384.4 ^ u_threshold.level_two_q[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
       1.0   23.5   52.5  436.8 v u_threshold.level_two_q[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       2.5   17.1   27.4  464.2 v _31658_/Y (OR2x2_ASAP7_75t_SL)
        ...
             46.8   13.5 1264.4 ^ u_threshold.thr_t[3]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_SL)
                         1291.9   data required time
                           27.5   slack (MET)

flat timing, hold at FF in ``flat_func_FF.txt`` (``dsp_clk``, +8.5 ps)::

             23.3    3.7  194.6 ^ u_burst.mk_tag$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       3.1   23.3   36.2  230.8 v u_burst.mk_tag$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
             23.4    0.8  231.6 v u_threshold.thr_t[4]$_SDFF_PP0_/SI (SDFHx2_ASAP7_75t_L)
                          223.1   data required time
                            8.5   slack (MET)

.. list-table:: Worst paths of release-5, shift mode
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
   * - top sign-off (``pam4_mlsd_metal``)
     - setup, SS
     - ``path delay``
     - +830.8
     - ``u_control.u_read_ahb.read_address[5]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[5]$_DFFE_PP_``
   * - top sign-off (``pam4_mlsd_metal``)
     - hold, FF
     - ``dsp_clk``
     - +8.5
     - ``u_burst.mk_tag$_DFF_P_``
     - ``u_threshold.thr_t[4]$_SDFF_PP0_``
   * - flat timing
     - setup, SS
     - ``path delay``
     - +830.2
     - ``u_control.u_read_ahb.read_address[7]$_DFFE_PP_``
     - ``u_control.u_read_dsp.address[7]$_DFFE_PP_``
   * - flat timing
     - hold, FF
     - ``dsp_clk``
     - +8.5
     - ``u_burst.mk_tag$_DFF_P_``
     - ``u_threshold.thr_t[4]$_SDFF_PP0_``
