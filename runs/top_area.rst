Top area and power (top-area-0 to top-area-3)
=============================================

We counted the top's added cells stage by stage and took out each group
at its cause. Every run is ``make route-top THREADS=8`` on the tile of
release 1.0, whose ``6_final.def`` stayed byte for byte the same. The cells
were counted by ``scripts/added_cells.tcl`` on each stage's database, and
the power by the sign-off command's ``power`` check, split by group from
its ``power/instances.tsv``.

=============  ================================================================
Run            What changed
=============  ================================================================
top-area-0     release 1.0 rebuilt, byte for byte the same
top-area-1     wire estimate on M4 and M5, the router's noise cures off, reset
               nets at double spacing, hold buffers let in at global route
top-area-2     as top-area-1, with the dsp_clk inputs timed 15 ps early for
               hold at global route
top-area-3     as top-area-2, with power recovery after global route; changed
               no cell size, stopped and dropped
=============  ================================================================

Repeaters after placement
-------------------------

The placement estimate priced every signal wire at the platform's single
figure of 32.3 ohm/um, which is that of M2 and M3. The spine's long buses
route on M4 to M7. In the global routes of top-area-0, nets over 50 um
took 17.7 ohm/um on average (M6 and M7 carry 60% of their length), nets of
20 to 50 um 25.6, and shorter nets 33.0. At 32.3 the repair after
placement buffered the buses for slew on the estimate alone::

    top-area-0  [INFO RSZ-0037] Found 1739 long wires.
                [INFO RSZ-0038] Inserted 5376 buffers in 1776 nets.
    top-area-1  [INFO RSZ-0038] Inserted 1791 buffers in 993 nets.

Signal wires are now estimated with the values of M4 and M5
(``flow/top/wire_rc.tcl``, read by every stage and by the stage reports).
Setup repair after the tree then buffers some paths that the estimate had
buffered for slew (684 setup buffers against 57), and repair on the global
routes adds 135.

Repeaters at global route
-------------------------

The router's repair also buffers nets against crosstalk, by an aim of its
own: nets into or over the tiles, nets ahead of set and reset pins, and
inputs of blocks. No limit of the constraints asks for this and sign-off
has no noise check. In top-area-0 that was the largest group::

    [INFO RSZ-9972] Found 9043 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 10068 buffers in 8751 nets.

The cures are off from the first repair after placement on (a hook under
``tools/``). The asynchronous reset nets, from each reset port through its
buffers to the synchronizers and their bypass, lose that cure as well, so
they are routed with a non-default rule of twice the spacing
(``flow/top/global_route.tcl``). Most of the scan enable tree also came
from the cures: in top-area-0 it had 317 cells after the tree and 899
after global route, and now 227.

Hold cells at global route
--------------------------

The tree's hook lets the kit's hold buffers (HB1 to HB4) in for its hold
repair, but the global-route stage reads the list of cells kept out again
before its own repair. In top-area-0 the global-route hold repair took
2,301 BUFx2 and 779 BUFx4. That stage now keeps the hold buffers in
(``flow/top/global_route_repair.tcl``), and its hold repair took HB cells
only.

In top-area-1 the routed top then missed hold at FF at the equalizer
inputs::

    top-area-1, final_timing_FF.txt
    u_input.input_dfe[7]$_DFF_P_/D     250.6  245.5   -5.1 (VIOLATED)
    u_input.input_dfe[29]$_DFF_P_/D    249.2  244.2   -5.0 (VIOLATED)

The constraints count the port delays from the register nearest the mean
clock arrival. Between global route and the routed top, the mean of the
top's registers came 8 ps nearer to the input registers (9.9 ps after them
at global route, 2.1 ps at the end, FF), so ports that met the 10 ps
margin in the flow at global route missed by 5 ps. Hold repair at global
route now takes the dsp_clk inputs (``eq_*``, ``cw_*``, ``scan_in[35:0]``)
15 ps earlier than the constraints do, in both modes. This tightens the
flow only; the committed constraints and ``HOLD_SLACK_MARGIN`` are
unchanged.

Hold cells of top-area-2 by where their chain starts and ends:

=====================================  ==========  ==========
Group                                  top-area-0  top-area-2
=====================================  ==========  ==========
register to register D, other gates    3,169       3,167
tile ``det_result`` to capture         657         379
register to logic                      588         43
scan hops (QN to SI)                   390         357
input ports to registers               250         245
log SRAM write data and address        148         351
buffer SRAM write data and address     46          334
other                                  67          28
total                                  5,315       4,904
=====================================  ==========  ==========

