Tile hold cells at the clock tree (tile-hold-1 to tile-hold-7)
===============================================================

Release 1.0 gives the tile 1,314 hold cells. We rebuilt it from synthesis on the release flow
at eight threads (the same layout byte for byte) and counted its hold cells with
``scripts/hold_cells.tcl``, which takes the worst hold path at FF through each cell. The tries
below change the tile's clock tree only. Constraints, ``HOLD_SLACK_MARGIN``, the floorplan and
the RTL are as in release 1.0.

Cause
-----

The 18 clock gates sit two buffers below the root, and each drives a subtree of three or four
levels for 100 to 450 registers. At FF the tree takes about 120 ps, and two registers under
different gates share only the first 25 to 50 ps of it. Samples, path metrics and the level
banks pass straight from one gate's registers to the next gate's (clock to QN, then D), so the
5% derates on the unshared 70 to 100 ps of both clock paths meet the 8 ps uncertainty, the
10 ps margin and the hold time on paths that carry only a flip-flop's delay.

We timed the tree stage at FF with its hold cells taken out and counted the endpoints under the
10 ps margin:

=======================================  ===========  ===========
Clock timing at FF, tree stage           release 1.0  tile-hold-6
=======================================  ===========  ===========
as built, from registers                 768          213
without the 5% derates                   20           31
ideal clocks                             1            0
=======================================  ===========  ===========

So the derates on the unshared clock paths, not the skew of the tree, set most of the hold
cells. The cause recorded in the closure record (section "Tile hold cells") is right: the
gated trees part near the root and the derates on both clock paths take the margin. It is
wrong in leaving the group as the data flow's. The data flow only supplies the short paths;
where the tree parts decides whether they need a cell.

Fix
---

