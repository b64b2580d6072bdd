Wires side by side at the top (crosstalk-1.1)
=============================================

From release 1.1 on, the router's repair no longer buffers the top's nets
against crosstalk (``tools/top_router.tcl``), because at global route in
release 1.0 that took 10,068 buffers. Only the asynchronous reset nets were
given something in its place: they are routed at twice the spacing by a
non-default rule (``flow/top/global_route.tcl``). No noise or
crosstalk-delay analysis has been run at either level, and the sign-off
command has no such check.

We measured what the routed top now holds instead of the cures: long
signal wires of different nets side by side at minimum spacing on M6 and
M7, where the spine's buses run, and the buses that lost their cures.

Run
---

crosstalk-1.1 read the top's final DEF after the ECO stage of release 1.1
and of release 1.0 (31,269 and 46,298 cells, as release-3 and release-1
have them), each with its own release's macro abstracts, from the
checkout at commit ``92b8e8e``::

    make parallel-runs PARALLEL_DEF=BUILD/top/results/asap7/pam4_mlsd/eco/6_final.def \
      PARALLEL_MACRO_LEFS="BUILD/top/mlsd_tile.lef BUILD/top/fakeregfile_128x64.lef \
      $KIT_DIR/lef/fakeram_256x64.lef"
    make parallel-runs ... PARALLEL_LAYERS="M2 M3 M4 M5 M6 M7"     (release 1.1 only)
    make parallel-runs-bad-inputs ...
    python3 scripts/stage_repeaters.py --stage 1.0 CTS_DEF GRT_DEF --stage 1.1 CTS_DEF GRT_DEF \
      --lefs KIT_LEFS MACRO_LEFS --report grt_repeaters.txt

``BUILD`` stands for each release's build folder, and ``CTS_DEF`` and
``GRT_DEF`` for its ``4_1_cts.def`` and ``5_1_grt.def``. Each run of a
script took 2 to 22 seconds on one core.

The script takes every routed signal wire of the layers from the DEF,
merges each net's wires along each track, and counts two wires of
different nets where their facing edges are at most the layer's minimum
spacing apart. On M6 and M7 that is 0.032 um, that is neighbouring tracks
at the pitch of 0.064 um with wires of default width. A pair's length is
the sum of its runs on one layer. Each net is named by the register, port
or macro pin at the root of its chain of buffers and by its loads, so that
the pieces of one bus can be told apart. The script reads no capacitance
and no timing. A DEF that is not there, and the DEF of release 1.1 with
its M6 and M7 wires moved to M5, were seen to fail it::

    parallel_runs: FAIL: cannot read build/parallel_runs/missing.def: [Errno 2] No such file or directory
    parallel_runs: FAIL: build/parallel_runs/moved.def holds no signal wire on M6

Release 1.1 against release 1.0
-------------------------------

From the report of release 1.1::

    M6: 676 pairs of 20 um or more, 21432.3 um of parallel run
    M7: 36 pairs of 20 um or more, 1207.2 um of parallel run
    parallel_runs: 712 pairs of 20 um or more on M6 and M7, 22639.5 um of parallel run

=====================================================  ==================  ==================
M6 and M7 of the routed top                            release 1.0         release 1.1
=====================================================  ==================  ==================
signal wire, M6 / M7 (um)                              104,752 / 25,807    159,928 / 42,423
length side by side of all pairs, M6 / M7 (um)         44,861 / 1,969      80,995 / 3,380
pairs of 20 um or more, M6 / M7                        45 / 5              676 / 36
their length side by side, M6 / M7 (um)                1,191 / 147         21,432 / 1,207
pairs of 50 um or more                                 0                   60
longest pair (um)                                      48.9                84.0
top M6 wire beside a tile's own M6 tracks (um)         7,373 (779 nets)    8,985 (605 nets)
=====================================================  ==================  ==================

Pairs of release 1.1 by their length side by side:

