Crosstalk analysis and metal-only ECO of release 1.3
====================================================

Release 1.3 measures the crosstalk exposure of release 1.2 in timing and
in noise and changes the top's wiring alone against it (the method and the
ECO are in ``doc/crosstalk.rst``). The attempts below were laid out in the
working build and judged on the sign-off command's own extraction
commands run on their DEF, with the bound and flat timing of
``scripts/flat_timing.tcl`` in the functional mode and without the
coupling over the tiles, which came later. The figures of the delivered
layout, with that coupling and in both modes, are those of the release
run, release-5.

What release 1.2 shows
----------------------

xt-1 is the bound on release 1.2's sign-off parasitics. Setup at SS reads
-57.6 ps on the threshold unit's compare path into ``thr_t[3]`` (+33.9 ps
on the normal extraction) and hold at FF -42.5 ps on 1,400 endpoints. The
worst hold path runs from ``u_burst`` to ``u_feeder`` under separate clock
gates::

       5.7    9.6   17.6   27.3 ^ clkbuf_0_dsp_clk/Y (BUFx6f_ASAP7_75t_L)
      25.4   14.8   16.0   43.3 ^ clkbuf_1_0_0_dsp_clk/Y        (launch, early: no coupling)
      46.4   22.1   19.1   50.1 ^ clkbuf_1_0_0_dsp_clk/Y        (capture, late: coupling doubled)
      39.3   22.6   51.0  101.2 ^ clkbuf_2_0__f_dsp_clk/Y (BUFx24_ASAP7_75t_L)
                      -42.5   slack (VIOLATED)

The first column is the net's load in fF: half of a clock branch's
capacitance is coupling. xt-2 is the same bound with the coupling of the
top's clock nets taken as ground, as a shield would leave it: setup rises
to +0.2 ps and hold to -8.2 ps. So the clock networks carry the hold
misses, and the compare paths' own nets most of the setup miss.

Attempts
--------

=========  =====================================================================  ========  ========  ========  ========
Run        Change on release 1.2's routed top                                     Bound     Bound     Setup SS  Hold FF
                                                                                  setup SS  hold FF   normal    normal
=========  =====================================================================  ========  ========  ========  ========
xt-1       none (release 1.2)                                                     -57.6     -42.5     +33.9     +8.7
metal-1    707 clock nets routed again at triple spacing                          -108.0    -77.0     -2.0      -14.3
metal-2    clock nets kept at double spacing, 1,345 neighbours routed again       -63.4     -28.1     +25.4     +8.7
metal-3    174 setup-path nets routed again at double spacing, clock nets kept    -52.9     -31.2     +24.3     +8.7
           at triple, 3,194 neighbours routed again
metal-4    setup-path nets and ``scan_out[18]``'s net kept, at double and         -54.3     -33.6     +30.3     +8.5
           triple spacing, clock nets at triple, 3,583 neighbours routed again
metal-5    clock nets at quadruple spacing, setup-path nets at triple, 5,841      -         -         -         -
           neighbours of 0.02 fF or more: the router held 27 violations for
           13 minutes and was stopped
metal-6    metal-4 with the fourteen port nets and ``scan_out[18]``'s on M4 and   -45.4     -31.0     +27.5     +8.5
           M5 (hand-4): the delivered layout
metal-7    metal-6 with 23 judged nets over their glitch threshold kept at        -63.1     -34.9     +26.6     +8.0
           triple spacing, 3,965 neighbours routed again
=========  =====================================================================  ========  ========  ========  ========

Slacks in ps, flat timing of the whole die in the functional mode.

* Moving a clock net changes its delay. metal-1's skew moved by more than
  the crosstalk it saved and broke both normal slacks, so from metal-2 on
  the victims keep their wires and their neighbours move.
* The router holds a new wire at a kept net's spacing but moves kept wires
  when it needs room: in metal-6, 232 of the 895 kept nets changed (134 of
  them clock nets), by 277 um in all and at most 17.8 um on one net. The
  stage lists them (``metal_moved.txt``), and 3,722 nets were routed again.
