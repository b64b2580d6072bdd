Hand-off views of both levels (handoff-1, release-1, release-3)
===============================================================

``make handoff THREADS=4`` writes ``build/handoff/`` from the final
databases of both levels: the tile's ``6_final`` of tile-route-1 and the
top's ``6_final`` after its ECO stage, of top-route-1. It runs no layout
stage. It names the final files by their full paths, which no rule
builds, and it fails with the name of any final file that is missing. The
tile's LEF and Liberty come from ``views-tile``, run with the tile's
final database held as it is, and are copied. Every other file is
written in a session of its own on the final database. The files of the
run match commit ``b11d54e``, whose tile view rule keeps the derates (see
below).

Every section up to "Not checked" records handoff-1 on the layouts of
tile-route-1 and top-route-1, and its figures are that run's. The hand-offs
of the release runs are recorded in "Release run (release-1)" and "Release
run (release-3)" at the end.

Contents
--------

``build/handoff/MANIFEST.tsv`` lists each file with its level, kind,
corner, mode and source. Per level:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Kind
     - ``mlsd_tile``
     - ``pam4_mlsd``
   * - GDS
     - copy of the final GDS
     - copy of the final GDS, which holds the tile's layout too
   * - LEF
     - copy of the ``views-tile`` abstract, reserved M6 tracks free
     - abstract of the final database, each pin opened in its layer
   * - Liberty
     - copies of the slow, typical and fast views of ``views-tile``
     - slow (SS) and fast (FF), one session each, on the tile's view of
       the same corner
   * - Netlists
     - with and without supply pins, taps and fill left out
     - the same
   * - SPEF
     - SS and FF
     - SS and FF
   * - SDC
     - ``func`` and ``shift`` at SS and FF
     - the same

Both netlists without supplies equal the flow's ``6_final.v`` apart from
its first comment line.

Parasitics
----------

The flow's final report extracts with model 0 of the kit's extraction
rules, and the rules hold no other model. The flow's ``6_final.spef`` is
therefore the one nominal extraction, neither SS nor FF, and the sign-off
runs' ``SS.spef``, ``TT.spef`` and ``FF.spef`` are byte for byte one file.
We extract each corner in a session of its own, with that corner's
libraries read and the routing obstructions taken out, as the flow does.
The FF files equal the flow's ``6_final.spef`` byte for byte at both
levels. The SS files have the same capacitance on every net; the
resistance of 29 tile nets and 3 top nets differs from FF by at most
1.3 mOhm, and 4 nets join a pin through a segment under 0.5 Ohm in one
file and not the other. An extraction with no Liberty read took 60 fewer
pieces of the tile's metal and changed the resistance of 55 tile nets,
by up to 62 Ohm, so each session reads its corner's libraries first.

Constraints
-----------

Each mode is read on the final database with the corner's SPEF and
written back resolved. The port delays count from the mean clock
arrival, which the written file gives as the clock pin of a register near
that mean. That register differs by corner (the top's ``dsp_clk``
reference is ``u_realign.rec_beat[0]`` at SS and ``u_burst.mk_rel[229]``
at FF), so every mode has a file per corner. The files no longer source
the sign-off command's SDC procedures. They name internal pins, so they
serve with the netlist and SPEF, not with the Liberty or LEF alone.

Top abstract
------------

The abstract closes each layer in use over the whole die, and then opens
every pin shape again with its layer's minimum spacing around it, so that
a wire reaches each pin from the die edge. As read back it gives::

    Abstract: 836 signal and 2 supply ports, each with a pin; 1374 obstructions on 13 layers, none within spacing of a pin

The same check on the abstract as first written, before the pins are
opened, fails on all 1,589 pin shapes.

Top Liberty
-----------

Each corner is written from the functional constraints without their
``set_driving_cell`` lines, which would count a port buffer into every
arc. The derates stay, because the checks of the model take them only
from this session. ``scan_en`` is timed as data, so that the model has
its arcs for the shift mode. Each view has 838 pins, 332 setup and 332
hold arcs and 928 clock-to-output arcs. The comparison below reads each
view back and links every port of the top's netlist to it.

The model's delay arcs carry no derate. Its user sets the derates of the
constraints on the cell, as the top does on the tile's view: a harness
without them read the outputs 14 to 39 ps optimistic at SS.

