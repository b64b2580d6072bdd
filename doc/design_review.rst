Design review
=============

R1 to R8 are faults found in the plan before design work, each with a
failing case; the plan was changed before the RTL was written. A second
reading of the plan added R9 and R10, and the layout work added R11. A
reading of the landed runs and scripts added R12 to R19, which concern the
layout flow, the constraints, the views and the checks rather than the
plan. A reading of release 1.0 for area and power added R20 to R25, and
the first release run of 1.1 added R26. The review of the ECO plan of
release 1.2, made from the specification and that plan alone,
added R27 to R36, and a reading of release 1.1 added R37 to R39. A
reading of release 1.2 added R40 to R42, and the review of the crosstalk
method and metal-only ECO plan of release 1.3, made from the specification
and that plan alone, added R43 to R55. The review of the 1.1 GHz speed
grade's plan added R56 to R58, its first bench run R59, a reading of
release 1.3 R60 to R68, the grade's crosstalk bound R69, a reading of
release 1.4 R70, and simulation of the top at its ports R71 and R72, with
a new failing case of R5. The last column names the test
or run that must show the fix; its state is given in "Status" below the
tables.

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
       until the internal reset ends. The reset clears a captured address
       phase at its edges with ``ahb_hready`` low, but not at the first one
       after the capture, which is the transfer's own wait state. So a
       transfer taken at one of the reset's last two edges, once
       ``ahb_rst_n`` has risen, is served, and a data phase open earlier is
       abandoned, with ``pending`` known from the reset's second edge on.
       The dsp side clears its acknowledge and word only once the request is
       low. A transfer to the dsp domain in or entering its reset ends
       with ERROR.
     - bench ``ahb_reset`` with its ``ahb_reset_capture`` part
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

