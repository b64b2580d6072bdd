Scan outputs in the hand-off comparison (f4-1 to f4-4)
======================================================

The hand-off compares the top's Liberty with flat timing at every port and
fails on more than 2 ps of optimism. In release-5 the earliest
clock-to-output of the 32 scan outputs that leave the tiles
(``scan_out[31:0]``) read 0.64 to 1.81 ps optimistic at SS and 0.81 to
1.63 ps at FF. At every one of them the Liberty was later than flat
timing, and the worst was ``scan_out[27]`` at 1.81 ps. The ``fec_*``
outputs read 0.39 to 0.83 ps at SS. We broke the paths down stage by stage
and found two terms. The first belongs to the ports that reach a tile and
comes from writing the top's view through the tile's own view. The second
is common to every output and comes from the port driver at the model's
clock pin.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - What was run
   * - f4-1
     - Sessions on release-5's hand-off files at SS in the functional mode:
       flat timing as the comparison runs it, the session that writes the
       top's view, the comparison's Liberty session, and the tile alone on
       its own SPEF. Then the comparison with the driving cell left out of
       both sides, on the clock ports alone and on every port (the latter
       at FF too).
   * - f4-2
     - ``make`` of the four top views and both comparisons at the default
       setting, in our own build on release-5's final database, netlists,
       SPEF and tile views, which were copied in and held with ``-o``.
   * - f4-3
     - The same with ``HANDOFF_VIEW_FLAT=1``.
   * - f4-4
     - ``make handoff-bad-inputs`` on the files of f4-3.

Every session ran on 4 threads. f4-2 and f4-3 made
``build/handoff/liberty_vs_flat.txt`` and
``build/handoff/liberty_vs_flat_shift.txt`` with ``HANDOFF_FINAL_pam4_mlsd``
and ``HANDOFF_FINAL_mlsd_tile`` set to release-5's final files.

Stage by stage
--------------

Flat timing reads both netlists with each tile's SPEF under its instance,
and the constraints with their port drivers. The view's session reads the
final database, where each tile is its Liberty view, and the constraints
without port drivers, and the writer times each arc at the slews and loads
of its tables. To line the two up we ran the view's session once more with
the constraints' BUFx2 drivers put back. The tables give the earliest
clock-to-output at SS in ps (f4-1).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - View's session less flat timing
     - ``scan_out[27]``
     - ``scan_out[4]``
     - ``scan_out[5]``
   * - the tile and its pin
     - ``u_tile_6``, ``scan_out[3]``
     - ``u_tile_1``, ``scan_out[0]``
     - ``u_tile_1``, ``scan_out[1]``
   * - clock port to the top's leaf buffer
     - 0.00
     - 0.00
     - 0.00
   * - the top's leaf buffer, loaded by the tile's clock pin
     - +0.24
     - +0.20
     - +0.20
   * - leaf buffer to the tile's output buffer (clock wire, tile clock
       tree, flip-flop)
     - -0.07
     - +0.02
     - +0.02
   * - the tile's output buffer and its net to the port buffer
     - +1.12
     - +0.79
     - +0.94
   * - port buffer and last net
     - +0.05
     - +0.08
     - +0.06
   * - arrival, flat timing
     - 539.39
     - 501.16
     - 517.33
   * - arrival, view's session
     - 540.74
     - 502.25
     - 518.55

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Liberty session against the view's session
     - ``scan_out[27]``
     - ``scan_out[4]``
     - ``scan_out[5]``
     - ``fec_rel[229]``
   * - BUFx2 on ``dsp_clk``, into the port's net (flat, view's session)
     - 21.24
     - 21.24
     - 21.24
     - 21.24
   * - BUFx2 on ``dsp_clk``, into the model's 8.85 fF pin
     - 22.81
     - 22.81
     - 22.81
     - 22.81
   * - clock port to output, view's session
     - 519.50
     - 481.01
     - 497.31
     - 502.85
   * - clock port to output, the model's arc
     - 518.39
     - 480.15
     - 496.29
     - 502.12
   * - Liberty less view's session
     - +0.46
     - +0.71
     - +0.54
     - +0.83
   * - Liberty less flat timing, as the comparison reads it
     - +1.81
     - +1.80
     - +1.76
     - +0.83

