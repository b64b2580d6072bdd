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
============  =================================================  =====================  ==============

- tile-hold-1 added a buffer below every copy, so the tree kept its depth (213.5 to 228.1 ps).
- tile-hold-2 drove clusters with outlying registers, with 101 ps of slew at a register.
- tile-hold-3 split those into 506 copies, down to single registers.
- tile-hold-5 left the last registers to far clusters, with 141 ps of slew at a register.
- tile-hold-6 is the committed flow.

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
