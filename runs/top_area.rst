Top area and power (top-area-0 to top-area-8)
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

========================  ==========  ==========  ==========
Stage                     top-area-0  top-area-1  top-area-2
========================  ==========  ==========  ==========
tree, setup SS            +11.3       +18.4       +18.4
tree, hold FF             +10.0       +10.0       +10.0
global route, setup SS    +49.5       +80.2       +80.2
global route, hold FF     +5.0        +4.0        +11.8
final, setup SS           +67.8       +82.8       +86.0
final, hold FF            +8.9        -5.1        +6.6
========================  ==========  ==========  ==========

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

Merged tile with gate copies (top-area-4 to top-area-10)
--------------------------------------------------------

From top-area-4 on, the top is built on the merged tile, whose clock gates are copied at the
leaves. Every run is ``make route-top THREADS=8`` after ``make route-tile views-tile
THREADS=8``, with the tile's ``6_final.def`` the same in all of them. Hold cells were
counted by ``scripts/hold_cells.tcl`` at FF in the functional mode, on the global-route
database with its guides, and split into the cells of the tree stage and those added at
global route. Power comes from the sign-off ``power`` check, split by instance name and cell
from its ``power/instances.tsv``.

=============  ================================================================
Run            What changed
=============  ================================================================
top-area-4     merged main rebuilt as it is
top-area-5     estimates after the tree follow the extraction rules
top-area-6     as top-area-5, with setup repair on failing paths alone, no hold
               slack kept in hand, and the inputs at their constrained timing;
               setup failed, dropped
top-area-7     as top-area-5, with no hold slack kept in hand and setup slack
               given to power; sign-off hold +2.1 ps, dropped
top-area-8     as top-area-5, with the clock tree of LVT buffers (committed)
top-area-9     as top-area-8, with the top's clock gates copied at the leaves
               as in the tile, up to 32 registers a copy; clock slew too high
top-area-10    as top-area-9, with each copy's registers at most 30 um across
               (width and height added); power too high, dropped
=============  ================================================================

Hold cells at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

In top-area-4 the hold repair at global route met the margin at its worst end after 1,100
cells and went on to 3,048::

    [INFO RSZ-0046] Found 221 endpoints with hold violations.
            8 |       6 |    1100 |  ...  |  10.599 |   0.000 | u_control.u_cfg_regs.commit_copy\[105\]$_DFF_P_/SI
        final |      21 |    3048 |  ...  |  10.599 |   0.000 | u_control.u_cfg_regs.commit_copy\[105\]$_DFF_P_/SI

We timed the tree stage's database of top-area-4 at FF on the placement estimate and on a
global route of its own, and took the 189 ends that fall under the margin on the routes.
Their data paths hardly moved. The clock at the capturing register moved against the
launching one:

==========================================  =========  =============  =========
Capture less launch clock (ps)              tree est.  global routes  extracted
==========================================  =========  =============  =========
between registers (116 ends)                3.5        8.7            2.8
scan hops (16 ends)                         0.8        5.3            1.3
from a tile (33 ends)                       117.4      124.9          117.3
==========================================  =========  =============  =========

So the global routes' estimate of the clock tree adds skew that neither the tree stage nor
the extracted top has. With the platform's layer values it put the registers' clock arrivals
24.0 ps after the extracted ones at FF, with a spread of 7.4 ps between registers. With the
platform's extraction rules the same routes came within 1.4 ps, with a spread of 0.8 ps, and
the placement estimate of the tree stage within 0.9 ps (1.3 ps). The estimates after the tree
now follow the rules (a hook under ``tools/``, sourced by ``flow/top/clock_tree.tcl`` and
``flow/top/global_route_repair.tcl``). In top-area-5 the repair at global route found 164 ends
under the margin instead of 221, and met the margin at its worst end after 843 cells.

The rest of the cells at global route go to ends that already meet the margin, which the
router keeps slack in hand for. In top-area-5 that was 1,962 of 2,805. With the router told to
keep none (top-area-7), global route added 210 cells, but sign-off hold at FF fell to
+2.1 ps at ``u_feeder.g_column[2].column_sample[38]/D``. That end had 13.6 ps on the
global routes and 5.0 ps in the flow's extraction. Its launching register hangs on a leaf of
41 registers behind ``u_feeder.u_launch_gate``, whose clock the global routes put 5.3 ps late,
rules or not. So the padding covers what the global routes still miss on some leaf nets, and
it stays. We did not find a cheaper cover for it.