Area, power and release
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R20
     - Layout added 14,559 repeaters to the top for slew, load and length,
       and its buffers drew 7.0 of the top's own 13.6 mW. Repair at global
       route put 10,068 buffers into 8,751 nets against crosstalk on nets
       into or over the tiles, which no limit asks for. Repair after
       placement put 5,376 into 1,776 nets, pricing every wire at the
       32.3 ohm/um of M2 and M3 while the spine's long nets route on M4 to
       M7 (17.7 ohm/um on average over 50 um).
     - medium
     - The router's noise cures are off at the top (a setting under
       ``tools/``), and the asynchronous reset nets are routed at double
       spacing instead. Signal wires are estimated with the values of M4
       and M5 at placement, and with the platform's extraction rules from
       the tree on.
     - ``runs/top_area.rst``; release-3 (``scripts/added_cells.tcl``)
   * - R21
     - The top's global-route stage added about 3,000 hold cells, about
       five for each end under the margin. It barred the kit's hold
       buffers again and took plain buffers, and its estimate of the tree
       from layer values put the registers' clock 24 ps late with 7.4 ps
       of spread, so hold repair paid for skew that the routed top does
       not have.
     - medium
     - Hold buffers are allowed at global route, and the estimates after
       the tree follow the extraction rules (arrivals within 1.4 ps of
       extraction). The repair's padding of ends that meet the margin
       stays, since without it sign-off hold fell to +2.1 ps.
     - ``runs/top_area.rst`` (top-area-4 to top-area-8); release-3
   * - R22
     - The tile kept 939 hold cells between registers under separate
       clock gates, which the closure record left to the data flow. The
       18 gates sat two buffers below the root, so neighbouring registers
       under two gates shared only 25 to 50 ps of a 120 ps tree at FF, and
       the 5% derates on the rest took the hold margin (768 ends under it
       as built, 20 without derates).
     - medium
     - Each gate is copied for every cluster of at most 32 of its
       registers and placed at the cluster's centre, the tree is built
       on the clock port's net alone, and copies and leaf buffers are
       sized to the slew aim. The skew bound is 30 ps, so that the tree
       builder does not pad the tree.
     - ``runs/tile_hold.rst``; release-3
   * - R23
     - The top's power was given as one figure, in which the SRAMs count
       twice (their Liberty power and the assumed power of the limits),
       so a recovery on the logic could not be measured.
     - low
     - ``scripts/power_groups.py`` splits the sign-off power into the
       tiles, the SRAMs by Liberty, the SRAMs as planned and the top's own
       cells by purpose, fails where the groups do not add up, and runs in
       ``make signoff``.
     - ``make power-groups``, ``make power-groups-bad-inputs``; release-3
   * - R24
     - The README named release 1.0 by a tag, which a fresh clone does
       not carry.
     - low
     - Each release is named by its commit in the README and in
       ``runs/releases.rst``.
     - ``runs/releases.rst``
   * - R25
     - The release-1 run had no locked files beside its checkout, so the
       sign-off command compared none (``lock`` N/A).
     - medium
     - The release run of 1.1 is made in a clean checkout with the locked
       files beside it.
     - release-3 (``runs/release_1_1.rst``)
   * - R26
     - Placement drew the buffer on each port's net up to 40 um from its
       pin once the noise cures no longer pulled it back. The wire from
       pin to buffer then lay inside the top's Liberty model, whose hold
       requirement at the equalizer inputs came out up to 10.4 ps
       optimistic against flat timing (165 port checks over 2 ps in the
       hand-off of release-2, 163 of them input hold).
     - high
     - Before the clock tree, the buffer or repeater on each port's net
       is moved to the core's edge beside its pin and kept there.
     - ``make handoff``; release-3
   * - R27
     - ECO plan: the new registers hang on clock leaves of old registers
       (``CW_COUNT`` and the snapshot, ``T``), and nets of old gates gain
       loads, so old paths launched or captured there move. A repair held
       to the new paths alone leaves them. Seen in the first layout of the
       ECO: ``thr_t[0]/SI`` fell to +1.7 ps hold at FF when five new
       registers joined its leaf.
     - high
     - The repair takes every endpoint after a new cell, after an old
       driver whose net changed, and every input of a register on a clock
       leaf that gained registers. Old cells stay locked and untouched, so
       only new cells are sized and nets buffered. Every path is then timed
       by the sign-off in both modes at every corner. The count is formed
       by a one-hot select beside ``T``, not a mux after it.
     - ECO stage timing; ``pam4_mlsd_eco`` slack; flat timing; release-4
   * - R28
     - ECO plan: the frozen placement counts every swept gate of release
       1.1 as a change, so the table cannot hold with the new cells alone
       as exceptions, and a loose pattern would also excuse a cell removed
       by mistake.
     - medium
     - The swept gates are listed by name in the frozen table, written
       from the ECO's report and checked against it (``make eco-frozen``,
       with a bad input that must fail). Only cells whose outputs drive
       nothing are swept, never a register, a macro, a cell without
       outputs or a cell of the ECO.
     - ``pam4_mlsd_eco`` frozen; ``make eco-frozen``
   * - R29
     - ECO plan: copying whole fan-in cones rebuilds unchanged logic, about
       850 cells before repair for the read mux, the AHB read data and the
       new logic, against the goal of 1,000 added cells.
     - medium
     - A cone stops at any net that an old gate of the routed database
       already computes, found by simulation on uniform and biased
       patterns, among old gates that still serve unchanged points.
       Equivalence of the routed netlist proves every match. Two faults of
       the first matches were caught that way: an old gate of the read
       data that differed only at 0x098, and a gate of the threshold
       compare that differed only at saturation.
     - ``make eco-equivalence``; ``pam4_mlsd_eco`` goals
   * - R30
     - ECO plan: a run cannot reach the accumulator's upper carries (over
       2,000 codewords for bit 16), and with E = 0 the count stays 0, so a
       cut upper carry passes every run.
     - medium
     - The bench's fault cuts the carry into bit 3, which the runs reach.
       The patched vectors give every run but commit, overflow and gray
       codewords with symbols below T, so that the count is not 0. The upper carries are covered by equivalence of the
       netlist, not by simulation.
     - ``pam4_mlsd_eco`` faults; bench
   * - R31
     - ECO plan: drops, E switching and the snapshot edge are shown by
       runs (``lock``, ``params``, ``hist``) that did not read the new
       register, so a count that also took dropped codewords would pass.
     - medium
     - The bench reads ``ERASED_COUNT`` with the other status words at
       every hold point and run end, so every run that compares status
       compares it.
     - bench, every run
   * - R32
     - ECO plan: a write to 0x098 while ``DSP_READY`` is 0 was left
       undefined.
     - low
     - The widened decode treats 0x098 as the other dsp-domain registers:
       any transfer ends with ERROR while ``DSP_READY`` is 0, a write is
       otherwise ignored with OKAY. Stated in the interface specification
       and written in the ``dsp_reset`` run.
     - bench ``dsp_reset``
   * - R33
     - ECO plan: the interface specification still called 0x098 unmapped,
       and software cannot tell release 1.1 (0 with no wait state) from
       1.2.
     - low
     - The register table marks ``ERASED_COUNT`` as present from release
       1.2 and says what 1.1 returns there. No release field was added.
     - review of the interface specification
   * - R34
     - ECO plan: ``CW_COUNT`` and ``ERASED_COUNT`` are read by two
       handshakes, so a pair can straddle a counted codeword.
     - low
     - Stated in the table of requests that meet: differences over many
       codewords are exact, a single pair is not.
     - bench ``hist`` and ``workload``
   * - R35
     - ECO plan: new registers under the prefix ``eco_`` would no longer
       pair by name with the netlist of synthesis.
     - low
     - The new registers keep the names synthesis gave them, and only
       combinational and repair cells take the prefix.
     - ``make eco-equivalence``; ``pam4_mlsd_eco`` equiv
   * - R36
     - ECO plan: the spliced chains change length, and patterns made for
       1.1 would be misaligned.
     - low
     - The chain lengths after the ECO (1,977 on chain 34, 1,976 on chains
       32, 33 and 35) are in the integration notes, and the scan
       shift check reads them from the ECO's own report.
     - ``make scan-top``; release-4
   * - R37
     - Release 1.1: the router's noise cures are off at the top and the
       sign-off has no noise or crosstalk-delay check, but neither the
       integration notes nor the README said so.
     - medium
     - Both say that no crosstalk analysis was run, which nets lost their
       cures, that the reset nets are routed at double spacing instead,
       and where long buses run side by side at minimum spacing on M6 and
       M7 (``make parallel-runs``).
     - crosstalk-1.1; ``runs/crosstalk.rst``
   * - R38
     - Release 1.1: the top's Liberty was written and compared in the
       functional mode only, while chip integration times scan shift at
       100 MHz through ``scan_in``, ``scan_out`` and ``scan_en``.
     - medium
     - The shift mode's Liberty at SS and FF is written and compared
       against flat timing in the shift mode, as the functional one is.
     - handoff-shift; ``make handoff``; release-4
   * - R39
     - Release 1.1: its release record gave slacks but no paths.
     - low
     - ``make worst-paths`` writes the worst setup path at SS and hold path
       at FF of each level and of flat timing, and the release record of
       1.2 gives them before and after the ECO.
     - ``runs/release_1_2.rst``

