Design review
=============

R1 to R8 are faults found in the plan before design work, each with a
failing case; the plan was changed before the RTL was written. A second
reading of the plan added R9 and R10, and the layout work added R11. A
reading of the landed runs and scripts added R12 to R19, which concern the
layout flow, the constraints, the views and the checks rather than the
plan. The last column names the test or run that must show the fix; its
state is given in "Status" below the tables.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The codeword phase was given on input beats, which the FEC never
       sees. It sees output beats about 25 cycles later, by a count that
       varies with the valid pattern. One beat off moves every codeword by
       64 bits and nothing decodes.
     - high
     - Every beat is numbered modulo 85 at the input and carries its number
       to ``fec_beat``. The FEC answers with ``cw_beat`` and ``cw_offset``,
       constant while ``cw_lock`` is high, and the realigner frames from the
       next beat with that number.
     - bench ``lock``; bench ``workload``
   * - R2
     - Branch metrics carried through the tile pipeline: 86 sets of
       16 x 7 bits, about 9,600 scan flops in one tile, more area than the
       tile's outline.
     - high
     - The pipeline carries the 6-bit samples, and each step computes its
       32 branch metrics one cycle ahead.
     - first tile synthesis (cell count and area)
   * - R3
     - Writes after a commit changed the registers being sent; an AHB reset
       during the handshake loaded a mix of defaults and old values; one
       load switched levels, B, S and E at once while about 14 beats were
       in flight.
     - high
     - Staging copy and commit copy, the latter changed only with no
       handshake open and kept through an AHB reset alone. The first beat
       under a new configuration is tagged, the tiles keep two level banks
       selected per beat, E switches with the next codeword, and
       ``CFG_BEAT`` gives the tagged beat.
     - bench ``commit``
   * - R4
     - Clock gates enabled by valid blocked the synchronous reset. With
       B = 15, S = 3 and a disagreement at symbol 31 before a reset in
       traffic, the first beat after it had 30 reliabilities shifted.
     - high
     - Every gate's enable includes the reset, and all state that spans
       beats is cleared by it.
     - bench ``dsp_reset``
   * - R5
     - The first address phase after ``ahb_rst_n`` rose was dropped with
       an OKAY response; an AHB reset during a log read completed it with
       0; a dsp reset just after the acknowledge gave OKAY with 0 or ERROR
       at random.
     - high
     - Address phase in flops without reset and ``ahb_hreadyout`` low
       until the internal reset ends. The dsp side clears its acknowledge
       and word only once the request is low. A transfer to the dsp domain
       in or entering its reset ends with ERROR.
     - bench ``ahb_reset``
   * - R6
     - With 9-bit modulo path sums, levels -64 where the previous or
       current level is 3 and 31 elsewhere, and every sample 31, the best
       path (sum 0) lost to level 3 (sum 285, read as -227).
     - medium
     - Forward and backward metrics are taken relative to their state 0
       before they are added, in 11-bit signed arithmetic.
     - bench ``overflow``; model self-test
   * - R7
     - A beat waits in the feeder and the realigner for its successors, so
       a gap adds to its latency, and a stream that stops leaves its last
       beats unwritten.
     - medium
     - The latency bound is stated for the equalizer's rate pattern. Held
       beats wait for their successors with no flush, exactly as the model
       does.
     - bench ``workload`` (figures); bench ``gaps``
   * - R8
     - A histogram read word by word spans two or three codewords, whose
       bins do not add up to 544.
     - medium
     - A snapshot is taken at each codeword's end, and a read of ``HIST0``
       copies it whole to the AHB side; ``HIST_INFO`` names its codeword.
     - bench ``hist``
   * - R9
     - After a reset of the dsp domain alone, the FEC still holds
       ``cw_lock`` with its old phase. Beat numbers restart at 0, so that
       phase now frames 84 of 85 alignments wrongly, while the model,
       restarting the same way, agrees with the hardware.
     - high
     - Lock is disarmed by the reset and armed only by a beat with
       ``cw_lock`` low, so a lock held through the reset is ignored. The
       FEC must drop lock and search again after such a reset.
     - bench ``lock`` (lock held high through a dsp reset)
   * - R10
     - The order of the two Gray bits within ``fec_data`` was not stated.
       Levels 1 and 3 come out exchanged for an FEC that reads the left bit
       first, and a model and bench written from the same table agree with
       the hardware.
     - high
     - The left Gray bit is first in time and goes to ``fec_data[2q]``, the
       right one to ``fec_data[2q+1]``, with the reliabilities and erasure
       flags in the same order.
     - bench ``gray`` (expected beat typed in from the table); model
       self-test

   * - R11
     - The log SRAM turned R90, as planned, put its M4 signal pins across
       the M4 tracks, where the router cannot reach them (found while the
       top was taken to routing).
     - high
     - The log SRAM stands upright and mirrored (MY) at the east end of
       the west column, where the spine carries fewest horizontal wires,
       with its pins facing east; the spine grows to 42.656 um for it. The
       floorplan script fails if any SRAM pin lies off its layer's tracks.
     - top routing and sign-off (``runs/top_signoff.rst``); floorplan check