Liberty against flat timing
---------------------------

Method. The flat session reads both netlists with each tile's SPEF under
its instance, the functional constraints with their drivers, and ``scan_en``
timed as data, as the view was written. It writes the resolved
constraints and, for every port and check, the worst path's input delay,
slack and clocks. The Liberty session wires the top's cell to a harness
with the same ports and sets the same clocks, drivers, loads, derates and
resolved input delays. For an input, the setup requirement is the period
less the largest input delay that would just meet setup, and the hold
requirement the smallest input delay that would just meet hold. Both count
the uncertainty. For an output we compare the clock-to-output, latest and
earliest. The difference is positive where the Liberty is optimistic, and
the check fails on more than 2 ps.

Result of handoff-1 (``build/handoff/liberty_vs_flat.txt``)::

    corner  check                        ports     mean    least    worst  at port
    ------------------------------------------------------------------------------
    SS      input setup requirement        329     0.35    -1.03     0.71  eq_sample[20]
    SS      input hold requirement         329    -0.43    -0.87     0.76  scan_in[5]
    SS      clock to output, latest        464    -1.54    -2.26    -0.91  scan_out[36]
    SS      clock to output, earliest      464     0.62     0.24     0.86  scan_out[3]
    FF      input setup requirement        329     0.59    -1.24     1.07  eq_sample[20]
    FF      input hold requirement         329    -0.76    -1.24     0.67  scan_in[5]
    FF      clock to output, latest        464    -1.59    -2.18    -1.11  ahb_hreadyout
    FF      clock to output, earliest      464     0.84    -3.23     1.36  scan_out[14]

    handoff_compare: 3172 passed, 0 failed

The worst ports at FF are the earliest clock-to-output of ``scan_out[14]``
(+1.36 ps), ``scan_out[15]`` (+1.35) and ``scan_out[20]`` (+1.24), and at
SS those of ``scan_out[3]`` (+0.86) and the ``fec_*`` outputs (+0.79).
The setup checks of both resets are bounded by ``set_max_delay`` alone in
flat timing and are not compared. 80 port checks are untimed in both
views: the hold checks of the resets, and both checks of ``scan_mode`` and
of 38 AHB inputs that reach no register (``ahb_haddr[1:0]``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``, ``ahb_htrans[0]`` and 25 bits
of ``ahb_hwdata``).

Cause and fix. The first comparison used tile views written without
derates, as those of tile-route-1 were (at FF they were written again
that way in a scratch folder). The 32 scan inputs that enter the
tiles' chains directly, ``scan_in[31:0]``, were optimistic by 12.4 to
15.6 ps at SS and 6.1 to 8.7 ps at FF, and every other port agreed. The
top's derate reaches the tile view's delay arcs but not its setup and hold
checks, so the tile's own path to its first flop went without derate. The
fix is in the tile's view rule, which now keeps the derates; ``make
handoff`` rewrote the tile's views through ``views-tile`` before it wrote
the top's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst optimism (ps)
     - tile views without derates
     - handoff-1, SS
     - handoff-1, FF
   * - input setup, SS / FF
     - 14.55 / 8.19
     - 0.71
     - 1.07
   * - input hold, SS / FF
     - 15.56 / 8.69
     - 0.76
     - 0.67
   * - clock to output, latest
     - -0.91 / -1.11
     - -0.91
     - -1.11
   * - clock to output, earliest
     - 0.86 / 1.36
     - 0.86
     - 1.36
   * - port checks over 2 ps
     - 128
     - 0
     - 0

Liberty figures by port group
-----------------------------