* Rerouting the setup-path nets themselves (metal-3) lengthened them and
  cost the normal setup slack; keeping them (metal-4) gave it back.
* The remaining coupling of a clock net is mostly to wires that cross it on
  the layers above and below. The clock nets' coupling fell from 1,000 fF
  to 832 fF in metal-2, and wider spacing does not reach the crossings.
* The credit for the common clock path on the worst setup path of metal-4
  is 13.8 ps under the bound and 11.3 ps on the normal extraction, so the
  bound credits 2.5 ps of crosstalk back to setup.

Hand-off comparison
-------------------

The comparison of the top's Liberty with flat timing at ``scan_out[18]``
does not follow the coupling. Keeping the port net at triple spacing took
its coupling from 5.67 fF to 4.34 fF, but its ground capacitance rose from
10.4 fF to 12.2 fF as the neighbours left, and the difference stayed:

=========  ============================================================  ==============  =============================
Run        ``scan_out[18]``'s net                                        At the port     Worst port
=========  ============================================================  ==============  =============================
release-4  release 1.2                                                   2.01            2.01, ``scan_out[18]``
hand-1     kept at triple spacing, 14 port nets kept                     2.01            2.01, fails
hand-2     routed again at triple spacing on M6 and M7                   2.05            2.05, fails
hand-3     routed again at the default rule                              2.28            2.28, fails
hand-4     routed again at triple spacing on M4 and M5                   1.69            1.81, ``scan_out[27]``
=========  ============================================================  ==============  =============================

Differences in ps at SS, positive where the Liberty is optimistic. hand-4
is the delivered layout. Every scan output reads 1.4 to 2.0 ps, so the
difference is an error of the views at these ports, and the figure at
``scan_out[18]`` moves with the route's resistance more than with its
coupling.

Glitch estimate
---------------

The noise margins (``make noise-margins``) of the 464 receiving pins took
6 minutes with 10 ngspice runs side by side, every case converged, and
none was estimated. The smallest low and high margins are 0.174 and
0.184 V at SS, 0.197 and 0.218 V at TT and 0.202 and 0.226 V at FF. The
kit's cell netlists join some nets with 1e-5 ohm resistors, across which
ngspice did not converge; the run-time copies raise them to 1 mohm.

With Liberty's fastest edge for every aggressor (glitch-1) and 0.2 V
margins, 31 nets of the tile and 54 of the top were over. With the timer's
own edges at each driver (glitch-2) 29 and 49 were. The delivered
estimate uses the timer's edges and the characterized margins.

====================  =================  =================  ==================
Level                 Release 1.2        Release 1.3        metal-7
====================  =================  =================  ==================
tile, judged nets     508, 15 over       508, 17 over       508, 17 over
top, judged nets      1,027, 25 over     1,027, 26 over     1,027, 23 over
====================  =================  =================  ==================

Most of the nets over their margin are clock-gate enables, whose estimate
sits at its charge-sharing limit: on the worst, ``net50363``, 13.1 fF of
its capacitance is coupling. metal-7 kept 23 of them at triple spacing and
lowered the worst enable at the top from 0.465 to 0.402 V, but only three
fell below their margin, and the setup bound lost 18 ps. The tile's 17 are
enables inside the tile, which no top ECO reaches.

Nets the metal-only ECO changed
-------------------------------