Crosstalk and metal-only ECO
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R40
     - Release 1.2: the hand-off miss at ``scan_out[18]`` was fought at the
       aggressors. Three layouts changed the spacing of the ECO's own nets,
       and the carry chain paid for it, while the victim, the 121 um net
       from ``u_tile_4``'s ``scan_out[2]`` to the port's buffer, had no
       rule.
     - medium
     - Every scan output net within 0.5 ps of the limit (fourteen nets)
       keeps its wires under triple spacing, with its neighbours routed
       again around it. Kept, the victim still read 2.01 ps, so it is
       routed again at triple spacing on M4 and M5, where it reads 1.69 ps
       and the worst port 1.81 ps (hand-1 to hand-4).
     - ``make handoff`` on the metal-only top; release-5
   * - R41
     - Release 1.2: no run takes ``ERASED_COUNT`` past bit 6, so its upper
       carries were shown by equivalence alone.
     - medium
     - The ECO bench's ``params`` run ends on a channel that erases 31
       symbols a codeword and counts to 2,119, reading the register
       against the model after the first carry into each of bits 7 to 11
       and every 500 cycles. A fault with the carry into bit 11 cut
       (``tests/faults/erased_carry_high.patch``) fails it, and the other
       runs alone pass with it.
     - sign-off ``faults`` of ``pam4_mlsd_eco`` and ``pam4_mlsd_metal``
   * - R42
     - Release 1.2: the integration notes and README said only that no
       crosstalk analysis had been run.
     - low
     - Both give the bound's and the estimate's method and figures for
       releases 1.2 and 1.3, and what they leave out.
     - ``doc/integration.rst``; README
   * - R43
     - Plan review: glitches on data nets were never judged, on the reason
       that the bound covers them. It does not cover a quiet net, nor nets
       that no path times: ``scan_en`` held at 0 in the functional mode
       and running over a tile, the SRAMs' enables, a synchronizer's first
       stage.
     - high
     - The estimate also judges nets that a mode holds constant
       (``scan_en``, ``scan_mode`` and their buffer trees), nets into a
       synchronizer's first stage, and nets into the SRAMs' write, read
       and chip enables.
     - ``make glitch-top``, ``glitch-tile``; bad input ``static_coupling``
   * - R44
     - Plan review: over a tile a top M6 wire runs on a reserved track
       between the tile's own wires, which a top ECO cannot move, and
       there is no other layer along x and no supply wire to shield with.
     - high
     - Stated in the plan: couplings onto tile wires are cured only where
       the top's wire can leave the tile. No shield is drawn (V7 stays
       frozen). The over-tile couplings stay in the bound and the
       estimate.
     - ``make tile-coupling``; runs record
   * - R45
     - Plan review: the ECO works on the top alone, but the bound and the
       estimate report tile nets too.
     - high
     - Each miss is classed as a top net, a tile net with a top aggressor,
       or a tile net with tile aggressors only. The last class has no cure
       at the top and stays open with its figure.
     - runs record; ``signoff/pending``
   * - R46
     - Plan review: the release did not require the bound or the estimate
       to pass, and a neighbour moved by the ECO could newly fail.
     - high
     - The release run runs ``make crosstalk`` and ``make crosstalk-1-2``
       on the whole die, not on the changed nets alone, and a miss stays
       open in ``signoff/pending`` with its figure. The sign-off's frozen
       check records every rerouted net.
     - release-5
   * - R47
     - Plan review: a factor of two and zero is no bound for an aggressor
       much faster than its victim (the factor can reach three and minus
       one).
     - medium
     - Stated as left out of the bound. Not corrected.
     - none; open
   * - R48
     - Plan review: the timer credits back the crosstalk on the common clock
       path for setup too, although the launch and capture edges are a
       cycle apart.
     - medium
     - Measured on the worst setup path: the credit is 13.8 ps under the
       bound against 11.3 ps on the normal extraction, so 2.5 ps of it is
       crosstalk. Stated, not taken off the figures.
     - metal-4 (``runs/crosstalk_1_3.rst``)
   * - R49
     - Plan review: hold is judged at FF alone, while the specification
       asks for hold at SS and FF.
     - medium
     - The bound reports hold at SS beside the judged figures. Flat timing
       on the normal extraction already fails on any negative hold at SS.
     - ``make crosstalk-bound``; ``make flat-timing``
   * - R50
     - Plan review: a net that crosses the tile boundary was estimated in
       two halves, with an ideal port driving the tile's half.
     - medium
     - At the top, a net into a tile pin takes the tile's own net behind
       the pin (coupling, capacitance, resistance), and a net driven by a
       tile takes the driving cell inside the tile. At the tile, an input
       port is held by a stated driver (BUFx2), never by 0 ohm.
     - ``make glitch-top``
   * - R51
     - Plan review: the SRAMs' delay tables do not grow with load, and the
       smallest margin of the standard cells is no bound for an SRAM pin.
     - medium
     - SRAM pins take a stated margin of 10% of the supply, marked as an
       estimate, and their holding resistance comes from the transition
       table. The bound's blindness on SRAM outputs is stated.
     - ``make glitch-top``
   * - R52
     - Plan review: the over-tile estimate puts its capacitance at the load
       pins, has no crossing coefficient in the rules, misses wires beside
       the tile and does not say how the mirrored tiles are handled.
     - medium
     - The crossing coefficient is the fringe that the rules give an
       isolated wire to a plane, which leans high. Top wires beside a
       tile's edge are counted on M4. Each instance's orientation is
       applied, and no top shape overlaps a tile shape of another net.
       The placement at the load pins is stated.
     - ``make tile-coupling``
   * - R53
     - Plan review: the 2.01 ps at ``scan_out[18]`` is an error of the
       views, not of crosstalk, and a least length would make it worse.
     - medium
     - No port net gets a least length. The victim was tried kept (2.01
       ps), routed again at the default rule (2.28 ps), on M6 and M7 (2.05
       ps) and on M4 and M5 (1.69 ps), which is delivered.
     - ``make handoff``; release-5
   * - R54
     - Plan review: the frozen table does not hold the clock wiring or the
       lower layers of the grid, and its start is a rebuilt release 1.2.
     - medium
     - The ECO stage compares every supply shape before and after and
       lists each kept net that the router moved (clock nets among them)
       with its length. The release run checks that release 1.2's final
       DEF, database and GDS rebuild byte for byte.
     - ``make metal-layout``; release-5
   * - R55
     - Plan review: the extraction writes couplings under its threshold as
       ground, so the bound neither doubles nor drops them.
     - low
     - Stated as left out of the bound.
     - none; open