The largest requirement and the latest and earliest clock-to-output of
each group, as the top's Liberty times them in handoff-1. They count from
the clock edge at the clock port, with a ``BUFx2_ASAP7_75t_L`` driving
every input, the constraints' loads on the outputs, and 30 ps setup and
8 ps hold uncertainty included.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Clock
     - Setup requirement SS / FF, or latest output SS / FF (ps)
     - Hold requirement SS / FF, or earliest output SS / FF (ps)
   * - ``eq_valid``, ``eq_sample``, ``eq_dfe`` in
     - dsp_clk
     - 82.9 / 40.1
     - 290.4 / 195.3
   * - ``cw_lock``, ``cw_beat``, ``cw_offset`` in
     - dsp_clk
     - -6.3 / -23.7
     - 269.9 / 186.3
   * - ``fec_*`` out
     - dsp_clk
     - 663.2 / 381.4
     - 478.1 / 287.3
   * - ``ahb_*`` in
     - ahb_clk
     - 169.3 / 97.0
     - 140.0 / 90.6
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` out
     - ahb_clk
     - 846.9 / 481.8
     - 342.5 / 206.4
   * - ``scan_in[35:0]`` in
     - dsp_clk
     - 46.0 / 16.2
     - 279.0 / 182.9
   * - ``scan_out[35:0]`` out
     - dsp_clk
     - 776.2 / 442.2
     - 449.9 / 277.7
   * - ``scan_in[36]`` in
     - ahb_clk
     - -7.0 / -3.9
     - 115.5 / 80.0
   * - ``scan_out[36]`` out
     - ahb_clk
     - 318.2 / 191.7
     - 274.4 / 167.0
   * - ``scan_en`` in, timed as data
     - dsp_clk to ahb_clk (setup), dsp_clk (hold)
     - 111.6 / 84.4
     - 269.6 / 169.4

The earliest outputs are the smallest over their group, every other
figure the largest. The resets and ``scan_mode`` have no figure: the
harness sets no input delay on them. The Liberty gives both resets setup
and hold arcs to their clocks, where the constraints bound them by 1 ns
and check no hold.

Bad inputs
----------

``make handoff-bad-inputs`` runs each check on a fault and requires it to
fail. On the files of handoff-1 it printed:

* the slow Liberty with the ``cw_lock`` setup arc 30 ps short::

      FAIL SS cw_lock setup: the Liberty is 30.38 ps optimistic (-148.46 against -118.08 ps flat)
      handoff_compare: 1585 passed, 1 failed

* the top's abstract without the ``cw_lock`` pin:
  ``Abstract: port cw_lock has no pin``;
* the flat session on a tile SPEF without 20 of its nets:
  ``Port timing: 160 loaded drivers unannotated and 0 partially``.

Run times
---------

Of handoff-1, on 4 threads. The whole target took 75.6 s when it rewrote
the tile's views and 55.9 s from an empty ``build/handoff`` with the views
current, in at most 1.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step, one session each
     - ``mlsd_tile`` (s)
     - ``pam4_mlsd`` (s)
   * - the tile's LEF and three Liberty views (``views-tile``)
     - 10
     -
   * - netlists
     - 0.2
     - 0.3
   * - SPEF, each corner
     - 1.8
     - 3.1 to 3.7
   * - SDC, each mode and corner
     - 1.1 to 1.2
     - 1.6 to 1.8
   * - abstract and its check
     -
     - 0.4
   * - Liberty, each corner
     -
     - 4.8 to 5.2
   * - flat session, each corner
     -
     - 10.3 to 10.9
   * - Liberty session, each corner, and the comparison
     -
     - 1.0

Not checked
-----------

* The shift mode: the Liberty is written and compared in the functional
  mode only, with ``scan_en`` timed as data at the functional period.
* The resets, whose ``set_max_delay`` bound the model leaves out, and any
  other path exception with ``-through`` or ``-to``, which the model
  writer reports it leaves out. The reset arcs are pessimistic for hold.
* The comparison runs one timer on both sides, so an error that the timer
  makes in both views does not show. Sign-off's timer was not run on the
  views.
* The SRAMs have typical views only, with a 10% derate, in both views
  alike.
* The top's abstract is checked as read back. No parent level was placed
  or routed on it.
* The GDS and netlists are copies or rewrites of the final databases; no
  DRC or LVS was run on the hand-off.
* The final databases are those of tile-route-1 and top-route-1, built
  from earlier constraints than the ones the SDC files were resolved from.
* ``views-tile`` rewrote ``build/tile/views``, which the top's layout
  stages read from the clock tree on, so make now takes the top's routed
  stages for out of date.

Release run (release-1)
-----------------------

``make signoff`` of the release checkout (commit ``cc1669b``) runs ``make
handoff`` on 8 threads as its last step, on the final databases of
release-1. Their layouts are byte for byte those of tile-route-2 and
top-route-2. The tile's views were current, so ``views-tile`` had nothing
to do and the top's routed stages stayed current. The step passed in 49 s.
Its log gives session times for the port timing alone: 8 s and 9 s for the
flat sessions at SS and FF, and at most 1 s for each Liberty session.

Manifest. ``build/handoff/MANIFEST.tsv`` lists the same 26 files as in
handoff-1, with the same sources, line for line. The tile's files come from
``build/tile/results/asap7/mlsd_tile/base/6_final`` and the tile's views,
the top's from ``build/top/results/asap7/pam4_mlsd/eco/6_final``:

=================================  =========  =====================  ======  =====
File, under ``build/handoff/``     Level      Kind                   Corner  Mode
=================================  =========  =====================  ======  =====
mlsd_tile/mlsd_tile.gds            mlsd_tile  gds                    \-      \-
mlsd_tile/mlsd_tile.v              mlsd_tile  netlist                \-      \-
mlsd_tile/mlsd_tile.pg.v           mlsd_tile  netlist with supplies  \-      \-
mlsd_tile/mlsd_tile_SS.spef        mlsd_tile  spef                   SS      \-
mlsd_tile/mlsd_tile_FF.spef        mlsd_tile  spef                   FF      \-
mlsd_tile/mlsd_tile.func.SS.sdc    mlsd_tile  sdc                    SS      func
mlsd_tile/mlsd_tile.func.FF.sdc    mlsd_tile  sdc                    FF      func
mlsd_tile/mlsd_tile.shift.SS.sdc   mlsd_tile  sdc                    SS      shift
mlsd_tile/mlsd_tile.shift.FF.sdc   mlsd_tile  sdc                    FF      shift
mlsd_tile/mlsd_tile.lef            mlsd_tile  lef                    \-      \-
mlsd_tile/mlsd_tile_slow.lib       mlsd_tile  liberty                SS      func
mlsd_tile/mlsd_tile_typ.lib        mlsd_tile  liberty                TT      func
mlsd_tile/mlsd_tile_fast.lib       mlsd_tile  liberty                FF      func
pam4_mlsd/pam4_mlsd.gds            pam4_mlsd  gds                    \-      \-
pam4_mlsd/pam4_mlsd.v              pam4_mlsd  netlist                \-      \-
pam4_mlsd/pam4_mlsd.pg.v           pam4_mlsd  netlist with supplies  \-      \-
pam4_mlsd/pam4_mlsd_SS.spef        pam4_mlsd  spef                   SS      \-
pam4_mlsd/pam4_mlsd_FF.spef        pam4_mlsd  spef                   FF      \-
pam4_mlsd/pam4_mlsd.func.SS.sdc    pam4_mlsd  sdc                    SS      func
pam4_mlsd/pam4_mlsd.func.FF.sdc    pam4_mlsd  sdc                    FF      func
pam4_mlsd/pam4_mlsd.shift.SS.sdc   pam4_mlsd  sdc                    SS      shift
pam4_mlsd/pam4_mlsd.shift.FF.sdc   pam4_mlsd  sdc                    FF      shift
pam4_mlsd/pam4_mlsd.lef            pam4_mlsd  lef                    \-      \-
pam4_mlsd/pam4_mlsd_slow.lib       pam4_mlsd  liberty                SS      func
pam4_mlsd/pam4_mlsd_fast.lib       pam4_mlsd  liberty                FF      func
liberty_vs_flat.txt                pam4_mlsd  check                  SS FF   func
=================================  =========  =====================  ======  =====

The files. The netlists hold 27,678 tile and 46,312 top instances, with 20
physical masters left out. The resolved constraints have 450 input and 98
output delays at the tile (452 in shift), and 732 input and 928 output
delays at the top (734 in shift). The top's abstract opened 1,586 pin
shapes on 6 layers and reads back as::

    Abstract: 836 signal and 2 supply ports, each with a pin; 1373 obstructions on 13 layers, none within spacing of a pin

Each Liberty view of the top has 836 signal and 2 supply pins, 332 setup
and 332 hold arcs and 928 clock-to-output arcs, as in handoff-1. We
compared the files with the flow's final files after the run. The GDS of
the top and the FF SPEF of both levels are byte for byte the flow's, and
both netlists without supplies equal the flow's ``6_final.v`` apart from
its first comment line. The SS and FF SPEF files are not byte for byte the
same (495 lines differ in the tile's, 61 in the top's), and we did not
compare them net by net for this run.

Result of release-1 (``build/handoff/liberty_vs_flat.txt``)::

    corner  check                        ports     mean    least    worst  at port
    ------------------------------------------------------------------------------
    SS      input setup requirement        329     0.43    -0.87     0.93  eq_dfe[55]
    SS      input hold requirement         329    -0.55    -1.09     0.61  eq_sample[191]
    SS      clock to output, latest        464    -1.58    -2.72    -1.22  scan_out[33]
    SS      clock to output, earliest      464     0.82     0.44     1.11  scan_out[7]
    FF      input setup requirement        329     0.51    -1.19     1.11  eq_dfe[55]
    FF      input hold requirement         329    -0.65    -1.26     0.66  scan_in[5]
    FF      clock to output, latest        464    -1.68    -2.18    -1.30  scan_out[32]
    FF      clock to output, earliest      464     0.96     0.73     1.35  scan_out[22]

    handoff_compare: 3172 passed, 0 failed

The worst ports are again the earliest clock-to-output of the scan outputs
that leave the tiles: at FF ``scan_out[22]`` (+1.35 ps), ``scan_out[21]``
(+1.34) and ``scan_out[20]`` (+1.33), at SS ``scan_out[7]`` (+1.11),
``scan_out[6]`` (+1.07) and ``scan_out[26]`` (+1.06). The worst ``fec_*``
output is ``fec_data[13]`` at SS (+1.00). As in handoff-1 the setup checks
of both resets are not compared, and the same 80 port checks are untimed in
both views. The harness derated the model's delay arcs by the
constraints' 5% and left its checks as written. That this agrees within
1.35 ps shows that the model's checks carry the derates and its delay arcs
do not.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Worst optimism (ps)
     - handoff-1, SS
     - release-1, SS
     - handoff-1, FF
     - release-1, FF
   * - input setup requirement
     - 0.71
     - 0.93
     - 1.07
     - 1.11
   * - input hold requirement
     - 0.76
     - 0.61
     - 0.67
     - 0.66
   * - clock to output, latest
     - -0.91
     - -1.22
     - -1.11
     - -1.30
   * - clock to output, earliest
     - 0.86
     - 1.11
     - 1.36
     - 1.35
   * - port checks over 2 ps
     - 0
     - 0
     - 0
     - 0

The figures of release-1's Liberty by port group were given in the
integration notes of release 1.0 ("Pins and port timing"), which now give
those of release-3.

Not run or not checked for release-1:

* ``make handoff-bad-inputs``, which is not a step of ``make signoff``. Its
  faults failed as required on the files of handoff-1 only.
* Per-session times other than the port timing, and the memory used.
* The items of "Not checked" above, except the last two: release-1's
  final databases were built from the constraints that its SDC files were
  resolved from, and its views were not rewritten.

Release run (release-3)
-----------------------

``make signoff`` of the release checkout of 1.1 (commit ``2000693``, with
the locked files beside it) runs ``make handoff`` on 8 threads as its last
step, on the final databases of release-3. The tile's views were current,
so ``views-tile`` had nothing to do and the views were not rewritten. The
step passed in 30 s. Its log gives session times for the port timing
alone: 6 s for each flat session at SS and FF, and at most 1 s for each
Liberty session.

Manifest. ``build/handoff/MANIFEST.tsv`` lists the same 26 files as in
release-1, with the same sources, line for line (see the table in "Release
run (release-1)"). The tile's files come from
``build/tile/results/asap7/mlsd_tile/base/6_final`` and the tile's views,
the top's from ``build/top/results/asap7/pam4_mlsd/eco/6_final``.

The files. The netlists hold 26,994 tile and 31,283 top instances, with 20
physical masters left out. The top has 15,029 instances fewer than in
release-1, mostly repeaters. The resolved constraints have 450 input and
98 output delays at the tile (452 in shift), and 732 input and 928 output
delays at the top (734 in shift), as in release-1. The top's abstract
opened 1,586 pin shapes on 6 layers and reads back as::

    Abstract: 836 signal and 2 supply ports, each with a pin; 1373 obstructions on 13 layers, none within spacing of a pin

Each Liberty view of the top has 836 signal and 2 supply pins, 332 setup
and 332 hold arcs and 928 clock-to-output arcs, as in release-1. We
compared the files with the flow's final files after the run. The GDS of
both levels and the FF SPEF of both levels are byte for byte the flow's,
and both netlists without supplies equal the flow's ``6_final.v`` apart
from its first comment line. The SS and FF SPEF files are not byte for
byte the same (153 lines differ in the tile's, 509 in the top's), and we
did not compare them net by net for this run.

Result of release-3 (``build/handoff/liberty_vs_flat.txt``)::

    corner  check                        ports     mean    least    worst  at port
    ------------------------------------------------------------------------------
    SS      input setup requirement        329     0.59    -1.42     0.81  eq_dfe[34]
    SS      input hold requirement         329    -0.73    -0.97     0.92  scan_in[5]
    SS      clock to output, latest        464    -1.67    -3.60    -1.26  fec_erase[59]
    SS      clock to output, earliest      464     0.61     0.40     1.96  scan_out[18]
    FF      input setup requirement        329     0.63    -1.61     0.94  eq_sample[124]
    FF      input hold requirement         329    -0.83    -1.11     1.10  scan_in[5]
    FF      clock to output, latest        464    -1.37    -2.58    -1.17  fec_rel[249]
    FF      clock to output, earliest      464     0.71    -6.07     1.65  scan_out[22]

    handoff_compare: 3172 passed, 0 failed

The worst ports are again the earliest clock-to-output of the scan outputs
that leave the tiles: at SS ``scan_out[18]`` (+1.96 ps), ``scan_out[4]``
(+1.95) and ``scan_out[27]`` (+1.81), at FF ``scan_out[22]`` (+1.65),
``scan_out[30]`` (+1.65) and ``scan_out[18]`` (+1.64). The worst ``fec_*``
output is ``fec_rel[229]`` at SS (+0.84). At the equalizer inputs the
Liberty is now pessimistic for hold at every port, by at least 0.93 ps at
SS and 1.08 ps at FF. As in release-1 the setup checks of both resets are
not compared, and the same 80 port checks are untimed in both views.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Worst optimism (ps)
     - release-1, SS
     - release-2, SS
     - release-3, SS
     - release-1, FF
     - release-2, FF
     - release-3, FF
   * - input setup requirement
     - 0.93
     - 0.74
     - 0.81
     - 1.11
     - 0.93
     - 0.94
   * - input hold requirement
     - 0.61
     - 10.37
     - 0.92
     - 0.66
     - 9.33
     - 1.10
   * - clock to output, latest
     - -1.22
     - -0.86
     - -1.26
     - -1.30
     - -1.11
     - -1.17
   * - clock to output, earliest
     - 1.11
     - 2.21
     - 1.96
     - 1.35
     - 1.59
     - 1.65
   * - port checks over 2 ps
     - 0
     - 83
     - 0
     - 0
     - 82
     - 0

Release-2, the first release run of 1.1 (commit ``0d482c1``), failed only
its hand-off step, with ``handoff_compare: 3007 passed, 165 failed``. Of
the failed checks 163 were input hold requirements, 147 of them at the
equalizer inputs, where the Liberty was up to 10.37 ps optimistic at SS
and 9.33 ps at FF (``eq_sample[14]``). The other two were the earliest
clock-to-output of ``scan_out[8]`` (+2.21 ps) and ``scan_out[19]``
(+2.08 ps) at SS. Placement had drawn the buffer on each port's net up to
40 um from its pin. That wire lay inside the top's Liberty model, which
gave the path to the register more delay for hold than flat timing did.
Commit ``2000693`` moves each port's buffer beside its pin before the
clock tree and keeps it there, and release-3 then passed the comparison.
The release record of 1.1 ("Release runs of 1.1") gives the run in full.

The figures of release-3's Liberty by port group are given once, in the
integration notes ("Pins and port timing").

Not run or not checked for release-3:

* ``make handoff-bad-inputs``, which is not a step of ``make signoff``. Its
  faults failed as required on the files of handoff-1 only.
* Per-session times other than the port timing, and the memory used.
* The items of "Not checked" above, except the last two: release-3's
  final databases were built from the constraints that its SDC files were
  resolved from, and its views were not rewritten.
