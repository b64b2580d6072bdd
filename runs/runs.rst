Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% derates and 30 ps setup uncertainty, from ideal clocks before the
clock tree. Hold is the worst hold slack at SS before any hold repair.
Overflow is global-route overflow, where a global route was run. Each run
has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - tile-synth-1
     - ``mlsd_tile``
     - synthesis, OVERLAP 4 to 8
     - (estimate) +2
     - 0
     - n/a
     - n/a
     - n/a
     - 24,784 at OVERLAP 6
     - 3,525
     - ``tile_first_synthesis.rst``
   * - tile-place-1
     - ``mlsd_tile``
     - global placement, scan stitched
     - 0 (worst +54.5)
     - 0
     - +7.0
     - not run
     - not run
     - 26,187 and 1,040 taps
     - 8,128 core
     - ``tile_placement.rst``
   * - top-place-1
     - ``pam4_mlsd``
     - global placement, tile estimated, no tile timing
     - 0 (worst +69.8)
     - 0
     - +26.7
     - 4
     - not run
     - 24,220 (synthesis)
     - 97,447 die
     - ``top_placement.rst``
   * - top-place-2
     - ``pam4_mlsd``
     - global placement with tile views
     - -19.1
     - -99.2
     - +28.0
     - not run
     - not run
     - 23,665 synthesis, 34,610 placed
     - 97,447 die
     - ``top_placement.rst``
   * - top-place-3
     - ``pam4_mlsd``
     - global placement with views of the routed tile
     - 0 (worst +1.9)
     - 0
     - +21.1
     - not run
     - not run
     - synthesis again on the new views
     - 97,447 die
     - ``top_placement.rst``
   * - tile-route-1
     - ``mlsd_tile``
     - GDS, whole sign-off: SIGNOFF PASS
     - 0 (worst +24.6 flow, +33.5 sign-off)
     - 0
     - +2.0 FF flow, +7.4 sign-off
     - 0
     - 0
     - 29,003 and taps, filler
     - 4,594 cells, 8,266 die
     - ``tile_signoff.rst``

Pictures
--------

The pictures beside this file are drawn by ``flow/common/picture.tcl``
(tile) and ``flow/top/picture.tcl`` (top) from the stage's DEF, as the
``place-tile``, ``route-tile`` and ``place-top`` targets leave them under
``build/``, and reduced to 64 colours with ImageMagick's ``convert``
(``make pictures`` copies them here again).