Flow and checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R12
     - The target script passed the tile at 58.5% utilization against a
       band of 51% to 64% that the specification does not give, and the
       outline search took a die one M6 track larger than the smallest
       that holds the cells at 54% (53.2% used).
     - medium
     - The plan defines tile utilization (the floorplan's cells, every
       flip-flop at scan size, over the core) and the script holds it to
       at most 54% with the outline one track lower above 54%; the routed
       figure is reported beside it. The outline search starts below the
       smallest die. The script fails on a floorplan with its top row
       taken out.
     - ``make targets``, ``make targets-bad-inputs``
   * - R13
     - Hold repair added 2,571 cells to each tile: 1,428 on scan hops,
       537 behind input ports with a minimum delay of 0, 606 on
       register-to-register paths.
     - medium
     - Chains are restitched by clock net once the tree stands (hops
       between clock nets 2,522 to 311), the tile's input minimum delays
       come from the top's flat timing (15 ps on ``win_*``, 40 ps on
       ``cfg_*`` and the reset), and hold repair may use the kit's hold
       buffers. The register-to-register group remains (see
       ``runs/closure.rst``).
     - tile-route-2: 1,314 hold cells (166 on hops, 209 at inputs,
       939 between registers)
   * - R14
     - The layout flow timed ``scan_en`` as data at the 1 ns functional
       period, so every stage report at the top carried 514 failing
       endpoints (WNS -492.5 ps) that neither mode has, and repair spent
       cells on them.
     - medium
     - The flow holds ``scan_en`` low in the functional mode and times it
       in the shift mode only, repairing both modes together from the
       clock tree on. Its tree comes from the electrical limits, and an
       input left unbuffered by case analysis gets a port buffer.
     - top-route-2 stage reports: no failing endpoint from ``scan_en``
   * - R15
     - The plan gave the top's own logic as about 16,000 cells; synthesis
       gave 23,665 and layout took it to 48,977, with no account of the
       added cells.
     - low
     - The plan gives the top at about 24,000 cells from the per-unit
       counts. ``scripts/added_cells.tcl`` counts added cells by purpose
       and by the bus at the root of their chain; the groups caused by
       flow settings were reduced.
     - ``runs/closure.rst`` (top-route-1 against top-route-2)
   * - R16
     - Mutants survived the benches: tile 3 of 30 and 4 of 20 in control,
       top 2 of 30 and 5 of 20.
     - medium
     - Directed cases and checks were added to the benches, and each
       mutant that no input sequence can show at a port or register is
       listed in the test plan with its argument.
     - sign-off ``mutants`` of both levels; ``tests/README.rst``
   * - R17
     - The tile's Liberty views were 12 to 15 ps optimistic at its inputs
       against flat timing, because they were written without the
       derates and the top derates only their delay arcs, not their setup
       and hold checks.
     - high
     - The views keep the derates of the constraints. The top's hand-off
       Liberty is compared with flat timing at every port and fails above
       2 ps of optimism.
     - ``make flat-timing``; ``make handoff`` (handoff-1)
   * - R18
     - The top's IR result rests on feed points that stand for a bump
       array, which integration was not told to provide.
     - medium
     - The integration notes state the supply connections per rail (pitch,
       size and the M9 straps they land on) as a requirement.
     - ``doc/integration.rst``, section on supplies
   * - R19
     - The tools notes quoted a log line with an absolute path of a build
       machine.
     - low
     - The line is quoted relative to the checkout.
     - ``tools/README.rst``

Status
------

Every bench run named above passes bit-exactly against the reference
model in the sign-off command's bench check (twelve runs with the
``stress`` run), on the RTL and, in the gate-level check, on the
synthesized and final netlists. The model's self-test covers R6 and R10 as
well. R2 is covered by the first tile synthesis (4,949 flops at OVERLAP 6,
record ``runs/tile_first_synthesis.rst``). The top's mutant check catches
28 of 30 mutants over all modules and 15 of 20 in control logic with these
runs.

The release run (release-1, ``runs/release.rst``) shows R12 to R18: the
target script passes the tile at 53.99% at the floorplan and failed on the
floorplan with a row taken out; the tile has 1,314 hold cells; no stage
report carries a path from ``scan_en``; the top's added cells are counted
by purpose in ``runs/closure.rst``; the tile's mutants are all caught (30
of 30 and 20 of 20) and the top's seven survivors are argued in
``tests/README.rst``; and the tile's views agree with flat timing on
average within 1.6 ps at its inputs; the largest differences left, up
to 17.7 ps at scan pins reached from top ports, come from the register
that stands for the mean clock arrival in each session, not from the
views. The tile's 939 register-to-register hold cells, which come from the
data flow, stay.