The sign-off reads ``nets_rerouted = 5788`` for ``pam4_mlsd_metal``. The
release record took 3,722 of these as routed again and 232 as kept nets
that the router moved, which left 1,834 unexplained. ``make
metal-changes`` (run f12-1, on the release run's DEFs of release 1.2 and
1.3, the committed net list and the stage's ``metal_moved.txt``) compares
every net wire by wire. A net's wires are joined along each track of each
layer and keyed by the rule that the DEF writes for them (the net's rule,
or none where the router wrote TAPER), its vias are compared by name and
place and its patches by their rectangles, and the net has changed if any
of these differ. The runs of this section and the next two read
release-5's files (``BUILD`` is its build folder, ``KIT`` the ASAP7
platform), each on one thread and side by side, in 48 s (f12-1), 24 s
(f12-2) and 54 s (f12-3)::

    make metal-changes metal-spacing clock-spacing \
      METAL_CHANGES_BEFORE=BUILD/top/results/asap7/pam4_mlsd/eco_count/6_final.def \
      METAL_CHANGES_AFTER=BUILD/top/results/asap7/pam4_mlsd/metal/6_final.def \
      METAL_CHANGES_MOVED=BUILD/top/reports/asap7/pam4_mlsd/metal/metal_moved.txt \
      METAL_CHANGES_SIGNOFF=BUILD/signoff/pam4_mlsd_metal/report.json \
      METAL_SPACING_TILE_DEF=BUILD/tile/results/asap7/mlsd_tile/base/6_final.def \
      CLOCK_SPACING_DEF=BUILD/top/results/asap7/pam4_mlsd/metal/6_final.def \
      CLOCK_SPACING_TILE_DEF=BUILD/tile/results/asap7/mlsd_tile/base/6_final.def \
      TOP_MACRO_LEFS="BUILD/top/fakeregfile_128x64.lef KIT/lef/fakeram_256x64.lef BUILD/top/mlsd_tile.lef"

On this pair of DEFs the count is exactly the sign-off's::

    changed wires, layers, points or vias: 5588 nets; the rule written for a wire alone: 200 more
    sign-off's nets_rerouted: 5788, against 5788 here

A net that is not on the ECO's list is explained by the nearest wire of a
listed net to its old wiring, in this order:

* its old wire overlapped a new wire of a net routed again, or stood
  closer to it than the layer's spacing,
* its old wire stood inside a kept net's wider spacing,
* its old wire lay within 200 nm of a new wire of a listed net, where the
  router's repair rips up and routes again the wires around its own,
* its old wire met one of these tests against a net that had itself moved
  for one of them (a knock-on).

=============================================================  =====  ==========================================
Cause                                                          Nets   Examples
=============================================================  =====  ==========================================
Routed again by the ECO's list                                 3,515  ``_00018_``, ``net1104``
Kept, wires moved by the router                                  219  ``_08099_``, ``_09142_``
Kept, same wires, written under another rule                     200  ``_09119_``, ``_09120_``
Not listed, on or beside a new wire of a net routed again        752  ``_00045_``, ``_00547_``
Not listed, inside a kept net's wider spacing                    355  ``_00084_``, ``_00095_``
Not listed, within 200 nm of a new wire of a listed net          722  ``_00038_``, ``_00041_``
Not listed, beside a net that moved for one of these               7  ``_04297_``, ``_14124_``
Not listed, no cause found                                        18  ``_00965_``, ``_00505_``, ``_02518_``
**Changed, as the sign-off counts**                            5,788
Routed again, the same wires as before (not counted)             207  ``_00014_``, ``_00116_``
Kept, unchanged (not counted)                                    476  ``_04411_``, ``_08057_``
=============================================================  =====  ==========================================

The difference from the release record's breakdown has three parts:

* 207 of the 3,722 nets routed again came out with exactly their old
  wires, so the sign-off does not count them.
* 200 kept nets have their old wires but count, since the rule written for
  some of their wires changed. Clock wires that release 1.2 wrote under
  ``CTS_NDR_0`` are now written as ``TAPERRULE CTS_NDR_0``, and wires that
  keep their new spacing are now written under ``metal_spacing_2`` or
  ``metal_spacing_3``. 18 of these 200 are in ``metal_moved.txt``, whose
  test compares only a net's wire length and shape count.
* 5 kept nets changed without being in ``metal_moved.txt``
  (``_09160_``, ``clknet_2_0_0__09126_``, ``clknet_2_1__f__09160_``,
  ``clknet_leaf_1__09136_``, ``clknet_leaf_2__09138_``).

So 1,854 nets off the list changed, not 1,834. Their changes:

==========================  ========  ========  ======  ========  ====
What changed                Made way  Held off  Near    Knock-on  None
==========================  ========  ========  ======  ========  ====
Part of its wiring             524       199      382        2      2
At its pins only (0.5 um)      182       139      305        5      4
All of its wiring (80%)         46        16       16        0      0
Minimum-area patches only        0         1       19        0     12
==========================  ========  ========  ======  ========  ====