``flow/tile/clock_prepare.tcl`` copies each clock gate before the tree is built, once for
every cluster of at most 32 of its registers (the SDC's fanout limit), and places each copy at
the centre of its cluster. The clusters are halves of the gate's registers, then moved to the
nearest centre until no register moves, and halved again where one has grown over 32. The
copies are the kit's ICGx5 and take the gate's enable and test enable. The tree is then built
on the clock port's net alone (``-clk_nets dsp_clk``), so each copy drives its registers
without a buffer below it, and neighbouring registers under adjacent gates share the tree down
to its last one or two levels. The top level is unchanged.

Runs
----

All runs are the tile from synthesis at eight threads. Hold cells are counted at the tree stage
and at global route, where the flow repairs hold.

============  =================================================  =====================  ==============
Run           Clock gates                                        Hold cells             Power (mW)
============  =================================================  =====================  ==============
release 1.0   18 gates, tree below each                          881 + 433 = 1,314      12.832
tile-hold-1   copies of up to 24 by halving, tree below each     712 at the tree stage  not run
tile-hold-2   as tile-hold-1, tree on the port's net alone       447 at the tree stage  not run
tile-hold-3   as tile-hold-2, clusters at most 12 um across      455 at the tree stage  not run
tile-hold-4   up to 24, nearest centre, tree on the port's net   410 + 304 = 714        12.957
tile-hold-5   up to 32, filled greedily by distance              440 + 399 = 839        not run
tile-hold-6   up to 32, nearest centre, halved where over 32     306 + 304 = 610        12.942
tile-hold-7   up to 32, nearest centre, overflow to neighbours   371 + 333 = 704        12.960
tile-hold-8   as tile-hold-6, sized copies, x10 tree buffers     441 + 385 = 826        12.842
tile-hold-9   as tile-hold-6, sized copies, skew bound 30 ps     301 + 259 = 560        12.902
tile-hold-10  as tile-hold-9, leaf buffers sized                 352 + 279 = 631        12.770
============  =================================================  =====================  ==============

- tile-hold-1 added a buffer below every copy, so the tree kept its depth (213.5 to 228.1 ps).
- tile-hold-2 drove clusters with outlying registers, with 101 ps of slew at a register.
- tile-hold-3 split those into 506 copies, down to single registers.
- tile-hold-5 left the last registers to far clusters, with 141 ps of slew at a register.
- tile-hold-6 was the committed flow until the power tries below (section "Tile power").

Hold cells by group
-------------------

Counted on the final layouts by ``scripts/hold_cells.tcl`` (FF, functional mode, extracted
parasitics). The closure record counted by the ends of each chain of cells, so its groups
differ a little.

==========================================  ===========  ===========
Group                                       release 1.0  tile-hold-6
==========================================  ===========  ===========
scan hops (QN to SI)                        154          101
behind input ports                          215          189
register to register, two gates             944          318
register to register, copies of one gate    0            0
no hold path                                1            2
total                                       1,314        610
==========================================  ===========  ===========

The largest pairs left are groups 10 to 11 (90 cells, 206 before), 9 to 10 (49) and 1 to 2
(44, 150 before).

Clock tree
----------

=============================================  ==================  ==================
Figure (tree stage, slow corner)               release 1.0         tile-hold-6
=============================================  ==================  ==================
latency to the registers                       212.6 to 218.9 ps   174.2 to 193.7 ps
skew, by the tree builder                      6.3 ps              19.5 ps
gates and copies                               18                  244
clock buffers                                  308                 50
gate reached ahead of its last register        135.9 ps            56.3 ps
largest slew at a register                     54.6 ps             69.6 ps
register clock slew at TT, final (mean, max)   27.6, 38.1 ps       29.5, 44.6 ps
=============================================  ==================  ==================

The gates sat at 47.7 to 68.0 ps of a 120 ps tree at FF. The copies sit at the centres of
their clusters, driven by the tree's leaf buffers. The tree's own skew is higher, because the
builder does not balance what lies behind a gate when it builds on the port's net alone, but
the registers that exchange data now share most of their clock path.

Results
-------

================================  ===========  ===========
Figure                            release 1.0  tile-hold-6
================================  ===========  ===========
setup, flow, SS (ps)              +30.0        +26.3
hold, flow, FF (ps)               +5.9         +8.5
setup, global route, SS (ps)      +21.7        +23.3
setup, sign-off, SS (ps)          +37.1        +33.4
hold, sign-off, FF (ps)           +5.0         +8.2
power, sign-off (mW)              12.832       12.942
clock power, sign-off (mW)        not noted    2.097
clock latency, sign-off (ps)      not run      168.1
clock skew, sign-off (ps)         not run      19.4
clock slew, sign-off (ps)         not run      43.3
static IR drop (%)                0.27         0.28
router DRC                        0            0
reserved M6 tracks                clean        clean
================================  ===========  ===========

Sign-off was run on tile-hold-6 with ``--only
slack,clocks,electrical,power,ir,placement,routing,equiv``. All eight checks passed, hold
in both modes at every corner, ``equiv`` with the gate copies included. The release 1.0
figures come from the release run, except power, which we ran again on the rebuilt layout
(12.832 mW).

Power is over
-------------

The tile's power rises by 0.11 mW (0.9%) over 12.83 mW, so this change does not yet keep
every figure of release 1.0. Split by cell, the clock network takes 2.10 mW against 1.95, the
registers 6.09 against 6.04, and the hold cells 0.08 against 0.16. Each gate copy's latch
draws internal power every cycle and its clock pin takes 2.1 fF, twice a leaf buffer's, and the copies
give the registers 2 ps slower clock edges. Fewer copies did not help: tile-hold-7 had 191
copies and needed 91 clock buffers above them (12.960 mW).

Not run
-------

- Sign-off checks other than the eight above, ``make targets`` (it needs the top) and the
  top with the new tile views. The views change, since the tile's latency drops by about 30 ps
  at SS by the tree builder's figures.
- The flow's restitch traced all four scan chains (326 hops between clock nets, 311 in
  release 1.0), but the scan shift simulation was not run.
- ``runs/signoff.csv`` still holds release 1.0's figures, so the ``record`` check would fail
  on setup and hold until a release run records new ones.