The input ports keep their hold repair 15 ps early at global route. In top-area-6, without it,
the long nets from the input buffers to the input registers came out 5 to 13 ps shorter in the
routed top than on the global routes, and ``eq_sample[0]`` met hold by 5.3 ps after 15.2 ps.

Hold cells by the worst path through each, tree stage and global route:

=====================================  ==========  ==========  ==========  ==========
Group                                  4, tree     4, routes   8, tree     8, routes
=====================================  ==========  ==========  ==========  ==========
register to register, other gate       1,265       2,013       1,188       2,126
register to register, same gate        0           11          0           0
from a tile                            101         467         0           63
into an SRAM                           351         18          489         67
scan hops                              145         187         164         165
input ports                            153         352         188         224
free tree                              1           0           1           1
total                                  2,016       3,048       2,030       2,646
=====================================  ==========  ==========  ==========  ==========

Two groups moved with the clock arrivals at the macros (final layouts, FF, mean):

=====================  ==========  ==========  ==========
Clock arrival (ps)     top-area-4  top-area-5  top-area-8
=====================  ==========  ==========  ==========
dsp_clk registers      245.6       244.0       241.1
tile clock pins        130.4       128.9       142.6
SRAM clock pins        243.9       261.0       252.3
=====================  ==========  ==========  ==========

With the LVT tree the tiles' clock pins come 12 ps later and the top's registers 4 ps
earlier, and the cells on paths from the tiles fell from 568 to 63. The SRAMs came 11 to 17 ps after the
registers once the SRAM buffers were chosen on the estimates by rules, and the cells into the
SRAMs rose from 369 to 556. We did not trace why the choice moved.

The scan hops at the top are the hops between clock nets that the restitch leaves (456 of
3,637 in top-area-4, 472 of 3,704 in top-area-8). Each of them crosses from one leaf net to another, mostly behind two gates, and
misses like the register pairs of the first row.

Gate copies at the leaves
~~~~~~~~~~~~~~~~~~~~~~~~~