No net changed in its vias alone, and none by a shift of 20 nm or less.
Of the 752 nets that made way, 699 overlapped a new wire. Of the 722 near
ones, 567 lay within 50 nm of it, 527 of them at exactly the layer's
minimum spacing.

The 18 nets with no cause found are listed as such: 12 gained or lost a
minimum-area patch and nothing else, 4 changed at their pins
(``_00505_``, ``_12491_``, ``_14428_``, ``_20526_``) and 2 in part of
their wiring (``_02518_``, ``_04969_``), with no listed net within 200 nm.
The stage's log shows that the global router, after its incremental route
of the 3,722 nets left an overflow of 381, routed them again together
with the nets around the congestion. The stage writes no list of those
nets, so these 18 could not be checked against it.

The full per-net list is ``build/metal_changes/changed_nets.tsv`` (one
line a net: cause, what changed, layers, wire removed and added in um, and
the nearest listed net with its layer and gap), with the summary beside it
in ``changed_nets.txt``. The list is generated and not committed.

Kept wire at minimum spacing
----------------------------

``make parallel-runs`` on release-5 left 629.8 um of the kept nets' M6 and
M7 wire at triple spacing and 271.9 um at double spacing at minimum
spacing to another net. ``make metal-spacing`` (f12-2, on the 1.3 top with
release 1.2's DEF as the earlier one and the tile's DEF placed at its eight
instances) measures every stretch of the kept nets' M6 and M7 wire that is
closer to another shape than its rule asks, and gives each its cause. For
the other nets' wires alongside at minimum spacing it reproduces both
figures exactly:

=================================================================  ======  ======
Cause, wire alongside another net's at minimum spacing (um)        Triple  Double
=================================================================  ======  ======
A new wire beside a kept wire that stayed as in release 1.2         355.0   222.7
A kept wire that the router moved, beside another net               159.0     0.9
Within 0.5 um of a pin of either net (pin access)                   107.3    45.8
Both wires as in release 1.2                                          8.6     2.6
Beside the tiles' own wires, or power straps                          0.0     0.0
**Total, as make parallel-runs**                                    629.8   271.9
=================================================================  ======  ======

* Every micron of it is on wire that the router wrote as TAPER, that is
  wire where the router itself gave up the rule. The stage's log puts
  16,066 um of taper wire on 629 nets down to pins, but 748.6 of these
  901.6 um lie farther than 0.5 um from any pin of either net.
* The largest part is the rule not met by the router with no such reason.
  A net routed again was laid on the track next to a kept wire that had
  not moved, and the kept wire was then written as TAPER. Of the 577.6 um,
  562.0 um lie beside nets on the ECO's own route list and 15.7 um beside
  unlisted nets that the router moved (joining the runs of f12-2 with the
  list of f12-1). So the router does not hold a new wire at a kept net's
  spacing where its search finds no other room, which the method of the
  ECO assumed ("Release 1.3: crosstalk analysis and metal-only ECO",
  section Metal-only ECO).
* The 159.8 um of moved kept wire is on 21 of the 219 kept nets that the
  router moved.
* Almost all of it is on M6 (844.3 um, and 57.4 um on M7).
* Over the tiles the top's M6 wires run on the reserved tracks, three
  tracks apart, so no two top M6 wires there are at minimum spacing.
  Power straps are special nets, which ``make parallel-runs`` does not
  read.

Against every other shape, the tiles' own wiring and the supply included,
the kept wire closer than its rule comes to 1,669.5 um:

=================================================================  =======  ======
Cause, any shape closer than the rule (um)                          Triple  Double
=================================================================  =======  ======
Beside a tile's own wire over the tile, on a reserved M6 track        57.1     0.0
Beside a power strap or supply via, 72 to 95 nm away                 669.5     0.0
Beside another net within 0.5 um of a pin of either net              118.6    45.9
Beside another net, both wires as in release 1.2                       9.2     5.0
Beside another net's new wire, own wire as in release 1.2            377.3   223.3
Beside another net, own wire moved by the router                     162.7     0.9
**Total**                                                          1,394.4   275.1
=================================================================  =======  ======