Tile power (tile-hold-8 to tile-hold-10)
========================================

Release 1.0 gave the tile 12.832 mW at sign-off (TT, tile bench workload), and release 1.1
may not exceed 12.83 mW. tile-hold-6 took 12.942 mW. The tries below change the clock tree
and the sizes of its cells only. Constraints, margins, the floorplan and the RTL are as in
tile-hold-6.

Cause
-----

We split the sign-off's power by instance (``power/instances.tsv`` of each run) and timed the
clock nets on the sign-off's TT parasitics and activities.

==========================  ===========  ===========
Clock network, sign-off TT  release 1.0  tile-hold-6
==========================  ===========  ===========
free-running nets, cap      106 fF       848 fF
free-running nets, power    0.05 mW      0.42 mW
gated nets, power           1.20 mW      0.98 mW
gate latches, internal      0.02 mW      0.41 mW
clock buffers, internal     0.68 mW      0.30 mW
==========================  ===========  ===========

The 244 copies put 554 fF of gate clock pins on the free-running part of the tree, and every
copy's latch draws about 1.75 uW whatever its enable does. Sizing the copies down does not
shrink that pin, since every ICG size has the same clock pin of 2.27 fF. The free-running
tree itself was oversized. Most of its 37 leaves were x16 and x24 buffers for the clock pins
of 8 to 16 gates, and 16 x2 buffers padded the short branches. The tree builder had been given a skew
bound of 20 ps, less than the reserve it keeps back for legalizing and routing (38 ps by its
own report), and it padded and upsized a tree whose balanced form has 14.4 ps of skew. With
a bound of 25 ps or more it builds that balanced tree of 38 buffers.

The registers also draw more than in release 1.0 (6.09 mW against 6.04). Their internal power
follows the slew at their clock pins closely. On tile-hold-6 we swapped every copy to ICGx4
or ICGx3 on the sign-off's parasitics. The total fell only to 12.926 and 12.936 mW, because
the registers' slower edges took back most of what the gates saved. A copy should therefore
only be as small as its own cluster allows.

Fixes
-----

- The skew bound is 30 ps (``CTS_ARGS``), which still keeps the port registers within the
  30 ps of the mean that sign-off asks.
- ``flow/tile/clock_tree.tcl`` sizes each gate copy, once the tree stands, to the smallest of
  ICGx1, x3, x4 and x5 that keeps its registers within the slew aim at the slow corner (60 ps,
  about 40 ps at TT).
- The same hook sizes each leaf buffer of the tree to the smallest that keeps its gates' clock
  edges within the slew aim and reaches them no later than the latest gate already is. The
  slower edges still make the gates a few ps slower, so the skew at the registers grows.
  At sign-off it rose from 15.0 ps (tile-hold-9) to 27.3 ps.

Runs
----

All runs are the tile from synthesis at eight threads. Hold cells are those the flow inserts
at the tree stage and at global route. Power is the sign-off's ``power_mw``.

============  ============================================  ==================  ==========
Run           Clock tree                                    Hold cells          Power (mW)
============  ============================================  ==================  ==========
tile-hold-6   skew bound 20 ps, 50 buffers, ICGx5 copies    306 + 304 = 610     12.942
tile-hold-8   bound 30 ps, x10 tree buffers, sized copies   441 + 385 = 826     12.842
tile-hold-9   bound 30 ps, 38 buffers, sized copies         301 + 259 = 560     12.902
tile-hold-10  as tile-hold-9, leaves sized                  352 + 279 = 631     12.770
============  ============================================  ==================  ==========

- tile-hold-8 gave the tree builder x10 buffers only. It built 22 buffers with 28.2 ps of
  skew, and the clock buffers fell from 0.71 to 0.47 mW, but the hold cells rose over 700.
  Sign-off was run for power alone.