The first row has the tile's cause, so we copied the top's 63 clock gates at the leaves as
the tile does (top-area-9 and top-area-10, a script of the top's own, not committed). The
registers of one gate lie up to 250 um apart along the spine, and clusters of 32 by count
alone (323 copies) gave 184.8 ps of clock slew at a register at SS. With each cluster at most
30 um across, 609 copies met the slew aim (65.5 ps at SS, by the tree builder):

=====================================  ==========  ===========
Figure                                 top-area-8  top-area-10
=====================================  ==========  ===========
hold cells, tree stage                 2,030       1,176
hold cells, global route               2,646       1,198
register to register, other gate       3,314       901
clock gates and copies                 63          672
clock buffers                          650         298
repeaters for setup                    856         1,106
own cells, clock tree and gates        2.81 mW     4.31 mW
own cells, total                       11.53 mW    13.00 mW
sign-off setup, SS                     +84.6 ps    +71.5 ps
sign-off hold, FF                      +9.1 ps     +9.4 ps
=====================================  ==========  ===========

All five sign-off checks passed on top-area-10 too (clock slew at TT 41.6 ps).

The copies halve the hold cells but cost 1.47 mW, since each copy's latch and clock pin
switch every cycle where the tree below a gate switched only while it was enabled. We dropped
them.

Power
~~~~~

Power of the top's own cells at TT on the workload, tiles and SRAMs aside, from
``power/instances.tsv`` of each sign-off run (mW):

=====================  ==========  ==========  ==========
Group                  top-area-4  top-area-7  top-area-8
=====================  ==========  ==========  ==========
flip-flops             5.51        5.51        5.50
clock tree             2.89        2.88        2.75
other logic            1.13        1.13        1.13
repeaters              1.08        0.95        0.94
port buffers           0.66        0.64        0.63
setup buffers          0.21        0.27        0.28
hold cells             0.29        0.17        0.26
clock gates            0.06        0.06        0.06
total                  11.82       11.60       11.53
=====================  ==========  ==========  ==========

We tried three changes against the target of 10.9 mW.

- Setup repair on failing paths alone (top-area-6, an option of the router). The tree
  stage's repair resizes some 7,000 cells for 17 to 21 failing ends. With the option it took
  back its steps and left the long path into ``u_threshold.thr_t[1]`` at -283.9 ps, and the
  routed top missed setup (-180.6 ps at SS). Power was not run.
- Setup slack given to power (top-area-7, a setting of the router). Other logic stayed at
  1.13 mW. The fall to 11.60 mW came from the hold cells and from the repeaters
  (1,595 against 1,679), since the repair on the global routes took 10 buffers instead of
  153 once the estimates followed the rules.
- A clock tree of LVT buffers (top-area-8). The tree had 439 SLVT buffers of 632, and at TT
  an SLVT buffer draws 15 to 35% more internal energy a transition than its LVT twin. The
  tree's internal power fell from 1.01 to 0.91 mW, and the register clock slew at TT from
  45.0 to 38.9 ps.

The best figure is 11.53 mW (top-area-8), 0.63 mW over the target. Flip-flops and clock tree
take 8.24 mW of it. The flip-flops draw 4.73 mW of internal power, nearly all at their clock
pins, which the RTL's gates and the workload set. An SDFHx1 of the kit's LVT draws about the
same energy a clock edge at any slew under 40 ps, so a faster tree does not help. The RVT
flip-flop draws 7% less, but the kit's threshold voltages are LVT and SLVT. In the clock tree
the switched capacitance is 4.1 pF of register clock pins against 2.3 pF of leaf wire and
1.8 pF of trunks (top-area-4, extracted), and leaf wire comes to about 1.5 um a register.
The setup repair after the tree, which resizes some 7,000 cells, changes little of the power
(top-area-7).

Added cells
~~~~~~~~~~~

==============================  ==========  ==========
Purpose                         top-area-4  top-area-8
==============================  ==========  ==========
synthesized                     24,209      24,254
port buffers                    795         795
scan enable tree                214         243
clock tree                      632         650
repeaters, slew, load, length   1,679       1,588
repeaters for setup             662         856
hold cells                      5,064       4,676
added                           9,046       8,808
==============================  ==========  ==========

The synthesized count of top-area-8 holds 45 cells of cones that repair rebuilt.

Timing and checks
~~~~~~~~~~~~~~~~~

Stage reports (ps). They still time with the platform's layer values, so the tree and
global-route figures of top-area-5 on are not those that the repairs saw.

=====================  ==========  ==========  ==========  ==========  ==========
Stage                  top-area-4  top-area-5  top-area-6  top-area-7  top-area-8
=====================  ==========  ==========  ==========  ==========  ==========
final, setup SS        +74.4       +33.0       -180.6      +35.8       +70.8
final, hold FF         +11.2       +9.9        +5.3        +5.0        +10.0
=====================  ==========  ==========  ==========  ==========  ==========

Sign-off (``signoff run ... --only slack,electrical,clocks,power,ir``), all five checks
passed in each run:

============================  ===============  ===============  ===============
Figure                        top-area-4       top-area-7       top-area-8
============================  ===============  ===============  ===============
setup, SS                     +82.8 ps         +45.4 ps         +84.6 ps
hold, FF, both modes          +10.1 ps         +2.1 ps          +9.1 ps
clock slew at TT              45.0 ps          42.7 ps          38.9 ps
static IR drop, VDD and VSS   0.99% and 0.94%  0.99%            0.99% and 0.94%
own cells                     11.82 mW         11.60 mW         11.53 mW
============================  ===============  ===============  ===============

The committed flow, run again after a comment changed, gave the tree-stage database of
top-area-8 byte for byte and the same cell counts and final slacks. On top-area-8 the global
route ended with one gcell edge over its derated capacity and free tracks left, the detailed
router and the ECO with 0 violations, and the reserved M6 tracks clean (0 of 20,259 shapes
over the tiles off a free track). ``make scan-top`` passed
(``scan_shift: 38 passed, 0 failed``), with 472 hops between clock nets after the restitch.
``make targets`` passed 9 of 9 (SLVT share of the top 3.0%, 999 of 33,062 cells). Flat timing
on the flow's netlists and SPEF (``make flat-timing FLAT_SOURCE=flow``) passed in both modes:
setup +26.3 ps at SS and hold +8.5 ps at FF.

``make power-groups`` fails on these runs: the sign-off's macro power holds the SRAMs alone
(41.96 mW, SRAMs by Liberty and as planned), so it is not the tiles' power from their own run
plus the SRAMs. The table above reads ``power/instances.tsv`` directly.

Not run
~~~~~~~

- Sign-off of top-area-5 and top-area-6, and power of top-area-6.
- The full sign-off, flat timing on the sign-off runs' netlists and SPEF, the reset
  simulation, and the hand-off views of the top.
- A slower clock tree within the 60 ps limit, and larger sink clusters.