The power straps sit off the signal tracks, inside triple spacing but
outside double, and a quiet strap shields rather than couples. The tile's
wires beside a reserved track are the case of R44 in the design review,
which a top ECO cannot cure.

Clock wires closer than their rule
----------------------------------

``make clock-spacing`` gives the same report for every clock net of any
routed top, for the 1.1 GHz speed grade. Each clock net is held to its own
non-default rule in the DEF, or to ``CLOCK_SPACING`` (a rule of the DEF or
a multiple of each layer's spacing) for every clock net, and
``CLOCK_SPACING_NETS`` adds nets to the check. Its first run, f12-3, on
the 1.3 top (708 clock nets, all under ``metal_spacing_3``, M1 to M7)::

    cause                                                                      metal_spacing_3    all (um)    runs   nets
    beside a tile's own wiring, over the tile                                             43.5        43.5      11      5
    beside a power strap, rail or supply via                                            3125.0      3125.0    7538    541
    beside a cell or macro pin or obstruction, or a port                                1009.5      1009.5    4252    456
    beside another net within 0.5 um of a pin of either net                             1202.3      1202.3    6721    621
    beside another net, no such reason: the router did not keep the rule                 556.3       556.3     866    215
    all                                                                                 5936.6      5936.6   19388    649

Most of it is near the cells: 3,654.5 um is on M2, beside the M2 rails
(2,379.8 um) and the cells' own M2 obstructions and pins (1,009.2 um).
1,641.1 um of clock wire runs alongside another net's wire at minimum
spacing, all of it written as TAPER, and 521.5 um of that is away from any
pin. Of the 556.3 um with no such reason, 292.1 um is on M6 and 141.5 um
on M4. Ends and corners closer than the rule (8,685) are counted but carry
no length.

The bad inputs were run as f12-4 (``make metal-changes-bad-inputs``) and
f12-5 (``make clock-spacing-bad-inputs``), and each case failed with its
own message:

* ``metal_changes``: the 1.3 DEF cut short in its nets, the same DEF with
  one net renamed, and a net list with a net that neither DEF has.
* ``rule_spacing``: the 1.3 DEF without its NONDEFAULTRULES section, a
  further net that the DEF lacks, a clock net that names a rule the DEF
  does not define, and the DEF cut short in its nets.

Paths across the tiles' edge
----------------------------

The ECO improved the bound over the die, but the paths across the tiles'
edge read worse on the delivered top than on release 1.2. The figures are
the first lines of the lists that the bound's sessions of release-5 write
(``bound_func_SS.txt`` and ``bound_func_FF.txt`` of ``make crosstalk`` and
``make crosstalk-1-2``), in the functional mode:

=========================  ======  ======  =================================================
Group                      1.2     1.3     Worst path in both releases
=========================  ======  ======  =================================================
setup into the tiles, SS   -4.9    -13.6   ``u_dsp_reset_sync.stages[1]`` to ``u_tile_6``
                                           ``u_trellis.g_group[3].u_gate.u_icg_5/ENA``
hold out of the tiles, FF  -13.7   -20.7   ``u_tile_3`` ``u_soft.det_result[12]`` to
                                           ``u_burst.g_capture[3].result[12]``
=========================  ======  ======  =================================================

Run f3-3 read release-5's netlists, parasitics, DEFs and bound files in a
working build. ``make crosstalk-edge`` took the five worst paths of each
group in each release, 5 setup and 8 hold paths, timed each again in both
releases with the bound's parasitics and every stage, and compared them
stage by stage with each net's parasitics, its coupling over the tiles and
its route. Every path read its listed slack again within 0.05 ps. The five
setup paths are the same in both releases. The synchronized dsp reset runs
from the synchronizer through the top's buffer tree into ``u_tile_6``'s
``dsp_rst_n`` pin and on to five clock-gate enables of ``g_group[3]``. They
share all but their last stage, and each lost 8.7 ps. Four of the five
worst hold paths of 1.3 end in ``u_burst.g_capture[3]`` and lost 6.6 to
7.3 ps. The two paths into ``g_capture[6]`` lost 2.8 ps, and the two into
``g_capture[7]`` gained 2.8 and 3.8 ps.

We split each slack at the last clock pin that launch and capture share,
``clkbuf_1_0_0_dsp_clk/Y`` on the setup path and ``clkbuf_2_0__f_dsp_clk/Y``
on the hold path. The delays before it cancel against the common path's
credit. Setup slack is then the period and the capture branch less the
launch branch, the data, the uncertainty and the library's setup time.
Hold slack is the launch branch and the data less the capture branch, the
uncertainty and the library's hold time:

==================================  ======  ======  ======  ======  ======  ======
ps                                  Setup                   Hold
----------------------------------  ----------------------  ----------------------
Part                                1.2     1.3     change  1.2     1.3     change
==================================  ======  ======  ======  ======  ======  ======
launch clock past the common pin    304.0   302.5   -1.5    96.0    96.5    +0.5
data                                785.3   801.3   +16.0   51.9    52.0    +0.1
capture clock past the common pin   172.1   178.0   +5.9    145.8   154.1   +8.3
uncertainty                         30.0    30.0    0.0     8.0     8.0     0.0
library time                        57.8    57.8    0.0     7.8     7.1     -0.7
slack                               -4.9    -13.6   -8.7    -13.7   -20.7   -7.0
==================================  ======  ======  ======  ======  ======  ======

The setup loss lies in the data path, which gained 16.0 ps while the
clocks gave 7.4 ps back. The hold loss lies in the late capture clock. The
clock's arrival in the tiles moved in favour on both paths. The hold
path's launch in ``u_tile_3`` came 0.5 ps later, and the setup path's
capture in ``u_tile_6`` 5.9 ps later.

The nets that decided it are below, with what changed on each and the
change of its driver's and its wire's delay under the bound in ps. A load
is the late one that the bound reads: ground, twice the coupling and twice
the estimate over the tiles.

==========================  =============================  ===============================  ===============================  ======
Net                         Role                           1.2                              1.3                              Delay
==========================  =============================  ===============================  ===============================  ======
``net50490``                reset tree, routed again       M2 to M7, 33.9 um on M6 and M7,  M2 to M4 only, 1,100 ohm         +8.0
                            at the default rule            425 ohm to ``load_slew50496``
``net50481``                reset tree, routed again       73.4 um on M6, 820 ohm           73.8 um on M4, 1,061 ohm         +1.5
``net50486``                reset tree, routed again       61.1 fF load                     52.6 fF                          -3.5
``u_tile_6/net127``         ``dsp_rst_n`` buffered in the  estimate 0.52 fF, taken from     2.02 fF, taken from              +6.2
                            tile, on M6 1.9 um from the    ``u_tile_0``                     ``u_tile_2``
                            pin edge
``u_tile_6/net1815``        buffer net to the enables,     0.36 fF, from ``u_tile_0``       1.26 fF, from ``u_tile_7``       +5.6
                            on M6 4.6 um from the edge
``clknet_1_0_0_dsp_clk``,   early capture clock of the     ground 21.1 and 16.5 fF          26.5 and 19.2 fF                 +5.9
``clknet_2_1__f_dsp_clk``   setup path, kept
``clknet_leaf_19_dsp_clk``  late capture clock of the      72.5 um, 46.8 um on M6 and M7,   moved by the router: 85.4 um,    +3.8
                            hold path, kept                709 ohm to ``g_capture[3]``'s    15.4 um on M6, 1,223 ohm
                                                           clock gate
``clknet_0__09169_``        ``g_capture[3]``'s gated       coupling 2.2 fF                  moved onto M4 for 9 um: 6.9 fF,  +5.8
                            clock, kept                                                     2.4 fF to its own next level
``clknet_leaf_0__09169_``   its next level, kept           coupling 10.8 fF                 7.3 fF, neighbours routed away   -1.4
==========================  =============================  ===============================  ===============================  ======

The tile nets' delay includes the next stage, which their slower edge
slows. The early capture clock's +5.9 ps is its part past the common pin,
and a later capture works for setup.

Why these nets moved:

* The reset tree's nets had 0.05 fF or more of coupling to kept nets and
  were routed again, and came back on lower layers. The 3,722 nets routed
  again lost 32,300 um of M6 (76,530 to 44,217 um) and 8,700 um of M7
  (13,700 to 5,022 um) to M2 to M5, since the kept nets' wider spacing
  holds M6 and M7 tracks. A length of M2 has four times the resistance of
  one on M6, which ``net50490``'s wire to ``load_slew50496`` shows (8.9 to
  21.8 ps).
