Crosstalk analysis, the tops' crosstalk repair and release 1.3's metal-only ECO
===============================================================================

Since release 1.1 the top's nets carry no cures against crosstalk, and
release 1.2's ECO added long nets beside old ones. Release 1.2 passed
sign-off at every level, but the top's Liberty read the hold of
``scan_out[18]`` 2.01 ps optimistic against flat timing, over the 2 ps
that the hand-off allows, and no crosstalk analysis had been run. Release
1.3 measures the exposure in timing and in noise, and fixes what it can in
the wiring alone, since the base layers of release 1.2 are now fixed as
after a first mask set.

The analysis below is the project's own. The sign-off command has no
crosstalk or noise check, so neither the bound nor the glitch estimate is a
sign-off item. ``make crosstalk`` runs it on the delivered top and
``make crosstalk-1-2`` on release 1.2's, and the release run records both.
Its figures are in ``runs/crosstalk_1_3.rst``.

Crosstalk-delay bound
---------------------

Each level's parasitics, as the sign-off command extracts them, hold every
coupling capacitance between two nets of that level above the extraction's
coupling threshold. The bound times the whole die flat (the top's netlist
with each tile's netlist and parasitics read under its instance, as flat
timing does) with two sets of parasitics in one session:

* Late delays read every coupling capacitance at twice its value, as if
  every neighbour switched against the net at the same time.
* Early delays read every coupling capacitance at zero, as if every
  neighbour switched with it.

The timer uses late parasitics for the launch clock and data of a setup
check and for the capture clock of a hold check, and early ones for the
other sides, so the clock paths take the pessimistic side of each check.
Both modes (func and shift) are run, with the constraints' uncertainty and
the 5% on-chip variation of flat timing. Setup is judged at SS and hold at
FF. Hold at SS and setup at FF are reported beside them.

The coupling between the top's wires over a tile and the tile's own wires
is in neither level's parasitics. ``scripts/tile_coupling.py`` estimates it
from the two final DEFs, the tile's abstract and the kit's extraction
rules: the side-by-side run with tile wires on the same layer, at the
rules' coupling per unit length for the actual spacing, with any shape
between the two screening it, and the crossing of a top wire with a tile
wire one layer below or above, at the fringe that the rules give an
isolated wire to a plane. Each pair is counted for both nets. A top net
gets twice its sum as ground capacitance in late delays
(``scripts/spef_ground.py``), spread equally over its load pins. A tile net
gets twice the largest sum over the eight tile instances, so every copy
carries the worst one.

``make crosstalk-bound`` reports the worst paths ending in a tile, ending at
the top, and over the die, and lists the top's nets on the failing paths.

What the bound leaves out:

* Timing windows. Every aggressor is taken to switch at the worst moment,
  which is pessimistic.
* Aggressors faster than the victim. A factor of two is exact for
  aggressors with the victim's slew. A much faster aggressor can add more
  than that in late delays, and take more than the coupling off in early
  ones.
* Couplings below the extraction's threshold, which it writes as ground
  capacitance and which the bound therefore neither doubles nor drops.
* The credit for the common clock path. The timer removes the whole late
  and early difference on it, crosstalk included, from setup as well as
  hold, although the launch and capture edges of a setup check are a cycle
  apart. On the worst setup path this credit rose from 11.3 ps to 13.8 ps
  under the bound (metal-4 in the run record).
* The inside of the SRAMs and the coupling between top wires and the
  SRAMs' own metal, which their abstracts do not show. The SRAMs' delay
  tables do not grow with load.
* The over-tile estimate places its capacitance at the load pins, not on
  the branch where it lies, and counts no diagonal neighbours, no layers
  two apart and no tile pin shapes.
* The tile's Liberty view. The bound reads the tile's netlist, so it says
  nothing about the view's own accuracy.

Crosstalk repair of the tops
----------------------------