These terms were checked and are not the cause:

* The load. The view's constraints keep ``set_load 10`` on the scan
  outputs, and the model's pin carries the last net's 9.49 fF, so the port
  buffer of ``scan_out[27]`` drives 19.49 fF in all three sessions.
* The output slew and the last net. The port buffer and last net differ by
  0.05 to 0.08 ps. The slew at ``scan_out[27]`` is 73.56 ps flat, 73.57 ps
  in the view's session and 73.14 ps in the Liberty.
* The derate. The model's early table holds underated times (545.67 ps
  for ``scan_out[27]`` at its slew and load), and the Liberty session's
  0.95 makes it 518.39 ps. The arc and its last net are derated as flat
  timing derates each stage.
* The parasitics. The view reads the top's SS SPEF that flat timing reads,
  and the last net takes 12.21 ps in both.
* The clock latency. The clock path is the same in both sessions up to the
  top's leaf buffer (134.30 ps at ``clkbuf_leaf_5_dsp_clk/A`` for
  ``scan_out[27]``).

Cause
-----

The scan outputs' own term sits where the tile's view meets the top's
wiring. In flat timing the tile's output buffer (``output286``, a BUFx2 in
``u_tile_6``) drives the whole net to the top's port buffer, the tile's
piece and the top's piece, 21.73 fF in all. It takes 61.22 ps and the wire
21.05 ps, 82.27 ps in all. In the view's session the tile is one Liberty
cell whose arc ends at its pin. The top's timer drives the top's net from
that pin as it would from a cell output. It reduces the net to an
effective load of 17.17 fF, reads the tile's table there (64.27 ps from
the buffer's input to the pin), and adds 19.11 ps of top wire from the
table's output slew, 83.38 ps in all. The tile alone on its own SPEF, with
16.97 fF on the pin and the same clock slew, gives 64.36 ps, so the tile's
view reproduces its own session and the error comes from joining the two
levels at a table. On the clock side the tile's view shows the top's leaf
buffer a lumped 14.2 fF in place of the tile's clock net with its
resistance, and the leaf buffer is 0.20 to 0.24 ps slower. Both make the
tile's scan outputs late, by 0.05 to 1.35 ps at SS over the 32 ports. The
earliest outputs read optimistic and the latest ones pessimistic (to
-3.56 ps at ``scan_out[31]``). The output term grows with the resistance
of the top's net, which agrees with the release 1.3 trials at
``scan_out[18]``, where the figure followed the route's resistance rather
than its coupling ("Crosstalk analysis and metal-only ECO of release
1.3", section "Hand-off comparison").

Only ports that reach a tile carry this term. The view's session equals
flat timing to 0.00 ps at every ``fec_*``, ``ahb_*`` and
``scan_out[36:32]`` output. At ``scan_in[31:0]``, which enter the tiles'
chains, it has the other sign for hold. With no driving cell on any port,
release-5's view is 0.17 to 0.26 ps pessimistic for hold there, and up to
0.25 ps optimistic for setup.

The common term is the port driver at the model's clock pin. The Liberty
cell's ``dsp_clk`` pin is a lumped 8.85 fF, and the constraints' BUFx2
takes 22.81 ps to drive it, where flat timing drives the port's net with
its resistance in 21.24 ps. The model's arc, which times the port's wire
from an ideal edge, gives back 0.73 to 1.11 ps of the 1.57 ps. What is
left makes the earliest time of nearly every output 0.4 to 1.0 ps late in
the Liberty, at SS and at FF. With the driving cell taken off the clock
ports in both sessions, the ``fec_*`` outputs read -0.45 to -0.01 ps
(f4-1). The data pins have the same term. It makes the input hold
requirements read optimistic, and the clock pin's term pulls them back
(at ``scan_in[31:0]`` the flat view reads up to 2.26 ps without the clock
ports' drivers and 1.27 ps with them). A Liberty pin carries one
capacitance and no resistance, so no view can hold this term, and it
stays. It is within the limit at every port.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Least to worst optimism at SS, ps (f4-1)
     - release-5's view
     - flat view
     - release-5's view, no drivers
     - flat view, no drivers
   * - ``scan_out[31:0]`` earliest
     - 0.64 to 1.81
     - 0.46 to 0.81
     - -0.21 to 0.97
     - -0.38 to -0.04
   * - ``scan_out[31:0]`` latest
     - -3.56 to -1.81
     - -1.36 to -1.10
     - -2.57 to -0.82
     - -0.37 to -0.11
   * - ``fec_*`` earliest
     - 0.39 to 0.83
     - 0.39 to 0.83
     - -0.45 to -0.01
     - -0.45 to -0.01
   * - ``scan_in[31:0]`` hold
     - -0.51 to 1.04
     - -0.31 to 1.27
     - -0.26 to -0.17
     - -0.01 to 0.00
   * - ``scan_in[31:0]`` setup
     - -1.58 to 0.32
     - -1.73 to 0.18
     - 0.05 to 0.25
     - 0.00 to 0.00
   * - every other input, setup and hold
     - -1.07 to 0.89
     - -1.07 to 0.89
     - -0.07 to 0.01
     - -0.07 to 0.01

Without drivers the flat view is at most 0.01 ps optimistic at any input
and optimistic at no output. The same held at FF, with
``scan_out[31:0]`` earliest at -0.28 to -0.01 ps.

Fix
---

``HANDOFF_VIEW_FLAT=1`` (``flow/common/handoff.mk``) writes the top's
view from the design that the comparison and the sign-off's flat timing
read: both levels' netlists with supplies, each tile's SPEF under its
instance, the top's SPEF and the mode's constraints without port drivers.
Each supply port takes the type of the cell pins it reaches, so the view
keeps its VDD and VSS supply pins and voltage maps. It is a setting and
not a plain bug fix. It changes every pin that reaches a tile
(``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``) and the clock pin's
pulse width and tree arcs (the rising minimum pulse width of ``dsp_clk``
at zero slew goes from 116.18 to 118.67 ps at SS), and release 1.3's
views must stay as they are. It is off by default. At 0 the views are
written as before, and f4-2 gave release-5's four views, eight port tables
and both reports byte for byte. The manifest's entries are unchanged at 0.
The setting is kept in a file of its own, so a change of it writes the
four views again. The 1.1 GHz speed grade's hand-off can take it from its
own make call.

Results
-------

Worst optimism in ps, positive where the Liberty is optimistic. "Before" is
f4-2, the same as release-5, and "after" is f4-3.

.. list-table::
   :header-rows: 1
   :widths: 34 20 11 11 12 12

   * - Check
     - Ports
     - SS before
     - SS after
     - FF before
     - FF after
   * - clock to output, earliest
     - ``scan_out[31:0]``
     - 1.81
     - 0.81
     - 1.63
     - 0.86
   * - clock to output, earliest
     - ``scan_out[27]``
     - 1.81
     - 0.46
     - 1.39
     - 0.77
   * - clock to output, earliest
     - ``scan_out[4]``
     - 1.80
     - 0.71
     - 1.26
     - 0.66
   * - clock to output, earliest
     - ``scan_out[5]``
     - 1.76
     - 0.54
     - 1.48
     - 0.84
   * - clock to output, earliest
     - ``scan_out[18]``
     - 1.69
     - 0.69
     - 1.14
     - 0.81
   * - clock to output, latest
     - ``scan_out[31:0]``
     - -1.81
     - -1.10
     - -0.94
     - -1.08
   * - input hold requirement
     - ``scan_in[31:0]``
     - 1.04
     - 1.27
     - 1.22
     - 1.42
   * - input setup requirement
     - ``scan_in[31:0]``
     - 0.32
     - 0.18
     - -0.36
     - -0.55
   * - clock to output, earliest
     - ``fec_*``, ``ahb_*``, ``scan_out[36:32]``
     - 0.95
     - 0.95
     - 1.03
     - 1.03
   * - every check
     - every port
     - 1.81
     - 1.27
     - 1.63
     - 1.42

f4-3's reports::

    corner  check                        ports     mean    least    worst  at port
    SS      input setup requirement        329     0.56    -1.73     0.80  eq_dfe[34]
    SS      input hold requirement         329    -0.71    -0.97     1.27  scan_in[5]
    SS      clock to output, latest        464    -1.56    -1.75    -1.10  scan_out[4]
    SS      clock to output, earliest      464     0.52   -12.50     0.95  ahb_hrdata[2]
    FF      input setup requirement        329     0.61    -1.91     0.93  eq_sample[150]
    FF      input hold requirement         329    -0.81    -1.11     1.42  scan_in[5]
    FF      clock to output, latest        464    -1.32    -1.58    -1.08  scan_out[18]
    FF      clock to output, earliest      464     0.65    -8.07     1.03  ahb_hreadyout
    handoff_compare: 3172 passed, 0 failed

The shift mode's comparison gave the same worst figures at the scan ports
and also passed 3,172 checks. Its ``scan_en`` setup went from 0.19 to 0.00 ps
at SS and from -0.22 to -0.38 ps at FF. No other port or check changed by
as much as 0.01 ps in either mode.

The scan outputs now read 0.46 to 0.81 ps at SS, in the band of the
``fec_*`` outputs, and what is left of them is the common driver term. The
fix does make one group read worse. The hold requirement of
``scan_in[31:0]`` rises by up to 0.28 ps at SS and 0.33 ps at FF, to
1.27 ps and 1.42 ps at ``scan_in[5]``. This is the tile view's pessimism
at these inputs going away, which had hidden part of the driver term
there. Without drivers the flat view is exact at these inputs within
0.01 ps.

Each flat view took 30 to 37 s and 1.6 GB on 4 threads, against about 5 s
from the layout. f4-3 wrote the four views and ran their comparisons in
2 min 11 s, and a second run of it wrote the same four views byte for
byte.

f4-4 failed every bad input as required, the new one included::

    FAIL SS cw_lock setup: the Liberty is 30.75 ps optimistic (-159.86 against -129.11 ps flat)
    FAIL SS scan_in[5] setup: the Liberty is 28.27 ps optimistic (-79.44 against -51.17 ps flat)
    Abstract: port cw_lock has no pin
    Port timing: 160 loaded drivers unannotated and 0 partially
    Liberty: u_tile_0 holds no cells, so the tile's netlist did not link under it

The writer also stopped, by hand, on the top's netlist without supplies
(``Liberty: no port of pam4_mlsd reaches only supply pins``).

Not run or not checked
----------------------

* ``make handoff`` as a whole with the setting on. Extraction, netlists,
  constraints, the abstract, the tile's views and the manifest file were
  not rewritten; f4-2 and f4-3 took release-5's. The manifest's entries
  were printed from make at both settings.
* The stage breakdown was made at SS in the functional mode only. The
  runs without drivers were made at SS, and at FF with every driver off,
  in the functional mode.
* The flat view's area reads 42,851.737 um2 against 42,851.735 um2 from
  the layout. Its other pin and cell attributes were compared by text, not
  read by another tool.
* The driver term was not removed. It would need a view that knows the
  user's driver and the port's resistance.
* The top's own timing still reads the tile's view and carries the same
  term at the tiles' scan outputs. Flat timing, which reads the netlists,
  does not.
* Two outputs read far more pessimistic than the rest in the functional
  mode: ``ahb_hreadyout`` by 12.50 ps at SS, where its flat path starts at
  the AHB reset synchronizer, and ``ahb_hrdata[24]`` by 8.07 ps at FF.
  They were not examined.
* The 1.1 GHz speed grade's hand-off was not written.