* 11.8 ps of the 16.0 ps come from the tile nets, and none of it lies at
  ``u_tile_6``. Its own copies of ``net127`` and ``net1815`` have no top
  wire beside them in either release. The bound gives every tile copy the
  largest estimate of the eight instances. The ECO routed ``net49441``
  over ``u_tile_2`` and ``_22521_`` over ``u_tile_7`` again, with about as
  much M6 over the tiles as before (21.5 um both times, and 92.0 against
  86.8 um), but now on a reserved track next to these tile nets at minimum
  spacing, for 14.4 and 10.1 um. The same stages into ``u_tile_2`` and
  ``u_tile_7`` carry that coupling in fact. The path into ``u_tile_6``
  shows it because the rest of that path leaves the least slack.
* The kept clock nets of the setup path's early capture clock lost side
  neighbours, so part of their coupling became ground capacitance, which
  early delays read.
* On the hold path, two kept clock nets of ``g_capture[3]``'s branch were
  among the 232 that the router moved. ``clknet_4_2__f_dsp_clk`` on
  ``g_capture[6]``'s branch moved onto M4 in the same way (coupling 0.6 to
  3.0 fF, +3.2 ps). No net of these paths moved onto the reserved tracks
  over its own tile.

Trials
~~~~~~

``make crosstalk-edge-trials`` changes the delivered top's parasitics the
way a cure would and times the listed paths and the whole die again under
the bound. The routes and wire resistances stay those of 1.3. Double
spacing is taken as 0.3 of a net's coupling, since nets routed from the
start under double spacing carry that share. On release 1.2's top the
ECO's ``eco_spacing`` nets carry 29.1 aF of coupling per um against 98.6
for the default rule (nets of 20 um or more). Clock nets under the clock
tree's rule carry 34.5 aF/um and those kept at triple spacing in 1.3 35.7,
so wider spacing gives a clock net little more, and the last trial removes
the capture branches' coupling as a shield would.