Both tops are repaired against the bound inside their layout flow, in a
stage after the scripted ECO (``flow/top/crosstalk_repair.tcl``, settings
in ``flow/top/top.mk``). The stage times the top in the functional mode at
the slow and the fast corner, each with the tile's Liberty view of that
corner, on parasitics that the router extracts from the routed wires with
no coupling threshold and that the timer reads as the bound does: every
coupling capacitance doubled in late delays and dropped in early ones. A
round then

* sizes cells, swaps pins and changes threshold voltages on the paths
  whose setup slack at SS is under 20 ps, adding no buffer, so that no net
  is cut and the extracted wires stay true of every net;
* pads with hold cells the ends whose hold at FF misses by more than 5 ps,
  up to that margin, with setup under the bound kept;
* legalizes the changed and new cells with every other cell locked, and
  routes every net of a changed or new cell again.

Two rounds are run, since the first round's new routes move the slack
that the second one reads. The stage's own reading is kinder than the
bound's, by some 20 ps of hold on this design: the router's extraction
gives the clock nets less coupling than the sign-off's, and a tile's view
keeps its own wires at their nominal coupling, which flat timing under the
bound doubles. The bound itself is therefore still judged by ``make
crosstalk`` on the sign-off's parasitics, and its figures are in the run
records. Padding to a hold margin of 0 in the stage's own reading took
6,006 hold cells on the 1.0 GHz top in a trial (xr-1). At the grade's mean
of 0.09 uW a hold cell (0.64 mW for 6,778 cells in release-14), as many
would draw some 0.5 mW, where the grade's own cells have 0.28 mW left
under their bound (release-15; 0.16 mW in release-14, with release 1.5.2's
bench).

Glitch estimate
---------------

For every net of the routed top and of the tile, ``scripts/glitch.py``
estimates the peak noise that its aggressors can put on it while its driver
holds it:

* The victim's holding resistance is its driver's from Liberty (the slope
  of delay against load) plus the net's whole wire resistance from the
  parasitics, a bound on the resistance to any coupling node.
* Each aggressor switches with its driver's fastest output transition in
  Liberty at its own load.
* The peak is the smaller of Devgan's bound (the sum over aggressors of
  holding resistance times coupling times supply over edge time) and the
  charge-sharing limit (supply times coupling over the net's whole
  capacitance). All aggressors switch together in the same direction.
* Each net is judged at SS and FF, with that corner's supply and
  libraries, and counts at the worse one.

The threshold of a net is the smallest DC noise margin among its receiving
pins, low and high. ``scripts/noise_margin.py`` takes the margins from the
kit's transistor netlists and models in the circuit simulator: each pin is
swept with the cell's other inputs held in each static state, and the
margin is the distance to the unity-gain point of the first stage it
drives. A DC margin ignores the filtering of a short glitch by the cell,
so it is pessimistic. At the top a net into a tile pin takes the margins
of the cells that the pin drives inside the tile.

Judged nets, which must stay below their threshold:

* nets into clock pins and every net of a clock network,
* asynchronous resets and sets, and clock-gate enables,
* nets that a mode holds constant (``scan_en`` and ``scan_mode`` with
  their buffer trees), since no timing path covers them,
* nets into the first stage of a synchronizer, which samples at any time,
* nets into the SRAMs' control pins, at a stated margin of 10% of the
  supply, since the SRAMs have no transistor netlist.

Other data nets are listed by their worst figures.

What the estimate leaves out:

* Timing windows and logic correlation, as for the bound.
* Noise that propagates through a stage and adds to the noise of the next
  net, and the width of a glitch.
* The inside of the SRAMs, and the tile's Liberty view.

Metal-only ECO
--------------

The ECO (``flow/metal/apply.tcl``) starts from release 1.2's final routed
top and changes wiring alone. It adds, removes, resizes and moves no cell,
fill cells included, and it changes no connection. The stage compares every
cell's master, place, orientation and status and every net's pins before
and after, and stops if one differs.

