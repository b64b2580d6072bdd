Own checks on the routed levels
===============================

The checks that the sign-off command does not make, run on the tile's and
the top's final layouts (the top after its ECO stage) and on the
netlists and SPEF that the sign-off runs wrote.

Flat timing (``make flat-timing``, with the tile's netlist and SPEF from
its signed-off run): both netlists linked, each tile's SPEF read under its
instance, one session per mode and corner. Against the top's own view,
which sees the tile through its Liberty::

    mode   corner view      setup WNS   hold WNS   in setup    in hold  out setup   out hold  verdict
    func   FF     flat          313.2        7.4      340.7       28.6      355.8       26.5  PASS
    func   FF     liberty       309.8        8.9      346.4       39.9      358.3       28.8  PASS
    func   SS     flat           11.7       14.7      142.3       63.8      169.8       65.6  PASS
    func   SS     liberty        11.7       14.7      160.6       78.5      176.0       70.4  PASS
    shift  FF     flat          875.5        7.4     5516.5       28.6     5755.8       26.5  PASS
    shift  SS     flat          760.8       14.7     5214.2       63.8     5569.8       65.6  PASS

TNS is 0 in every session and every loaded net is annotated. The Liberty
view is optimistic at the tile inputs, by 14.8 ps on average for setup and
12.2 ps for hold at SS (at most 18.8 and 16.9), and by about 8 ps at FF, so
the top keeps at least 20 ps of hold margin at tile pins. A 900 ps period
and a tile SPEF with 20 nets taken out were each seen to fail the script.

Targets (``make targets``)::

    ok   tile utilization 58.5% (29003 cells without taps and fill, 4594.2 um2 over a core of 126.414 x 62.100 um), target 54%, 51% to 64% allowed
    ok   channels between tiles: 6 in 2 rows, 6.208 to 6.208 um, at most 10 um
    ok   SLVT share of the tile: 1.5% (432 of 29003 cells), at most 32%
    ok   SLVT share of the top: 9.6% (4711 of 48977 cells), at most 32%
    ok   SLVT share of the whole (top and 8 tiles): 2.9% (8167 of 281001 cells), at most 32%
    ok   VDD feed points against the plan: 288 of 288 where the plan puts them
    ok   VSS feed points against the plan: 270 of 270 where the plan puts them
    targets: 9 passed, 0 failed

The tile was floorplanned at 54% with every flop at its scan size; the
clock tree and 2,571 hold buffers took it to 58.5%. A feed point moved by
2 um was seen to fail the script.

Scan shift (``make scan-tile scan-top``): a walking one and then a
pseudo-random pattern through every chain of the final netlists, with each
chain's inversion parity taken from the netlist. Tile: 4 chains of 1,246 to
1,247 flops, ``scan_shift: 5 passed, 0 failed``. Top: 32 chains through the
tiles, four dsp chains of 1,967 flops and one AHB chain of 502, all 48,250
scan flops on a chain, ``scan_shift: 38 passed, 0 failed``. A netlist with
one scan input cut, and one with two chains' inputs crossed, were seen to
fail.

Reset with unknown state (``make resetx-tile resetx-top``): every flop and
SRAM starts unknown; ``det_valid``, ``fec_valid``, ``fec_strobe``,
``ahb_hreadyout`` and ``ahb_hresp`` are known from the first clock edge in
reset. ``reset_x: 2 passed`` (tile) and ``8 passed`` (top), 0 failed. A
tile netlist with the reset of ``det_valid``'s flop cut was seen to fail.

Reserved tracks (``check_reserved_tracks.tcl``): the routed tile has 0 of
10,765 M6 shapes on a reserved track; on the routed top, 21,052 M6 shapes
lie over the eight tiles and 0 are off a free track. Each mode was seen to
fail on a DEF with one wire moved.

Power groups (``make power-groups``, from release 1.1 on): the top's
sign-off power split into the tiles (each at the figure of the tile's own
run), the SRAMs by their Liberty, the SRAMs as planned and the top's own
cells by purpose. The script fails where a file or figure is missing, a
line cannot be read, a tile carries power in the top's own analysis, or
the groups do not add up to the sign-off's macro and total power within
0.01 mW. ``make power-groups-bad-inputs`` gives one clock buffer a hundred
times its power, and was seen to fail on the figures of release-1::

    power_groups: FAIL: total 158.182 mW is not macros 144.599 + own cells 14.097 mW

The checks above ran again in the release runs; ``release.rst`` and
``release_1_1.rst`` give their results.