1.1 GHz speed grade
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R56
     - Grade plan review: the testbench checks every stage's cycle exactly,
       so a stage added to reach 1.1 GHz fails it even within the 34-cycle
       latency and 8-beat exit bounds.
     - high
     - The grade keeps release 1.2's cycle behaviour. Both levels closed
       at 908 ps by synthesis and repair alone (threshold voltage and
       sizing), so the grade has no RTL patch and no retiming.
     - the grade's workload and log runs at 908 ps on its RTL and netlists;
       ``signoff run signoff/pam4_mlsd_1100.toml``
   * - R57
     - Grade plan review: a 909 ps clock cannot be simulated exactly at the
       testbench's 1 ps resolution, and its aimed reads drift by a cycle
       within about 455 cycles.
     - medium
     - The period is 908 ps in the constraints, the design descriptions and
       the testbench, and CI runs the grade's bench at both levels. This
       assumed that the period changes the aimed reads only through the
       drift. They also depend on the phase of ``ahb_clk`` against
       dsp_clk, which R59 fixes.
     - ``make ci``
   * - R58
     - Grade plan review: the power-groups check holds the top's own cells
       to the 1.0 GHz bound of 11.87 mW, which a clock 10% faster cannot
       meet.
     - medium
     - With ``GRADE=1100`` the check reads the grade's limits and tile run
       and holds the top's own cells to 13.06 mW, the bound scaled by the
       clock.
     - ``make GRADE=1100 power-groups``
   * - R59
     - Grade, first bench run: at 908 ps the ``hist`` run fails its first
       aimed HIST0 read. The testbench aimed a read with a fixed fetch of 8
       dsp_clk cycles after the AHB address phase, true on its two clock
       phases at 1.0 GHz. At 908 ps the AHB clock's phase against dsp_clk
       moves by 224 ps every cycle, and the fetch came in cycle 798, aimed
       at 797 (grade-probe-1). The fixed fetch holds only where the address
       phase falls 0.10 to 0.448 ns after a dsp_clk edge. The first
       version of this row gave 0.22 ns as the upper end, worked out from
       that run; the rule below gives 0.448 ns. The same testbench fails
       at 1.0 GHz with ``ahb_clk`` started at 0.30 ns instead of 0.37 ns
       (aim-2).
     - high
     - The interface description gives the read crossing's timing as a
       rule on clock edges, with a window around each dsp_clk edge in
       which the synchronizer's first stage can take the request on either
       of two edges, derived from each final layout. The testbench
       computes each aimed read's fetch cycle from that rule and the edge
       times it sees, and aims no read whose request edge lies in the
       window. A plusarg sets the start of ``ahb_clk``. The ``hist`` and
       ``log`` runs pass with ``ahb_clk`` started at eight points over one
       dsp_clk period on the RTL at both periods and on the grade's final
       netlist, and two faults on the read request's synchronizer fail the
       ``hist`` run at both periods.
     - aim-1 to aim-5; ``make bench-phases``, ``make GRADE=1100
       bench-phases-netlist``, ``make aim-compare``, ``make
       crossing-window``
   * - R60
     - Reading of release 1.3: the metal-only ECO reports 5,788 nets
       rerouted, and 1,834 of them were neither routed again by its list
       nor listed as kept nets that the router moved.
     - medium
     - ``make metal-changes`` classifies every changed net by cause from
       the two DEFs and matches the sign-off's count: 3,515 routed again,
       219 kept and moved, 200 kept with their rule written anew, 1,836
       moved off new wires of listed nets, 18 with no cause found (12 of
       them a minimum-area patch only). The record's 1,834 was wrong.
     - f12-1, f12-4
   * - R61
     - Reading of release 1.3: ``metal_moved.txt`` misses five kept nets
       whose wires moved at the same length and shape count, and lists 18
       that did not move.
     - low
     - The per-net list of ``make metal-changes`` replaces it for the
       integrator.
     - f12-1
   * - R62
     - Reading of release 1.3: 629.8 um of the kept victims' M6 and M7 wire
       at triple spacing and 271.9 um at double still run at minimum
       spacing. The router laid 577.6 um of new wire beside kept wire
       without the kept net's spacing, and wrote the kept wire there
       without its rule; 159.9 um is kept wire that it moved and 153.1 um
       pin access. None lies beside the tiles' wires or the straps.
     - high
     - A metal-only ECO cannot hold a kept net's spacing against new
       wires, so the grade's clock nets carry their rule from the first
       global route and are never kept under a later one. ``make
       clock-spacing`` reports every clock wire closer than its rule, by
       cause, on any routed top.
     - f12-2, f12-3; ``make GRADE=1100 clock-spacing``
   * - R63
     - Reading of release 1.3: 57.1 um of kept clock wire on the reserved
       M6 tracks runs at minimum spacing to the tiles' own wires, which
       the top cannot move.
     - medium
     - None at the top; the coupling stays in the crosstalk bound through
       the over-tile estimate.
     - f12-2
   * - R64
     - Reading of release 1.3: every scan output's Liberty reads 1.4 to
       2.0 ps optimistic at SS. The top's view is written through the
       tile's view, so the top's timer drives the top's net from the
       tile's output pin as a table and the tile's clock pin as a lumped
       load; the scan outputs come out 0.05 to 1.35 ps late at SS.
     - medium
     - ``HANDOFF_VIEW_FLAT=1`` writes the top's views from both levels'
       netlists with each tile's SPEF under its instance, as flat timing
       reads them; the scan outputs fall to 0.81 ps at SS and 0.86 ps at
       FF on release 1.3's files. Release 1.3's views stay as they were
       written, and the grade's are written this way.
     - f4-1 to f4-4; ``make GRADE=1100 handoff``
   * - R65
     - Reading of release 1.3: the integrator's port driver sees a view's
       pins as lumped capacitance, where flat timing sees the net with its
       resistance; every output's earliest time reads 0.4 to 1.0 ps
       optimistic, and input hold up to 1.27 ps.
     - low
     - None possible in a Liberty view. The term is stated in the
       integration notes and is within the 2 ps limit.
     - f4-1, f4-3

   * - R66
     - Reading of release 1.3: under the crosstalk bound the setup paths
       into the tiles read -13.6 ps, against -4.9 ps in 1.2. The ECO
       routed three nets of the reset tree again onto M2 to M4 (+4.2 ps),
       and two top wires again onto reserved M6 tracks beside the pin-edge
       nets of ``u_tile_2`` and ``u_tile_7`` (+11.8 ps, which the bound
       gives every tile copy).
     - medium
     - The grade keeps top M6 out of a 5 um band along each tile's pin
       edge and routes the reset tree into the tiles at the reset nets'
       double spacing from the first route. The route guide that would
       keep that tree on M4 to M7 was not tried.
     - f3-3; grade-xt-2
   * - R67
     - Reading of release 1.3: under the bound the hold paths out of the
       tiles read -20.7 ps, against -13.7 ps in 1.2, because the ECO's
       router moved two kept clock nets of ``u_burst``'s capture branches
       (``clknet_leaf_19_dsp_clk``, ``clknet_0__09169_``).
     - medium
     - The grade's clock nets are routed at triple spacing from the first
       global route, and hold repair gives ``u_burst``'s capture registers
       and the input registers 30 ps more hold uncertainty; the grade's
       worst hold path out of the tiles reads +13.5 ps under the bound.
     - f3-3; grade-xt-2
   * - R68
     - Reading of release 1.3: the bound gives every tile copy the worst
       instance's over-tile coupling, so a path into one tile carries
       coupling found over another.
     - low
     - None; the bound stays pessimistic there by design.
     - f3-3
   * - R69
     - Grade: the bound's hold at FF is not met. With the clock nets
       spaced and the port and capture registers given more margin, 142
       endpoints across the feeder, the burst tracker, the realigner and
       the log remain, worst -10.5 ps; a 22 ps hold margin everywhere left
       62 endpoints, worst -17.6 ps at the log SRAM's data pins, for 4,051
       more hold cells.
     - medium
     - Listed as missed with its best figure after three attempts
       (grade-xt-1 to grade-xt-3); the hold repair would need the bound's
       own per-endpoint shortfall as its margin.
     - ``make GRADE=1100 crosstalk``
   * - R70
     - Reading of release 1.4: the grade's crosstalk cures were judged on
       the flow's parasitics, where the bound's hold reached -10.5 ps,
       while the sign-off's give -26.2 ps on 1,773 endpoints for the same
       layout. On the twenty worst hold paths the sign-off's extraction
       gives the capture clocks 1.43 times the coupling and the data nets
       a third less ground capacitance. The router's extraction drops
       couplings under 0.1 fF to ground (7.7 ps of the gap), takes the
       tile abstract's obstructions as grounded metal (3.0 ps), and has a
       capacitance model of its own (5.0 ps).
     - high
     - A layout and every crosstalk cure are judged on OpenROAD's
       extraction as the sign-off runs it, which OpenROAD reproduces from
       the flow's final DEF in under a minute; the bound's default of
       sign-off parasitics stays. The grade's hold margins must be sized
       again against -26.2 ps. Recorded in the grade's closure record.
     - grade-cc-1 to grade-cc-3; ``make GRADE=1100 coupling-compare``