=====  ======  =======  ========  =========  ==========  ========  ======
Layer  0-5 um  5-20 um  20-50 um  50-100 um  100-200 um  200 um +  All
=====  ======  =======  ========  =========  ==========  ========  ======
M6     11,678  4,388    619       57         0           0         16,742
M7     1,318   142      33        3          0           0         1,496
=====  ======  =======  ========  =========  ==========  ========  ======

In release 1.0 the cures' repeaters cut the buses into pieces, and no two
nets ran side by side for 50 um. Release 1.1 has 1.5 times the M6 wire of
release 1.0, and the bits of one bus often lie on neighbouring tracks for
tens of microns.

Longest pairs of release 1.1 (the length is the sum of the pair's runs,
the place that of its longest run, in um):

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 44

   * - Layer
     - Length
     - Longest run
     - Nets
   * - M6
     - 84.0
     - 46.1 at y 107.280 and 107.344, x 274.6 to 320.7
     - ``u_feeder.g_column[2].column_dfe[0]`` and ``[1]`` to ``u_tile_4``
   * - M6
     - 74.6
     - 74.6 at y 70.480 and 70.544, x 4.9 to 79.6
     - ``eq_dfe[22]`` and ``eq_sample[75]``, ports to the input registers
   * - M6
     - 73.8
     - 73.8 at y 97.040 and 97.104, x 266.6 to 340.4
     - ``u_burst.g_capture[2].result[2]`` and ``[4]``
   * - M6
     - 71.6
     - 40.6 at y 78.416 and 78.480, x 383.1 to 423.7
     - ``u_realign.in_symbol[48]`` and ``[49]``
   * - M6
     - 71.6
     - 71.6 at y 92.752 and 92.816, x 350.2 to 421.7
     - ``u_realign.in_symbol[13]`` and ``[15]``
   * - M6
     - 71.1
     - 71.1 at y 81.232 and 81.296, x 350.9 to 421.9
     - ``u_realign.in_symbol[69]`` and ``[108]``
   * - M6
     - 67.7
     - 54.4 at y 94.928 and 94.992, x 280.8 to 335.2
     - ``u_burst.g_capture[2].result[26]`` and ``[31]``
   * - M6
     - 66.3
     - 66.3 at y 102.352 and 102.416, x 358.6 to 424.9
     - ``u_input.spine_level[6]`` to ``u_tile_6`` and
       ``u_feeder.launch_stream[161]``
   * - M7
     - 65.1
     - 65.1 at x 290.448 and 290.512, y 0.1 to 65.2
     - ``ahb_hreadyout`` and ``scan_in[17]`` to ``u_tile_4``
   * - M7
     - 64.5
     - 64.5 at x 124.112 and 124.176, y 0.7 to 65.2
     - ``scan_in[2]`` and ``scan_out[2]`` of ``u_tile_0``
   * - M7
     - 64.2
     - 64.2 at x 301.264 and 301.328, y 1.0 to 65.2
     - ``ahb_hrdata[2]`` and ``scan_in[20]`` to ``u_tile_5``
   * - M6
     - 62.5
     - 62.5 at y 94.992 and 95.056, x 274.6 to 337.1
     - ``u_burst.g_capture[0].result[3]`` and ``g_capture[2].result[26]``

By bus, most of the 22.6 mm lies between bits of one bus: the realigner's
``in_symbol`` (64 pairs, 2,429 um), the configuration levels to the tiles
(``spine_level``, 56 pairs, 1,663 um), the burst capture's results (28
pairs, 1,167 um) and ``eq_sample`` from its ports (31 pairs, 1,076 um).
Among different buses, the feeder's ``launch_stream`` beside
``spine_level`` (31 pairs, 890 um) and ``eq_dfe`` beside ``eq_sample`` (21
pairs, 826 um) come first. On M7 most pairs are ``eq_*`` and ``cw_*`` on
their way to the input registers and ``spine_level`` to the tiles. The
longest M7 pairs are scan and AHB ports, which run up from the south edge
beside each other for 65 um.