- tile-hold-9 sized 138 copies to ICGx3, 64 to ICGx4, 41 to ICGx5 and one to ICGx1. Timed
  with every copy back at ICGx5, the layout takes 12.924 mW, so the sizing saves 0.02 mW.
- tile-hold-10 sized 14 leaves to x10, 8 to x4, 3 to x3, 2 to x2 and one each to x4f and x8.
  It is the committed flow.

By cell group (sign-off instance power, mW):

==============  ===========  ===========  ===========  ============
Group           release 1.0  tile-hold-6  tile-hold-9  tile-hold-10
==============  ===========  ===========  ===========  ============
clock buffers   1.925        0.713        0.602        0.554
clock gates     0.025        1.384        1.333        1.338
registers       6.041        6.093        6.161        6.079
hold cells      0.155        0.079        0.068        0.080
other cells     4.687        4.672        4.738        4.719
total           12.832       12.942       12.902       12.770
==============  ===========  ===========  ===========  ============

The clock cells account for 0.04 mW of the step from tile-hold-9 to tile-hold-10. The other
0.09 mW lies in the registers and the logic: on the changed tree, setup repair swapped cells
to SLVT where tile-hold-9 had added buffers and larger inverters. SLVT logic cells went from
196 to 1,249 (release 1.0 had 1,233), 2,671 with fill and decap cells. We did not steer this,
and a change of that size between two repairs means the 0.06 mW under 12.83 mW is a modest
margin.

Hold cells by group
-------------------

Counted on the final layouts by ``scripts/hold_cells.tcl`` (FF, functional mode, extracted
parasitics). ``scripts/added_cells.tcl`` counts 557 and 627 cells added for hold.

==========================================  ===========  ===========  ============
Group                                       tile-hold-6  tile-hold-9  tile-hold-10
==========================================  ===========  ===========  ============
scan hops (QN to SI)                        101          79           111
behind input ports                          189          191          196
register to register, two gates             318          287          320
no hold path                                2            3            4
total                                       610          560          631
==========================================  ===========  ===========  ============

Results
-------

================================  ===========  ============
Figure                            tile-hold-6  tile-hold-10
================================  ===========  ============
setup, flow, SS (ps)              +26.3        +32.1
hold, flow, FF (ps)               +8.5         +8.5
setup, global route, SS (ps)      +23.3        +26.8
setup, sign-off, SS (ps)          +33.4        +37.8
hold, sign-off, FF (ps)           +8.2         +8.7
power, sign-off (mW)              12.942       12.770
clock power, sign-off (mW)        2.097        1.892
clock latency, sign-off (ps)      168.1        161.4
clock skew, sign-off (ps)         19.4         27.3
port register skew, SS (ps)       10.1         14.2
clock slew, sign-off TT (ps)      43.3         42.5
static IR drop (%)                0.28         0.29
router DRC                        0            0
reserved M6 tracks                clean        clean
================================  ===========  ============

Sign-off was run on tile-hold-9 and tile-hold-10 with ``--only
slack,clocks,electrical,power,ir,equiv``. All six checks passed on both, hold in both modes
at every corner, and ``equiv`` with the resized gates. The tree builder reported 166.8 to
181.1 ps of latency and 14.4 ps of skew before the sizing, against 174.2 to 193.7 ps and
19.5 ps in tile-hold-6.

What failed and what was not run
--------------------------------

- ``repair_timing -recover_power`` on the tree stage of tile-hold-9, at setup margins of 20 and
  0 ps, changed no cell, so the flow has no recovery step.
- Leaf sizing without the bound on arrival, tried on the tree stage alone, set slow leaves
  ahead of late gates and widened the spread of clock arrivals by 22 ps. It was not taken to
  a layout.
- The ``placement`` and ``routing`` checks of sign-off were not run on the new layouts, nor
  any check outside the six above. The router's own DRC count is 0.
- The top was not run with the new tile views, whose latency drops by 6.7 ps at SS.
- The scan shift simulation was not run. The flow's restitch traced all four chains.
- ``runs/signoff.csv`` still holds release 1.0's figures.