Release 1.5
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R71
     - A commit after exactly one beat under the last configuration, with
       the equalizer then idle, kept ``COMMIT.BUSY`` set until beats came
       again. The load waited for the tagged beat to reach the realigner,
       and the feeder holds a beat until its successor is accepted.
     - high
     - The load waits for the beats before the tagged one, which are the
       ones that read the other level bank, and those leave the tiles a
       fixed number of cycles after the tagged beat is accepted. The input
       stage counts that time, so a load that waits comes at
       ``a(n) + 24`` and never waits for later beats.
     - bench ``ahb_reset``, its ``commit_idle`` part; ``commit``
   * - R72
     - A dsp reset of one to two ``dsp_clk`` cycles that met a commit's
       request loaded the request before ``DSP_READY`` rose, with beats
       accepted under it, and loaded the resend again 23 beats later. With
       LOG_ARM set the second load threw the log's entries of beats 0 to
       22 away.
     - high
     - The dsp ends of the configuration and read crossings arm only on a
       request seen low while ``dsp_ready`` is 1, and take one only while
       it is 1. The AHB side drops its request when it sees ``DSP_READY``
       fall, so the one load after the reset is the resend.
     - bench ``ahb_reset``, its ``dsp_reset_request`` part;
       ``dsp_reset``, ``lock``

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
views. R13 left the tile's 939 register-to-register hold cells to the
data flow; R22 found their cause in the clock tree.