Routed top and own checks
-------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - top-route-1
     - ``pam4_mlsd``
     - GDS after the ECO stage; whole sign-off: 29 checks passed, record
       had no figures yet
     - +11.7 (flat, SS)
     - 0
     - +7.4 (flat, FF)
     - 0
     - 0 judged
     - 48,977 top cells, 281,001 with the tiles
     - 98,831 die
     - ``top_signoff.rst``
   * - checks-1
     - both
     - flat timing, targets, scan shift, reset, reserved tracks
     - see record
     - 0
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - ``own_checks.rst``
   * - top-record-1
     - ``pam4_mlsd``
     - whole sign-off with ``--record`` on the layout of top-route-1
     - see record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``top_signoff.rst``; its IR step printed 1.03% on VDD and 1.38% on
       VSS at 163 mW. Stopped with the session after its mutants step, with
       no verdict.
   * - tile-route-2
     - ``mlsd_tile``
     - GDS on the closure flow: scan_en in the shift mode only, chains by
       clock net, smallest outline
     - 0 (worst +30.0 flow, +37.1 sign-off)
     - 0
     - +5.9 FF flow, +5.0 sign-off
     - 0
     - 0
     - 27,678 and taps, filler
     - 4,475 cells, 8,167 die
     - ``closure.rst``
   * - top-route-2
     - ``pam4_mlsd``
     - GDS after the ECO stage on the closure flow
     - 0 (worst +67.8 flow, +75.7 sign-off)
     - 0
     - +8.9 FF flow, +8.8 sign-off
     - 0
     - 0
     - 46,298 top cells, 267,722 with the tiles
     - 97,782 die
     - ``closure.rst``
   * - handoff-1
     - both
     - hand-off views on the layouts of tile-route-1 and top-route-1; found
       the tile views without derates 12 to 16 ps optimistic at the tile's
       scan inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``handoff.rst``
   * - release-1
     - both
     - ``make signoff`` from a clean checkout: SIGNOFF PASS for both
       levels, 13 of 13 steps passed
     - +32.6 (flat, SS)
     - 0
     - +5.0 (flat, FF)
     - 0
     - 0 judged
     - as tile-route-2 and top-route-2
     - as above
     - ``release.rst``
   * - top-area-0
     - ``pam4_mlsd``
     - release 1.0 rebuilt, GDS after the ECO stage
     - 0 (worst +67.8 flow)
     - 0
     - +8.9 FF flow
     - 0
     - 0
     - 46,298 top cells, 22,371 added
     - 97,782 die
     - ``top_area.rst``
   * - top-area-1
     - ``pam4_mlsd``
     - GDS after the ECO stage: wires estimated on M4 and M5, noise cures
       off, hold buffers at global route
     - 0 (worst +82.8 flow)
     - 0
     - -5.1 FF flow, at the equalizer inputs
     - 0
     - 0
     - 32,854 top cells, 8,927 added
     - 97,782 die
     - ``top_area.rst``
   * - top-area-2
     - ``pam4_mlsd``
     - as top-area-1, inputs timed 15 ps early for hold at global route
     - 0 (worst +86.0 flow, +106.7 sign-off)
     - 0
     - +6.6 FF flow, +7.9 sign-off, +5.9 flat
     - 0
     - 0
     - 32,951 top cells, 9,024 added
     - 97,782 die
     - ``top_area.rst``
   * - top-area-3
     - ``pam4_mlsd``
     - global route with power recovery; no cell resized, stopped
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
     - n/a
     - ``top_area.rst``
   * - tile-hold-6
     - ``mlsd_tile``
     - GDS, clock gates copied at the leaves (32 registers a copy)
     - 0 (worst +33.4 sign-off)
     - 0
     - +8.2 FF sign-off
     - 0
     - 0
     - 610 hold cells; 12.942 mW, over 12.83
     - 8,167 die
     - ``tile_hold.rst``
   * - tile-hold-10
     - ``mlsd_tile``
     - GDS, as tile-hold-6 with a 30 ps skew bound, copies and leaf
       buffers sized
     - 0 (worst +37.8 sign-off)
     - 0
     - +8.7 FF sign-off
     - 0
     - 0
     - 631 hold cells; 12.770 mW
     - 8,167 die
     - ``tile_hold.rst``
   * - top-area-4
     - ``pam4_mlsd``
     - GDS on the tile of tile-hold-6
     - 0 (worst +82.8 sign-off)
     - 0
     - +10.1 FF sign-off
     - 0
     - 0
     - 9,046 added, 5,064 of them hold cells; own cells 11.82 mW
     - 97,782 die
     - ``top_area.rst``
   * - top-area-7
     - ``pam4_mlsd``
     - GDS, hold repair without slack in hand; dropped
     - 0 (worst +45.4 sign-off)
     - 0
     - +2.1 FF sign-off
     - 0
     - 0
     - own cells 11.60 mW
     - 97,782 die
     - ``top_area.rst``
   * - top-area-8
     - ``pam4_mlsd``
     - GDS, estimates by extraction rules after the tree, LVT clock tree
     - 0 (worst +84.6 sign-off)
     - 0
     - +9.1 FF sign-off
     - 0
     - 0
     - 8,808 added, 4,676 of them hold cells; own cells 11.53 mW
     - 97,782 die
     - ``top_area.rst``
   * - top-area-10
     - ``pam4_mlsd``
     - GDS, clock gates copied at the leaves as in the tile; dropped
     - 0 (worst +71.5 sign-off)
     - 0
     - +9.4 FF sign-off
     - 0
     - 0
     - 2,374 hold cells; own cells 13.00 mW
     - 97,782 die
     - ``top_area.rst``
   * - release-2
     - both
     - ``make signoff`` from a clean checkout of ``0d482c1``: SIGNOFF PASS
       for both levels, hand-off failed (Liberty 10.37 ps optimistic)
     - +79.2 (top, SS)
     - 0
     - +9.8 (top, FF)
     - 0
     - 0 judged
     - 31,201 top cells
     - 97,782 die
     - ``release_1_1.rst``
   * - release-3
     - both
     - ``make signoff`` from a clean checkout of ``2000693`` with the
       locked files: SIGNOFF PASS for both levels, 14 of 14 steps passed
     - +35.8 (flat, SS)
     - 0
     - +8.7 (flat, FF)
     - 0
     - 0 judged
     - tile 26,994, top 31,269, whole 247,221
     - 8,167 and 97,782 die
     - ``release_1_1.rst``
   * - crosstalk-1.1
     - ``pam4_mlsd``
     - analysis of the routed tops of 1.1 and 1.0: nets side by side at
       minimum spacing on M6 and M7, and the buses that lost the router's
       noise cures, without a noise or crosstalk-delay analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 712 pairs of 20 um or more, 22.6 mm side by side (1.0: 50 pairs)
     - 97,782 die
     - ``crosstalk.rst``
   * - handoff-shift
     - ``pam4_mlsd``
     - the top's Liberty of the shift mode at SS and FF on release-3's
       top, against flat timing in the shift mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3,172 port checks passed, worst 1.96 ps optimistic
     - 97,782 die
     - ``doc/integration.rst`` (Views)
   * - eco-1 to eco-7
     - ``pam4_mlsd``
     - the ECO of release 1.2 on release 1.1's routed top, to GDS:
       changed cones, sweep, chains, repair, incremental route
     - eco-1 -351.3, eco-7 +30.6 (top alone, flow's extraction)
     - 0 (eco-7)
     - eco-7 +9.1 (FF)
     - n/a
     - 0
     - 686 to 1,265 added; eco-7 912 added, 406 swept
     - 97,782 die
     - ``eco_1_2.rst``
   * - crosstalk-1.2
     - ``pam4_mlsd_eco``
     - ``make parallel-runs`` on the ECO's routed top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 688 pairs of 20 um or more, 21.9 mm side by side
     - 97,782 die
     - ``release_1_2.rst``
   * - eco-power-1
     - ``pam4_mlsd_eco``
     - the sign-off's power check on the ECO's layout with release 1.1's
       bench, then ``make power-groups``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top's own cells 11.68 mW (release-3: 11.67 mW)
     - 97,782 die
     - ``release_1_2.rst``
   * - release-4
     - all three
     - ``make signoff`` from a clean checkout of ``da9cec7`` with the locked
       files: SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd`` and
       ``pam4_mlsd_eco``, 18 of 19 steps passed (hand-off 2.01 ps against
       2 ps)
     - +33.9 (flat, SS)
     - 0
     - +8.7 (flat, FF)
     - 0
     - 0 judged
     - ECO top 31,768, whole 247,720; 905 added, 406 swept
     - 8,167 and 97,782 die
     - ``release_1_2.rst``
   * - xt-1, xt-2
     - ``pam4_mlsd_eco``
     - the crosstalk bound on release 1.2's sign-off parasitics, flat, in
       the functional mode; xt-2 with the top's clock nets' coupling taken
       as ground
     - bound xt-1 -57.6, xt-2 +0.2 (flat, SS)
     - n/a
     - bound xt-1 -42.5, xt-2 -8.2 (flat, FF)
     - n/a
     - n/a
     - 1,400 hold endpoints under the bound (xt-1)
     - 97,782 die
     - ``crosstalk_1_3.rst``
   * - metal-1 to metal-7
     - ``pam4_mlsd_metal``
     - metal-only ECOs on release 1.2's routed top, judged on the sign-off
       command's extraction: clock, setup-path and port nets kept or
       routed again at wider spacing, their neighbours routed again;
       metal-5 stopped in detailed route
     - bound metal-1 -108.0, metal-6 -45.4; normal metal-6 +27.5 (flat, SS)
     - n/a
     - bound metal-6 -31.0; normal +8.5 (flat, FF)
     - n/a
     - 0 (metal-6)
     - no cell changed; metal-6 3,722 nets routed again
     - 97,782 die
     - ``crosstalk_1_3.rst``
   * - hand-1 to hand-4
     - ``pam4_mlsd_metal``
     - the hand-off comparison with ``scan_out[18]``'s net kept, or routed
       again on M6 and M7, at the default rule, or on M4 and M5
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst port 2.01, 2.05, 2.28 and 1.81 ps optimistic (hand-4 delivered)
     - 97,782 die
     - ``crosstalk_1_3.rst``
   * - glitch-1, glitch-2
     - both
     - the glitch estimate with Liberty's fastest edges and 0.2 V margins
       (glitch-1), then with the timer's edges (glitch-2), before the
       characterized noise margins
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - nets over: glitch-1 tile 31, top 54; glitch-2 tile 29, top 49
     - n/a
     - ``crosstalk_1_3.rst``
   * - metal-power-1
     - ``pam4_mlsd_metal``
     - the sign-off's power check on the metal-only layout with release
       1.1's bench, then ``make power-groups``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top's own cells 11.62 mW (release-3: 11.67 mW)
     - 97,782 die
     - ``release_1_3.rst``
   * - release-5
     - all four
     - ``make signoff`` from a clean checkout of ``5d04f20`` with the locked
       files: SIGNOFF PASS for ``mlsd_tile``, ``pam4_mlsd``,
       ``pam4_mlsd_eco`` and ``pam4_mlsd_metal``, 21 of 21 steps passed;
       then ``make crosstalk`` and ``make crosstalk-1-2``
     - +27.5 (flat, SS); bound -45.4 (1.2: -57.6)
     - 0
     - +8.5 (flat, FF); bound -31.2 (1.2: -42.5)
     - 0
     - 0 judged
     - metal-only top 31,768, whole 247,720; no cell changed, 5,788 nets
       rerouted
     - 8,167 and 97,782 die
     - ``release_1_3.rst``
   * - f4-1 to f4-4
     - ``pam4_mlsd_metal``
     - the hand-off comparison at the scan outputs broken down stage by
       stage on release-5's files, then the top's views written from flat
       timing (``HANDOFF_VIEW_FLAT=1``) and compared
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - worst port 1.81 ps optimistic (``scan_out[27]``) before, 1.27 ps
       (``scan_in[5]``) after; scan outputs 0.81 ps
     - 97,782 die
     - ``handoff_scan_outputs.rst``
   * - f12-1 to f12-5
     - ``pam4_mlsd_metal``
     - analyses of release-5's DEFs: the nets that the metal-only ECO
       changed, by cause (f12-1), the kept nets' M6 and M7 wire closer than
       their rule (f12-2), every clock net's wire closer than its rule
       (f12-3), and the bad inputs of both scripts (f12-4, f12-5)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,788 nets changed as the sign-off counts, 18 with no cause found;
       kept wire at minimum spacing 629.8 and 271.9 um, 577.6 um of it
       beside new wires
     - 97,782 die
     - ``crosstalk_1_3.rst``
   * - f3-3
     - ``pam4_mlsd_metal``, ``pam4_mlsd_eco``
     - ``make crosstalk-edge``, ``crosstalk-edge-trials`` and
       ``crosstalk-edge-bad-inputs`` on release-5's files: the paths across
       the tiles' edge under the bound, stage by stage in both releases, and
       four trial cures as parasitics on the delivered top
     - bound into the tiles -13.6 (1.2: -4.9); trial band_reset +29.3
       (flat, SS)
     - n/a
     - bound out of the tiles -20.7 (1.2: -13.7); trial capture_shield
       -3.3 (flat, FF)
     - n/a
     - n/a
     - no layout made
     - n/a
     - ``crosstalk_1_3.rst``
   * - grade-tile-2
     - ``mlsd_tile_1100``
     - routed and signed off (working build), 908 ps
     - +31.7 (sign-off)
     - 0
     - +8.8 (sign-off, FF)
     - 0
     - 0
     - 27,292
     - 8,167 die
     - ``grade_1100.rst``
   * - grade-tile-3
     - ``mlsd_tile_1100``
     - routed, hold repair at 20 ps
     - +19.4 (final stage)
     - 0
     - +9.2 (final stage, FF)
     - 0
     - 0
     - 29,161
     - 8,167 die
     - ``grade_1100.rst``
   * - grade-top-1
     - ``pam4_mlsd_1100``
     - routed and signed off (working build), 908 ps
     - +72.2 (sign-off)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0; 7 slew misses on ``scan_mode``
     - 32,023
     - 97,782 die
     - ``grade_1100.rst``
   * - grade-top-2
     - ``pam4_mlsd_1100``
     - routed, clock nets at triple spacing
     - +32.3 (final stage)
     - 0
     - +9.8 (final stage, FF)
     - 0
     - 0
     - 32,009
     - 97,782 die
     - ``grade_1100.rst``
   * - grade-top-3
     - ``pam4_mlsd_1100``
     - routed, the grade's delivered settings
     - +53.0 (final stage)
     - 0
     - +9.8 (final stage, FF)
     - 7 edges
     - 0
     - 34,577
     - 97,782 die
     - ``grade_1100.rst``
   * - grade-top-4
     - ``pam4_mlsd_1100``
     - routed, hold repair at 22 ps (not kept)
     - +53.5 (final stage)
     - 0
     - +11.2 (final stage, FF)
     - 2 edges
     - 0
     - 38,628
     - 97,782 die
     - ``grade_1100.rst``
   * - grade-xt-1 to grade-xt-3
     - ``pam4_mlsd_1100``
     - crosstalk bound on grade-top-2 to grade-top-4, the flow's parasitics
     - bound -92.8, -67.8, -83.2
     - n/a
     - bound -21.3, -10.5, -17.6 (FF)
     - n/a
     - n/a
     - 191, 142 and 62 hold endpoints short
     - n/a
     - ``grade_1100.rst``
   * - release-6
     - all six
     - ``make signoff`` from a clean clone of ``4991883``, then ``make
       GRADE=1100 crosstalk``
     - grade +60.9 (top), +30.0 (tile), +29.1 (flat); bound -115.1
     - 0
     - grade +9.2 (top), +10.8 (tile), +9.1 (flat, FF); bound -26.2
     - 0
     - 0
     - grade top 34,577, tile 29,161
     - 8,167 and 97,782 die
     - ``release_1_4.rst``
   * - release-7
     - all six
     - ``make signoff`` from a clean clone of ``a7641d2``, tops one at a
       time
     - as release-6; ``pam4_mlsd`` +71.4, ``pam4_mlsd_eco`` +41.4
     - 0
     - as release-6; ``pam4_mlsd`` +10.6, ``pam4_mlsd_eco`` +10.6 (FF)
     - 0
     - 0
     - as release-6
     - 8,167 and 97,782 die
     - ``release_1_4.rst``
   * - ci-par-1 to ci-par-3
     - CI
     - ``.ci/run`` on clean clones, parts side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4.rst``: ci-par-1 failed (layout stages under the
       jobs), ci-par-2 1,090 s, ci-par-3 1,043 s
   * - aim-1
     - both grades' tops
     - ``make crossing-window`` on release-7's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``: request windows inside the testbench's at SS and FF
   * - aim-2
     - bench
     - release 1.4's bench with ``ahb_clk`` from 0.30 ns
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``: ``log`` fails at 1.0 GHz
   * - aim-3 to aim-5
     - bench
     - ``make bench-phases``, the grade's netlist phases, ``make aim-compare``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``: 48 of 48 and 16 of 16 pass; aimed reads equal at 1.0 GHz
   * - aim-6 and aim-7
     - bench
     - the two read-request faults; the sign-off command's bench, coverage, mutants and faults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``
   * - grade-cc-1 to grade-cc-3
     - ``pam4_mlsd_1100``
     - the bound on both parasitics of release-7's layout, ``make GRADE=1100 coupling-compare``, extractions again
     - n/a
     - n/a
     - bound -26.2 (sign-off), -10.5 (flow)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``grade_1100.rst``
   * - ci16
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``0fcf06c``, with the phase runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``: passed in 1,198 s
   * - rel16-try1, release-8 and rc-1
     - all six
     - ``make signoff`` of ``166fb02`` (stopped: ECO equivalence undecided under load) and of ``fe30772`` (release-8 cut off after ``signoff-eco``; rc-1 stopped after the tile runs, the rest step by step)
     - ``pam4_mlsd_1100`` +60.9, ``pam4_mlsd_metal`` +32.9 (rc-1)
     - 0
     - ``pam4_mlsd_1100`` +9.2, ``pam4_mlsd_metal`` +8.5 (rc-1)
     - 0
     - 0
     - as release-6
     - 8,167 and 97,782 die
     - ``release_1_4_1.rst``: SIGNOFF PASS for the four configurations run in rc-1, two more in release-8; not a release run
   * - release-9
     - all six
     - ``make signoff`` from a clean clone of ``7329758``, locked files beside it, alone, tops one at a time (release 1.4.1)
     - as release-6; ``pam4_mlsd_1100`` +60.9, ``pam4_mlsd_metal`` +32.9, ``pam4_mlsd`` +71.4, ``pam4_mlsd_eco`` +41.4
     - 0
     - ``pam4_mlsd_1100`` +9.2, ``pam4_mlsd_metal`` +8.5, ``pam4_mlsd`` +10.6, ``pam4_mlsd_eco`` +10.6 (FF)
     - 0
     - 0
     - as release-6
     - 8,167 and 97,782 die
     - ``release_1_4_1.rst``: SIGNOFF PASS for all six with ``lock`` compared, 41 of 41 steps, 120.4 minutes
   * - ci19
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``cd2cf6d``, empty ``HOME``, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_4_1.rst``: passed in 640 s
   * - fix-1 and fix-2
     - both tops
     - ``make route-top`` at both grades on the first and the final form of the repairs (``1f05381``, ``18b4484``), on the tiles of release 1.4.1
     - fix-2: 1.0 GHz +38.2, grade +62.3 (scripted ECO stage)
     - 0
     - fix-2: +9.7 and +10.3 (FF)
     - 0
     - 0
     - n/a
     - 97,782 die
     - ``release_1_5.rst``: both closed at their first layout; fix-2's layouts are release-11's
   * - fn-1, fn-2 and fn-3
     - ``pam4_mlsd``, ``pam4_mlsd_1100``
     - the sign-off command's function checks on the working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5.rst``: bench 12 of 12 at both grades; gatesim 0 of 24 on the first form of the address capture (fn-2), 24 of 24 on the final one (fn-3)
   * - window-1 and window-2
     - both tops
     - ``make crossing-window`` on fix-1's and fix-2's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5.rst``: the bench's windows set to 0.13/0.11 ns (1.0 GHz) and 0.07/0.12 ns (grade)
   * - release-10 and release-11
     - all four
     - ``make signoff`` of ``906b7d0`` (stopped: no vectors for the tops' benches) and of ``e978e1b``
     - release-11: 1.0 GHz +47.0, grade +73.0
     - 0
     - release-11: +8.8 and +9.4 (FF)
     - 0
     - 0
     - n/a
     - 97,782 die
     - ``release_1_5.rst``: release-11 SIGNOFF PASS for all four, 33 of 34 steps, ``power-groups-1100`` at 13.13 mW
   * - grade-power-1
     - ``pam4_mlsd_1100``
     - the grade's top from the clock tree on, setup repair without its buffering move, and the sign-off's power check
     - +37.3 (scripted ECO stage)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - n/a
     - 97,782 die
     - ``release_1_5.rst``: own cells 12.88 mW against 13.13 mW
   * - release-12
     - all four
     - ``make signoff`` from a clean clone of ``4a6c85f``, locked files beside it (release 1.5)
     - 1.0 GHz +47.0, grade +46.9
     - 0
     - +8.8 and +9.8 (FF)
     - 0
     - 0
     - n/a
     - 8,167 and 97,782 die
     - ``release_1_5.rst``: SIGNOFF PASS for all four with ``lock`` compared, 33 of 34 steps (``handoff-1100``: 2.14 ps at ``scan_in[5]``), 69.8 minutes
   * - ci20
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``924e6b3``, empty ``HOME``, beside other runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5.rst``: passed in 1,121 s
   * - port-0
     - ``pam4_mlsd_1100``
     - release-12's hand-off files: ``scan_in[5]``'s hold path flat with drivers, flat with the Liberty session's pin slews, and through the Liberty
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_1.rst``: 2.14 ps = data driver term +3.48, clock driver term -1.58, model table +0.24; wire 14.0 fF, 6.7 fF of it coupling to ``scan_out[3]``
   * - port-1
     - ``pam4_mlsd_1100``
     - release-12's grade top with its ECO stage run again, port nets over the tiles at double spacing; hand-off and sign-off
     - +48.7
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - n/a
     - 97,782 die
     - ``release_1_5_1.rst``: hand-off 3,172 of 3,172 in both modes, worst 1.62 ps, ``scan_in[5]`` 1.25 ps; SIGNOFF PASS
   * - xt-16
     - ``pam4_mlsd_1100``
     - ``make GRADE=1100 crosstalk`` on port-1's layout
     - -230.3 (bound)
     - n/a
     - -38.6 (bound, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_1.rst``: as release 1.5 at 1,083 hold and 113 setup endpoints; glitch 16 and 14
   * - cs-2
     - ``pam4_mlsd_1100``
     - ``make GRADE=1100 clock-spacing`` on port-1's top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_1.rst``: 144.6 um, 4.2 um with no reason
   * - release-13
     - all four
     - ``make signoff`` from a clean clone of ``13174dd``, locked files beside it (release 1.5.1)
     - 1.0 GHz +47.0, grade +48.7
     - 0
     - +8.8 and +9.8 (FF)
     - 0
     - 0
     - n/a
     - 8,167 and 97,782 die
     - ``release_1_5_1.rst``: SIGNOFF PASS for all four with ``lock`` compared, 34 of 34 steps, 65.4 minutes
   * - ci21
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``0e4532f``, empty ``HOME``, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_1.rst``: passed in 644 s
   * - xt-17
     - ``pam4_mlsd``
     - ``make crosstalk-bound`` on the working build of ``40fdf50`` (release-13's layouts, rebuilt byte for byte)
     - -191.2 (bound)
     - n/a
     - -41.1 (bound, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: repeats xt-15, 92 setup and 1,623 hold endpoints
   * - xt-18
     - ``pam4_mlsd_1100``
     - ``make GRADE=1100 crosstalk-bound`` on the same build
     - -230.3 (bound)
     - n/a
     - -38.6 (bound, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: repeats xt-16, 1,083 hold endpoints
   * - xr-1
     - both tops
     - trials of the crosstalk repair stage in a copy of its script, on the working build's ECO databases
     - 0.0 (stage's reading, trial c)
     - n/a
     - -5.1 (stage's reading, FF)
     - n/a
     - 0
     - n/a
     - n/a
     - ``release_1_5_2.rst``: trial a 6,012 cells added, b 1,100, c 701; c's settings committed
   * - xr-2
     - both tops
     - the committed stage (``e716a69``) in the working build; ``--only slack``, ``crosstalk-bound``; pw-1: ``--only power``
     - 1.0 GHz -33.9 (bound)
     - n/a
     - -27.5 and -22.8 (bound, FF)
     - n/a
     - 0
     - n/a
     - n/a
     - ``release_1_5_2.rst``: own cells 11.52 and 12.90 mW; final DEFs equal to release-14's
   * - release-14
     - all four
     - ``make signoff`` from a clean clone of ``e716a69``, locked files beside it (release 1.5.2)
     - 1.0 GHz +52.5, grade +75.7
     - 0
     - +8.8 and +9.8 (FF)
     - 0
     - 0
     - n/a
     - 8,167 and 97,782 die
     - ``release_1_5_2.rst``: SIGNOFF PASS for all four with ``lock`` compared, 34 of 34 steps, 89.3 minutes
   * - xt-19
     - ``pam4_mlsd``
     - ``make crosstalk`` on release-14's layout
     - -33.9 (bound)
     - n/a
     - -27.5 (bound, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: 1 setup and 1,371 hold endpoints; glitch 17 and 14
   * - xt-20
     - ``pam4_mlsd_1100``
     - ``make GRADE=1100 crosstalk`` on release-14's layout
     - -129.5 (bound, not judged)
     - n/a
     - -22.8 (bound, FF)
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: 854 hold endpoints; glitch 16 and 14
   * - abstract-2
     - both tops
     - release 1.5.1's 1.0 GHz top before its ECO against release-14's hand-off LEFs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: 838 pins and the outline, 0 differences, both
   * - cs-3 and cs-4
     - both tops
     - ``make clock-spacing`` at each grade on release-14's layouts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: 18.6 um, 2.0 with no reason; grade 270.8 um, 94.8 with no reason
   * - ci22
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``b4caef2``, empty ``HOME``, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_2.rst``: passed in 620 s
   * - ready-0
     - ``pam4_mlsd`` and ``pam4_mlsd_1100``
     - earlier versions of the ``DSP_READY`` timing check, simulator and Verilator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: the monitor alone caught the early ready level in 1 of 12 runs at 908 ps; the X-valued version failed under Verilator
   * - ready-1
     - ``pam4_mlsd`` and ``pam4_mlsd_1100``
     - the committed bench (``cac6c7b``) on the RTL, twelve runs at nine ``ahb_clk`` starts, simulator and Verilator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: every run passed at both periods
   * - ready-2
     - ``pam4_mlsd`` and ``pam4_mlsd_1100``
     - the same with ``tests/faults/dsp_ready_early.patch``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: every run failed at both periods, on the monitor
   * - ready-3
     - ``pam4_mlsd`` and ``pam4_mlsd_1100``
     - the same with the ready level raised one cycle early, simulator
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: 3 of 12 and 14 of 96 failed at 1.0 GHz, 1 of 12 and 8 of 96 at 908 ps
   * - gs-1
     - ``pam4_mlsd`` and ``pam4_mlsd_1100``
     - ``signoff run --only gatesim`` with the committed bench on the working build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: 24 of 24 items passed at each grade
   * - release-15
     - all four
     - ``make signoff`` from a clean clone of ``5e9f425``, locked files beside it (release 1.5.3)
     - 1.0 GHz +52.5, grade +75.7
     - 0
     - +8.8 and +9.8 (FF)
     - 0
     - 0
     - n/a
     - 8,167 and 97,782 die
     - ``release_1_5_3.rst``: SIGNOFF PASS for all four with ``lock`` compared, 34 of 34 steps, 64.5 minutes; faults 5 of 5 at each top
   * - ci23
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``203fdbb``, empty ``HOME``, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: passed in 616 s
   * - ci24
     - CI
     - ``.ci/run``'s ``make ci`` on a clean clone of ``6ef5173``, empty ``HOME``, alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_5_3.rst``: passed in 614 s