==============  ==============================================================  =========  =========  ===============
Trial           Parasitics changed on the delivered top                         Setup      Hold out   Die, setup SS
                                                                                into the   of the     and hold FF
                                                                                tiles, SS  tiles, FF
==============  ==============================================================  =========  =========  ===============
none            release 1.3                                                     -13.6      -20.7      -45.4, -31.2
band            ``net127`` and ``net1815`` without their estimate over the      +4.3       -20.7      -45.4, -31.2
                tiles, as with no top M6 within 5 um of a tile's pin edge
reset_spacing   the reset tree's ``_09377_``, ``net50481``, ``net50486``,       +11.4      -20.7      -45.3, -31.2
                ``net50487``, ``net50490`` and ``net50491`` at 0.3 of their
                coupling
band_reset      both                                                            +29.3      -20.7      -45.3, -31.2
capture_shield  the coupling of the 20 top clock nets on the capture side of    -1.4       -3.3       -34.4, -27.5
                the 8 hold paths taken as ground
==============  ==============================================================  =========  =========  ===============

Slacks in ps, each the worst of its group over the whole die.

Cure for the next top
~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz top is laid out from scratch on the same floorplan, so every
rule below goes in before its first global route and no wire is kept and
pushed aside later. The tile's signal pins lie on its north edge, which
faces the spine in both rows (``R0`` below it, ``MX`` above).