The release run of 1.1 (release-3, ``runs/release_1_1.rst``) shows R20 to
R26. The top adds 7,306 cells to its 23,963 synthesized ones (22,371 in
release-1), of them 1,831 repeaters for slew, load and length and 3,748
hold cells, 2,196 of those at global route (3,002 in release-1). The tile
has 627 hold cells (1,314) at 12.77 mW (12.83). ``make power-groups``
gives the top's own cells 11.67 mW against 13.58 mW, beside the tiles and
both SRAM figures, and fails on a bad input. The run was made with the
locked files beside the checkout and ``lock`` passed at both levels, and
the top's Liberty agrees with flat timing within 1.96 ps at every port.
The top's own-cell power misses the goal of 10.9 mW, which stays open.

The release run of 1.2 (release-4, ``runs/release_1_2.rst``) shows R27 to
R39 on the ECO's top: SIGNOFF PASS for ``pam4_mlsd_eco`` with its frozen
table (no cell moved, 406 swept cells listed, the new registers and their
two leaf buffers on the clock tree), 905 added cells, clock slew within
its limit, equivalence of the routed netlist, the bench reading
``ERASED_COUNT`` in every run and the cut carry caught, the scan chains at
1,976 to 1,977, the shift-mode Liberty handed off, and the worst paths
before and after. Flat timing keeps +33.9 ps of setup at SS and +8.7 ps of
hold at FF. The top's Liberty misses its 2 ps against flat timing by 0.01
ps at one scan output, which stays open (R29's long nets, routed at double
spacing, took it from 2.21 ps).