Over the tiles the top's M6 wires take the tracks that the tiles leave
free, one in three, and the tile's own M6 tracks lie on both sides at
minimum spacing. There 605 nets of release 1.1 run 8,985 um, 8,130 um of
it with a tile track on both sides. The largest shares are ``eq_sample``
(2,058 um), the buffer SRAMs' read data (1,451 um), ``column_sample`` to
the tiles (1,011 um) and ``det_result`` (940 um). The tile's wiring is not in the
top's DEF, so these figures say where the top's wires can couple to the
tile's, not that they do.

The same analysis on M2 to M5 of release 1.1 finds long pairs on M4 as
well: 212 pairs of 20 um or more (6,404 um), the longest 113.5 um between
``spine_level[77]`` and ``[78]`` to ``u_tile_4`` at y 101.148, longer than
any on M6. M5 has 39 such pairs and M2 three.

Buses that lost the cures
-------------------------

The cures are not named apart from the repair's other buffers, which
carry the same instance names (``load_slew``, ``max_length``). We took
every such buffer that the repair at global route added, since there the
release 1.0 log counts 9,043 nets flagged for noise against 2,628 long
wires, and grouped them by the bus of their net. Of the 10,068 buffers,
10,067 were found in release 1.0's ``5_1_grt.def``. The release 1.1 repair
at global route, with the cures off, added 21 buffers to 21 nets and found
no long wire.

==================================================  =======  =====  =======  ====
Group (root to loads)                               1.0      1.0    1.1      1.1
                                                    buffers  bits   buffers  bits
==================================================  =======  =====  =======  ====
configuration to the tiles (``spine_*``)            1,144    114    0        0
samples to the tiles (``column_*`` to ``win_*``)    1,036    386    8        8
record into the SRAMs (data, address, enables)      677      310    0        0
tile results (``det_result``, ``det_valid``)        655      230    4        4
scan enable tree                                    574      1      0        0
equalizer and codeword inputs (``eq_*``, ``cw_*``)  456      219    2        2
``fec_*`` outputs                                   422      391    0        0
SRAM read data                                      121      79     0        0
scan chain ports                                    114      58     0        0
AHB ports                                           107      44     0        0
inside the top, register to register or logic       4,761    2,870  7        7
all                                                 10,067   4,560  21       21
==================================================  =======  =====  =======  ====

A bit is a distinct root of the buffered nets, such as one register's
output or one port. The configuration bus took about ten buffers a bit.
The repairs after placement and after the tree also cured some nets in
release 1.0 (141 and 2 nets flagged into or over the macros, 3 and 2 ahead
of set or reset pins). Their buffers are not split from the slew and
length repeaters of those stages here.

The reset nets
--------------

In release 1.0 too, the repair at global route added no buffer to the
reset nets, and even with the cures on, its own estimate left
``ahb_rst_n`` open to a neighbour's swing of 0.65 of the supply (log
excerpts in ``tools/README.rst``). In release 1.1 the five nets of the
reset rule, from each reset port through its buffers to the synchronizers
and their bypass, have 190.7 um of wire on M2 to M7, of which 0.3 um is on
M6 and M7 and 0.1 um lies at minimum spacing to another net (the run on M2
to M7). Whether double spacing keeps their noise low enough was not analysed.

Not checked
-----------

- No noise (glitch) analysis and no crosstalk-delay analysis was run, on
  either level or release. The sign-off command has no such check, and
  this run measures geometry only. It gives no coupling capacitance, no
  glitch height and no change of delay, and it does not know the drivers
  or the timing windows of the nets it pairs.
- The tile's wires beside the top's on the free M6 tracks are not in the
  top's DEF, and the tile was not analysed.
- Runs at more than minimum spacing, and wires that cross on the layers
  above and below, are not counted.