The bound on release 1.2 showed where the exposure lies. The hold misses
come from the clock networks: the late capture clock reads twice the
coupling of its leaf and branch nets, while the early launch reads none,
and the common-path credit covers only the trunk. With the top's clock nets
counted as shielded (their coupling taken as ground), the hold bound rose
from -42.5 ps to -8.2 ps and the setup bound from -57.6 ps to +0.2 ps
(xt-2). The setup misses lie on the threshold unit's compare paths.

A victim cannot move without changing its own delay, and rerouting the
clock nets at triple spacing changed their skew and made both bounds worse
(metal-1). So the victims keep their wires, under a non-default rule of
wider spacing, and their neighbours are routed again around them. The
router does not reroute a kept wire unless it needs the room, so each
neighbour's wires are removed first. It holds a new wire at a victim's
spacing only where its search finds room. Elsewhere it lays the new wire
on the next track and writes the kept wire there as TAPER, without its
rule, which in release 1.3 left 577.6 um of kept wire beside new wires at
minimum spacing (f12-2). The nets (``flow/metal/nets.txt``, written by
``scripts/metal_nets.py``):

* the fourteen scan output nets that release 1.2's hand-off comparison
  finds within 0.5 ps of its 2 ps limit, ``scan_out[18]``'s among them, at
  triple spacing,
* the top's nets on every path that misses the setup bound on release 1.2,
  at double spacing,
* every clock net, at triple spacing,
* every other net with 0.05 fF or more of coupling to these victims in
  release 1.2's sign-off parasitics, routed again at the default rule.

Routing stays on M2 to M7, and antennas take metal jumpers alone. The fill
cells stay in place through the route. The stage is then finished by the
flow's own final report and GDS, as for release 1.2.

What the ECO freezes, in the sign-off configuration ``pam4_mlsd_metal``
against release 1.2's final DEF:

=====================  ==========================================================
Kept                   Reason
=====================  ==========================================================
ports                  the block's interface is that of release 1.1
netlist                every cell and connection of release 1.2, no exception
base_layers            the same cells in the same places, fill included
clock_tree             the tree's cells, places and sinks
pins, pin_order        the port shapes and their order on each edge
outline                die and core of release 1.1
layers M8, M9          the power grid's top straps, which carry no signal
layers V7, V8          the vias of the power grid above M7
=====================  ==========================================================

Goals: cells added, removed, resized and moved at most 0; nets rerouted
recorded. The clock wiring is not frozen, since the clock nets keep their
wires by the ECO's own rule, and the grid's lower layers are not frozen,
since signal wires share them.

The reserved M6 tracks over the tiles keep to their rule, since the top's
wires over a tile are checked again by the reserved-track check. Over a
tile the top has only those tracks and M7, and its M6 wires there run
between the tile's own, which a top ECO cannot move. Couplings there are
fixed only where the top's wire can leave the tile.

Checks and release
------------------

* The metal-only top passes every own check of release 1.2: flat timing
  (setup at SS at least +25 ps, hold at FF at least +5 ps, both modes, on
  the normal extraction), reserved tracks, power groups, targets, scan
  shift, four-state reset, the ECO's frozen list, the abstract against
  release 1.1 and the hand-off comparison within 2 ps at every port.
* ``make signoff`` signs off mlsd_tile, pam4_mlsd, pam4_mlsd_eco and
  pam4_mlsd_metal from a clean checkout. ``make crosstalk`` and
  ``make crosstalk-1-2`` then give the bound and the glitch estimate of
  both releases, and a miss of either stays open with its figure.
* ``make parallel-runs`` compares the metal-only top with release 1.2.
* ``make metal-changes`` lists every net whose wiring differs from release
  1.2's with its cause, and ``make metal-spacing`` every stretch of kept
  wire on M6 and M7 that is closer to another shape than its rule. ``make
  clock-spacing`` does the same for the clock nets of any routed top.
* Each script of the analysis fails on a bad input: a SPEF without
  coupling, a missing report, an unknown cell.