The release run of 1.3 (release-5, ``runs/release_1_3.rst``) shows R40 to
R55 on the metal-only top: SIGNOFF PASS for all four configurations with
``lock`` compared, ``pam4_mlsd_metal`` with its frozen table (11 of 11
items, no change) and its goals (no cell added, removed, resized or moved;
5,788 nets rerouted); both faults caught, the carry into bit 11 by the
``params`` run (R41); the hand-off comparison within 2 ps at every port,
worst 1.81 ps at ``scan_out[27]`` and 1.69 ps at ``scan_out[18]`` (R40,
R53); release 1.2's final DEF, database, netlist and SPEF rebuilt byte for
byte by its own commit, and its GDS equal in layout (R54); and the
crosstalk bound and glitch estimate on both tops (R46). The bound stays
negative (setup at SS -45.4 ps, hold at FF -31.2 ps; release 1.2: -57.6
and -42.5 ps) and 26 judged nets of the top and 17 of the tile stay over
their noise margin (25 and 15), both open in ``signoff/pending``. R47 and
R55 stay open as stated limits of the bound.

The release run of 1.4 (release-7, ``runs/release_1_4.rst``) shows R56 to
R58 on the 1.1 GHz grade: both levels closed at 908 ps with no RTL change,
and the power-groups check held the grade's top to its own bound. It gave
SIGNOFF PASS for five configurations and left the grade's top open on the
testbench's ``hist`` run at 908 ps, which R59 found to be the testbench's
fixed fetch, not the design.