The largest group lies between registers under separate clock gates. The
gated trees part far below the root (the tree builder: "dsp_clk reaches a
clock gate 183.5 ps before its last register"), and the 5% derates on both
clock paths below the split cost most of the 18 ps of uncertainty and
margin. In top-area-1 the feeder's side delay (638 cells), its launch
stream (517), the realigner's input (391) and the burst capture (389) were
the largest families. We did not change this group. The SRAM inputs took more hold
cells than before, once their data nets had lost their crosstalk buffers.
Nine of the 5,315 hold cells of top-area-0 sit in the scan enable tree and
count there in the table below.

Added cells
-----------

==============================  ==========  ==========
Purpose                         top-area-0  top-area-2
==============================  ==========  ==========
synthesized                     23,927      23,927
port buffers                    794         795
scan enable tree                899         227
clock tree                      737         670
repeaters, slew, load, length   14,559      1,696
repeaters for setup             76          682
hold cells                      5,306       4,904
cells rebuilt by repair         0           50
final                           46,298      32,951
added                           22,371      9,024
==============================  ==========  ==========

Repeaters of the largest buses, final:

======================================  ==========  ==========
Bus at the root of the chain            top-area-0  top-area-2
======================================  ==========  ==========
tiles' ``det_result``                   932         73
``u_realign.in_symbol``                 668         118
``eq_sample`` ports                     644         21
``u_burst.g_capture.result``            553         87
``u_feeder.g_column.column_sample``     464         21
``u_realign.rot_symbol``                224         under 8
======================================  ==========  ==========

Timing and checks
-----------------

Stage slacks from the stage reports (one corner a session, ps):

=====================  ==========  ==========  ==========
Stage                  top-area-0  top-area-1  top-area-2
=====================  ==========  ==========  ==========
tree, setup SS         +11.3       +18.4       +18.4
tree, hold FF          +10.0       +10.0       +10.0
global route, setup SS +49.5       +80.2       +80.2
global route, hold FF  +5.0        +4.0        +11.8
final, setup SS        +67.8       +82.8       +86.0
final, hold FF         +8.9        -5.1        +6.6
=====================  ==========  ==========  ==========

Global route of top-area-2 ended with one gcell edge over its derated
capacity and free tracks left (three in top-area-0), the detailed router
and the ECO with 0 violations, and the reserved M6 tracks clean (0 of
20,043 shapes over the tiles off a free track).

Sign-off of top-area-2 (``signoff run ... --only
slack,electrical,clocks,power,ir``), all five checks passed:

============================  ===============  ===============
Figure                        release 1.0      top-area-2
============================  ===============  ===============
setup, SS                     +75.7 ps         +106.7 ps
hold, FF, both modes          +8.8 ps          +7.9 ps
static IR drop, VDD and VSS   1.24% and 1.34%  0.99% and 0.94%
============================  ===============  ===============

On top-area-2 the scan shift passed through every chain (``scan_shift: 38
passed, 0 failed``), the reset simulation with unknown state passed
(``reset_x: 8 passed``), and the target script passed (9 of 9; SLVT share
of the top 2.6%, 850 of 32,951 cells; die and channels unchanged). A
second ``make route-top`` from the committed files gave stage reports
identical to top-area-2's.

Flat timing of top-area-2 (``make flat-timing FLAT_SOURCE=flow``, the
layout flow's final netlists and SPEF of both levels) passed in both modes:
setup +27.7 ps at SS, a path inside ``u_tile_0``, and hold +5.9 ps at FF.
The release's +32.6 and +5.0 came from the sign-off runs' netlists and
SPEF, so the two are not read alike.

Power
-----

Power of the top's own cells at TT on the workload, tiles and SRAMs aside:

==============================  ===============  ===============
Group                           top-area-0       top-area-2
==============================  ===============  ===============
logic, flip-flops included      6.47 mW          6.64 mW
clock tree                      2.88 mW          2.83 mW
repeaters and other buffers     3.85 mW          1.89 mW
hold cells                      0.39 mW          0.27 mW
total                           13.58 mW         11.63 mW
==============================  ===============  ===============

The target of 10.9 mW is missed by 0.7 mW. The flip-flops alone draw
5.48 mW, most of it their clock pins, and the clock tree 2.83 mW, of which
the 504 leaf buffers take 1.84 mW. Logic rose by 0.17 mW. Setup repair
after the tree changed 6,686 cells (2,728 up, 1,762 down, 2,196 to another
threshold voltage), against 7,949 (6,787 up) in top-area-0, and the routed
top keeps 106.7 ps of setup slack at SS. We did not split the rise
further.

top-area-3 added power recovery (``repair_timing -recover_power 100``)
after the repairs of global route, since the flow's own recovery stops on
a power report that names no scene. It resized no cell and rebuilt 30
cones, so we stopped the run and dropped the change. The clock tree's
leaf sizes and levels, and sizing down after the tree, were not tried.

Not run
-------

- The full sign-off (DRC, LVS, equivalence, mutants, gate-level
  simulation, crossings and the rest) was not run on these layouts.
- Flat timing ran on the layout flow's netlists and SPEF, not on those of
  the sign-off runs.
- The hand-off views of the top were not written again.
- The top was not rebuilt on the tile with fewer hold cells.