* A band along each tile's pin edge without top M6. The tile has
  1,569.7 um of M6 on 91 nets within 5 um of that edge, the two nets above
  among them, and a top wire on a reserved track there runs at minimum
  spacing to them. The top keeps the other reserved tracks. Expected gain,
  from the band trial, 17.9 ps on the setup paths into the tiles::

      # PIN-EDGE BAND
      set band 5.0
      set block [ord::get_db_block]
      set dbu [$block getDbUnitsPerMicron]
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "mlsd_tile"} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set x2 [expr {[$box xMax] / double($dbu)}]
        if {[$inst getOrient] eq "MX"} {
          set y1 [expr {[$box yMin] / double($dbu)}]
          set y2 [expr {$y1 + $band}]
        } else {
          set y2 [expr {[$box yMax] / double($dbu)}]
          set y1 [expr {$y2 - $band}]
        }
        set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M6 -adjustment 1.0
      }

* The synchronized reset into the tiles under the reset nets' double
  spacing. Today ``reset_spacing`` stops at the synchronizers. It should
  also cover the buffer tree from each tile's ``dsp_rst_n`` pin back to
  the first gate that is not a buffer or an inverter. Expected gain, from
  the reset_spacing trial, 25.0 ps, and 42.9 ps with the band (band_reset:
  -13.6 to +29.3 ps)::

      # RESET INTO THE TILES
      set pending {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mlsd_tile"} {
          lappend pending [[$inst findITerm dsp_rst_n] getNet]
        }
      }
      set seen {}
      while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[$net getName] in $seen} continue
        lappend seen [$net getName]
        assign_ndr -ndr reset_spacing -net [$net getName]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
          }
        }
      }

* The same tree kept on M4 to M7 away from its pins, by a scripted route
  guide: ``global_route -guide_file``, then the guides of these nets
  rewritten so that every M2 or M3 box outside a gcell with one of the
  net's pins moves up to M4 or M5 in the same direction, then
  ``read_guides`` and ``detailed_route``. No trial models it. The change of
  ``net50490`` and ``net50481`` above puts it at about 9 ps.
* The clock nets with their rule from the clock tree on, every level
  included (``create_ndr -name clock_spacing -spacing *3`` and ``assign_ndr
  -ndr clock_spacing -all_clocks`` after the tree and before the first
  global route). Release 1.2's tree left its last levels, such as
  ``clknet_leaf_0__09169_`` with 10.8 fF of coupling, at the default rule.
  The branches from the trunk to ``u_burst``'s capture gates and to the
  tiles' clock pins stay on M5 to M7 by the same kind of guide. This gives back what the moved clock
  nets cost, about 8.3 ps on ``g_capture[3]`` and 3.2 ps on
  ``g_capture[6]``, which leaves the hold group near -12 ps. Spacing does
  not reach the coupling that is left. Taking it all off the capture
  branches, as the capture_shield trial does, would bring the group to
  -3.3 ps, and the router draws no shield. The rest needs hold delay on the
  paths from the tiles' ``det_result`` outputs to ``u_burst``, about 12 ps
  under the bound, which hold repair adds once the layout's constraints
  give those registers that much more hold uncertainty.

Not checked: the trials keep 1.3's routes and resistances and scale
parasitics only, the band's cost in the spine's congestion and the guide's
pin access were not tried, only the functional mode was timed, and the
1.1 GHz top's own paths were not timed. f3-3 took 14.5 minutes with 4
threads on a shared machine, the trials 11.8 of them. In the same run
``make crosstalk-edge-bad-inputs`` saw each script fail as it must on a
bound report without its list of paths into the tiles, a path report with
one slack cut off, a listed slack 1 ps off the one timed, and a net to
scale that the parasitics lack.

Left open
---------

* The bound is not met: setup at SS -45.4 ps, hold at FF -31.2 ps on the
  delivered top, and one hold path inside the tile at -1.4 ps.
* 26 judged nets of the top and 17 of the tile stay over their noise
  margin.
* Both stand in ``signoff/pending``.
* 629.8 um of the kept nets' wire at triple spacing and 271.9 um at double
  still run at minimum spacing to another net, 577.6 um of it where a net
  routed again was laid beside a kept wire (f12-2).
* 18 nets changed with no cause found in the two DEFs (f12-1).