The release run of 1.4.1 (release-9, ``runs/release_1_4_1.rst``) shows
R59 and R70's record: with the testbench aiming its reads by the read
crossing's rule, all six configurations gave SIGNOFF PASS with ``lock``
compared, the grade's top with bench 16 of 16 and faults 4 of 4 (the two
read-request faults among them), and every own check passed, the phase
set (48 of 48 on the RTL, 16 of 16 on the grade's final netlist), the aim
comparison and the crossing window included. R69 stays open with the
grade's crosstalk bound, now to be judged on the sign-off's parasitics
(R70).

The release run of 1.5 (release-12, ``runs/release_1_5.rst``) shows R71,
R72 and R5's second failing case: SIGNOFF PASS for ``mlsd_tile``,
``pam4_mlsd``, ``mlsd_tile_1100`` and ``pam4_mlsd_1100`` with ``lock``
compared, each top's bench passing its twelve runs with the ``ahb_reset``
run's three directed parts, and 33 of 34 steps: the grade's top
Liberty reads 2.14 ps optimistic at ``scan_in[5]``, over its 2 ps. Each
part fails on the RTL with its own repair taken back, at both periods
(run fail-1). The 1.0 GHz top is laid out again without release 1.3's
metal-only cures, and its crosstalk bound reads -191.2 ps of setup and
-41.1 ps of hold (run xt-15), which stays open with the grade's (-230.3
and -38.6 ps).

The release run of 1.5.1 (release-13, ``runs/release_1_5_1.rst``) closes
the hand-off miss of 1.5: with the grade's port nets over the tiles routed
again at twice the spacing, the grade's top Liberty reads at most 1.62 ps
optimistic, 1.25 ps at ``scan_in[5]``, whose 2.14 ps came from coupling
to ``scan_out[3]``'s wire (run port-0). All four configurations gave
SIGNOFF PASS with ``lock`` compared, and all 34 steps passed. The
crosstalk bound and glitch estimate of both grades stay open (run xt-16
for the grade).

The release run of 1.5.2 (release-14, ``runs/release_1_5_2.rst``) takes
both tops through a crosstalk repair stage after their scripted ECO
stage. The crosstalk bound reads setup at SS -33.9 ps and hold at FF
-27.5 ps at 1.0 GHz (release 1.5.1: -191.2 and -41.1 ps) and hold at FF
-22.8 ps at the grade (-38.6 ps), better than release 1.4.1's -45.4, -31.2
and -26.2 ps but still negative (runs xt-19 and xt-20). All four
configurations gave SIGNOFF PASS with ``lock`` compared, and all 34 steps
passed.

The release run of 1.5.3 (release-15, ``runs/release_1_5_3.rst``) adds
the top-level testbench's check of ``DSP_READY``'s timing, which catches a
ready level raised seven cycles early in every run; the layouts are release 1.5.2's. All four configurations gave SIGNOFF
PASS with ``lock`` compared, and all 34 steps passed.
