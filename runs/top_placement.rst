Top placement
=============

``make place-top`` places ``pam4_mlsd`` with its eight tiles as macros in
two rows around the spine, the five buffer SRAMs at the east end of the
spine and the log SRAM turned R90 at its middle. The die is
569.268 x 171.180 um, the spine 40.352 um high, the channels between tiles
6.208 um.

First run (top-place-1). The tile was an abstract estimated from its
netlist, with no timing view, so 384 endpoints at tile ports were
unconstrained (352 ``det_result`` captures and 32 ``scan_out`` paths).
The top's own paths met (+69.8 ps, ``u_realign.u_hist.hist_bins`` to
``u_threshold.below_q[88]``), and a trial global route gave an overflow of
4, beside the log SRAM's pins.

Second run (top-place-2). With the tile's abstract and timing views from
its placed database, the old placement read -231.0 ps (TNS -809.5 ps) on
eight ``cfg_level`` bits into tiles 4 to 7: those nets had never been
repaired, because the placer had not seen the tile pins, and one had a
2 ns slew. Synthesized and placed again with the views::

    wns max -19.1
    tns max -99.2
    worst slack min 28.0

    kind           endpoints  failing      worst        tns
    spine-to-tile       1800        0      193.2        0.0
    tile-to-spine        384        0      236.6        0.0
    spine              17316        6      -19.1      -99.2
    crossing             362        0      820.1        0.0

=========================  ============  ============
Figure                     top-place-1   top-place-2
=========================  ============  ============
WNS (ps)                   0 (tiles      -19.1
                           untimed)
Unconstrained endpoints    384           0
Top cells, synthesis       24,220        23,665
Top cells, placed          not counted   34,610
SLVT share                 not counted   8.9%
=========================  ============  ============

The six failing endpoints are ``u_output.fec_erase`` bits, from the
threshold register ``u_threshold.thr_t`` through the selection between the
new and the held threshold and 128 comparisons; the threshold's fan-out
tree is most of the path. It lies within the 5% target (-50 ps) and is
left for the clock tree and repair stages.

The top's own logic is 23,665 cells at synthesis against the 16,000
planned, 48% over: the realigner, buffer readout and output registers
alone are about 12,200 cells and 3,600 flops. Placement added about
10,100 buffers, 1,475 of them on the level bits that one register per bit
sends to all eight tiles and 1,275 on the feeder's column registers; the
scan-enable tree takes 922. A level register per column would cut the
first group.

Third run (top-place-3). With the views written from the routed and
extracted tile (``TILE_VIEW_STAGE = 6_final``), synthesis and placement
were run again. The top's own paths now meet at placement::

    wns max 0.0
    tns max 0.0
    worst slack min 21.1

    kind           endpoints  failing      worst        tns
    spine-to-tile       1800        0      114.8        0.0
    tile-to-spine        384        0      242.4        0.0
    spine              17316        0        1.9        0.0
    crossing             362        0      819.0        0.0

The threshold-to-erasure path is still the worst in the spine, with
1.9 ps to spare.
