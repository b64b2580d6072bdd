PAM4 MLSD detector: design plan
===============================

The detector takes one lane of a 26.5625 GBd PAM4 receiver after the
equalizer. Every ``dsp_clk`` cycle (1.0 GHz) it can accept a beat of 32
equalized samples with the DFE's tentative decisions. Eight hardened tiles
run a four-state 1+alpha*D sequence detector with soft output over the beat.
The spine then marks bursts after DFE disagreements, realigns the bits to
RS(544,514) codewords, keeps each codeword in a buffer while its erasure
threshold is set, and sends it to the FEC with a 4-bit reliability and an
erasure flag per bit. An AHB-Lite slave on ``ahb_clk`` (400 MHz) holds the
configuration, the status counters, the histogram of the last codeword and
the burst log.

The kit is ASAP7. The top level is ``pam4_mlsd`` and the hardened tile is
``mlsd_tile`` (instances ``u_tile_0`` to ``u_tile_7``). Ports, registers and
the rules where requests meet are in the interface specification
(``interface.rst``). This document gives the algorithm exactly enough for a
bit-exact model, the pipeline, clocking and resets, and the physical plan.

Algorithm
---------

Numbers
~~~~~~~

A sample ``y`` is 6-bit two's complement (-32 to 31). A level ``L[p][c]``
is 7-bit two's complement (-64 to 63), written by firmware, one for each
previous level index ``p`` and current level index ``c`` (0 to 3, 0 is the
lowest level). Its register index is ``4p + c``. The branch metric is the
L1 distance::

    BM(y, p, c) = |y - L[p][c]|          0 to 95, 7 bits unsigned

Symbol and bit order
~~~~~~~~~~~~~~~~~~~~

Symbol 0 of a beat is the first in time. A beat's symbol ``s`` of the
stream is followed by symbol ``s + 1``, and symbol 31 of beat ``n`` by
symbol 0 of the next accepted beat ``n + 1``. Idle cycles do not count.

Each level index maps to two Gray bits, written left to right. The left bit
is first in time:

===========  =========  ==========
Level index  Left bit   Right bit
===========  =========  ==========
0            0          0
1            0          1
2            1          1
3            1          0
===========  =========  ==========

Symbol ``q`` of an output beat gives bit ``2q`` (left) and bit ``2q + 1``
(right) of ``fec_data``, of ``fec_erase``, and of the reliabilities, where
the reliability of bit ``k`` is ``fec_rel[4k+3:4k]``. So a beat whose
symbol 0 has level 1 carries ``fec_data[0] = 0`` and ``fec_data[1] = 1``.

Windows
~~~~~~~

Tile ``t`` (0 to 7) decides symbols ``4t`` to ``4t + 3`` of each beat, its
core symbols. Its window holds ``W = 4 + 2*OVERLAP`` samples, from symbol
``4t - OVERLAP`` to ``4t + 3 + OVERLAP``. Positions below 0 take the
previous beat's samples and positions above 31 the next beat's. Before the
first accepted beat after a reset the previous beat's samples are 0.
``OVERLAP`` is a constant of the package ``mlsd_pkg`` (6 at present).

We number window positions ``j = 0 .. W-1`` and write ``x[j]`` for the
sample there. The core symbols are at ``j = OVERLAP .. OVERLAP + 3``.

Forward and backward recursions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both recursions start from all-zero metrics at their end of the window::

    alpha[-1][c]  = 0
    alpha[j][c]   = min over p of ( alpha[j-1][p] + BM(x[j], p, c) )    j = 0 .. OVERLAP+3

    beta[W-1][c]  = 0
    beta[j][c]    = min over n of ( BM(x[j+1], c, n) + beta[j+1][n] )   j = W-2 down to OVERLAP

The forward recursion takes ``OVERLAP + 4`` steps and the backward one
``OVERLAP + 3``. The hardware keeps path metrics modulo 512 (9 bits) and
compares two metrics ``a`` and ``b`` by the sign of ``(a - b) mod 512`` read
as a 9-bit signed number. This is exact because the metrics of one step
spread by at most 95 and the candidates of a step by at most 190, both below
256. The model computes with unbounded integers, which gives the same
results.

Soft output
~~~~~~~~~~~

For each core symbol ``j``, both metric sets are first taken relative to
their state 0, which is exact in 9-bit signed arithmetic::

    a[c] = alpha[j][c] - alpha[j][0]      -95 .. 95
    b[c] = beta[j][c]  - beta[j][0]       -95 .. 95
    S[c] = a[c] + b[c]                    11-bit signed

``S[c]`` is the best path metric through level ``c`` at symbol ``j``, less
a constant common to all four levels. It equals the minimum of the 16 path
sums ``alpha[j-1][p] + BM(x[j], p, c) + beta[j][c]`` over ``p``, less the
same constant, so the 16 sums need not be formed. Taking both metrics
relative to state 0 before adding avoids the overflow of a 9-bit modulo sum,
whose spread can reach 285.

* The decision is the level ``c`` with the smallest ``S[c]``. On a tie the
  lowest index wins.
* The reliability of the left bit is
  ``min(15, |min(S[2], S[3]) - min(S[0], S[1])|)``.
* The reliability of the right bit is
  ``min(15, |min(S[1], S[2]) - min(S[0], S[3])|)``.
* The disagreement flag is set when the decision differs from the DFE's
  decision for that symbol.

Burst marking
~~~~~~~~~~~~~

Let ``B`` (0 to 15) and ``S`` (0 to 3) be the burst length and shift of the
beat's configuration. Symbol ``s`` of the stream is marked when any of the
``B`` symbols before it, ``s - B`` to ``s - 1``, has its disagreement flag
set. The flags of earlier beats count whatever their configuration was, and
the last 15 flags of the previous beat are kept for this. ``B = 0`` marks
nothing. Both reliabilities of a marked symbol are shifted right by ``S``
bits (a logical shift of the 4-bit value). After a reset the kept flags are
0.

Burst log
~~~~~~~~~

Every accepted beat with at least one disagreement flag gives a log entry:
the beat's 32-bit number (see "Beat numbers") and its 32-bit disagreement
mask, with symbol ``s`` in bit ``s``. Entries are written to the log SRAM
while it is armed and not full; see the interface specification for arming,
reading and losses.

Beat numbers
~~~~~~~~~~~~

The first beat accepted after a reset of the dsp domain is beat 0, and every
accepted beat counts one (a 32-bit number that wraps). ``fec_beat`` carries
the beat number modulo 85, kept by a counter of its own, so the codeword
phase does not move when the 32-bit number wraps.

Framing
~~~~~~~

The realigner works on accepted beats in order. Each beat carries the
values of ``cw_lock``, ``cw_beat`` and ``cw_offset`` that were sampled in
its ``eq_valid`` cycle. Values in idle cycles are ignored.

The realigner is in one of three states: pass-through, waiting and framing.
It starts in pass-through after a reset, with lock disarmed.

* Lock is armed by the first beat that carries ``cw_lock = 0``. While lock
  is disarmed, ``cw_lock = 1`` is ignored. So after a reset of the dsp
  domain alone, a lock that the FEC still holds from before the reset is
  ignored until the FEC drops it and locks again.
* In pass-through, an armed beat with ``cw_lock = 1`` captures ``cw_beat``
  (CB) and ``cw_offset`` (CO) and moves to waiting. Later changes of
  ``cw_beat`` and ``cw_offset`` are ignored until lock falls.
* In waiting, the first beat ``m`` whose number modulo 85 equals CB (the
  beat that captured may itself be ``m``) starts a codeword at its symbol
  CO, and the realigner moves to framing. A ``cw_beat`` of 85 or more never
  matches. In waiting, a beat with ``cw_lock`` = 0 returns to pass-through
  even when its number matches CB.
* A codeword is the 2720 symbols from symbol CO of beat ``m`` onwards. Its
  aligned beat ``i`` (0 to 84) is symbols ``CO .. 31`` of beat ``m + i``
  followed by symbols ``0 .. CO-1`` of beat ``m + i + 1``. Codeword bit
  ``64i + k`` is bit ``k`` of aligned beat ``i``. The next codeword starts
  right after, at symbol CO of beat ``m + 85``.
* A beat that carries ``cw_lock = 0`` in waiting or framing returns the
  realigner to pass-through. In framing, the codeword in progress is dropped
  whole and counted, together with its records already written. A codeword
  counts as in progress when it has started before this beat and is not
  complete without it: with ``cw_offset`` above 0, that includes the
  codeword whose last symbols lie in this beat, and with ``cw_offset`` = 0,
  a loss on a codeword's first beat drops nothing. Pass-through resumes with
  this beat, whole.

Records
~~~~~~~

The realigner writes one 320-bit record per output beat into the codeword
buffer: 64 bits and their 256 reliability bits, after burst marking.

* In pass-through and waiting, each beat is one record, as received.
* In framing, each aligned beat is one record. The symbols ``0 .. CO-1`` of
  the beat that starts the first codeword after waiting are not output.
* A record carries the number modulo 85 of the beat that holds its first
  symbol, and a strobe on aligned beat 0 of a codeword.

RS symbol minimum, histogram and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a codeword, RS symbol ``r`` (0 to 543) is codeword bits ``10r`` to
``10r + 9``, which are always whole PAM4 symbols, and may straddle two
aligned beats. Its minimum is the lowest of its ten reliabilities after
burst marking. The histogram of a codeword counts, for each value ``v`` from
0 to 15, the RS symbols whose minimum is ``v``. Its bins add up to 544.

When a codeword is complete, its threshold ``T`` is the largest value in
0 .. 16 for which the number of RS symbols with a minimum below ``T`` is at
most ``E``, the erasure limit of the configuration of beat ``m``. A bit of
the codeword is flagged as erased when its RS symbol's minimum is below
``T``. Pass-through records carry no erasure flags and no strobe. A dropped
codeword changes neither the histogram snapshot nor the codeword count.

From release 1.2, every codeword that is counted adds its number of RS symbols
with a minimum below ``T`` to ``ERASED_COUNT``. That number is at most ``E``.

Output
~~~~~~

Records leave in the order they were written. Pass-through records leave as
soon as they are at the head of the buffer. The 85 records of a codeword
leave on consecutive cycles, starting a fixed number of cycles after its
last record is written (see "Pipeline and latency"). While ``fec_valid`` is
low, ``fec_strobe`` and ``fec_erase`` are 0 and the other ``fec_`` outputs
keep their values.

Configuration
~~~~~~~~~~~~~

A configuration is the 16 levels, ``B``, ``S``, ``E``, the enable and the
log arm bit. The dsp domain loads a new one whole at the input stage, and
the next accepted beat is the first beat under it (the tagged beat; its
number is given by the status register ``CFG_BEAT``). Each beat uses the
levels, ``B`` and ``S`` of its own configuration. A codeword uses the ``E``
of its beat ``m``. While the enable is 0 no beat is accepted. A load with
the log arm bit set re-arms the log from the tagged beat on. The detector
accepts no beat until its first load after a reset.

The tiles keep two level banks, and a load toggles back to the bank that
the beats before the previous load's tagged beat ``n`` read. Those beats
have left the tiles from edge ``a(n) + 22`` on (see "Pipeline and
latency"), whether or not more beats come, so a load waits for that edge
and takes effect at ``a(n) + 24`` at the earliest.

Stream end and long gaps
~~~~~~~~~~~~~~~~~~~~~~~~

A beat's record depends on the next accepted beat, and the hardware also
waits for the beat after that before writing it (see below). A beat
therefore waits, with no flush and no time-out, until two more beats have
been accepted. The model writes record ``n`` when beat ``n + 2`` is
accepted, and the hardware gives the same records whatever the gaps.

Pipeline and latency
--------------------

Let ``a(n)`` be the cycle in which beat ``n`` is on the ``eq_`` ports with
``eq_valid`` high, counted in rising edges of ``dsp_clk``; the stage table
counts the cycles that the beat which completes a record spends in each
stage. ``a(n)`` is the ``dsp_clk`` edge that samples beat ``n``, which ends
cycle ``a(n)``. A register written in cycle ``c`` holds its value from
edge ``c`` on, and an output of cycle ``c`` is on the ports from edge
``c - 1``, so a pass-through record of beat ``n``, with nothing older in
the buffer, is on the ``fec_`` ports from edge ``a(n+2) + 29``. A beat is launched into the
tiles once its successor has been accepted, and its record is written once
the tiles' results for the beat after it have reached the realigner. Every
record, pass-through or aligned, whose first symbol lies in beat ``n`` is
written to the buffer in cycle ``a(n+2) + K_W``.

=========================================================  ===========================
Stage                                                      Cycles
=========================================================  ===========================
input register and accept                                  1
feeder launch register                                     1
column register (tile ``win_`` ports)                      1
tile: input register, branch metrics, ``OVERLAP + 4``      ``TILE_LATENCY`` =
trellis steps, three soft-output stages, output register   ``OVERLAP + 9`` = 15
spine capture                                              1
burst marking and Gray mapping                             1
realigner: rotation, merge, record write                   3
``K_W``, from ``a(n+2)`` to the write                      23 (``OVERLAP + 17``)
=========================================================  ===========================

The latency of beat ``n``, from the ports to the write of the last record
that holds its symbols, is ``a(n+2) - a(n) + K_W``. On the equalizer's rate
pattern ``a(n+2) - a(n)`` is at most 3, so the worst beat takes 26 cycles
against the bound of 34. OVERLAP = 8 would add 2.

On the output side, a pass-through record reaches the ``fec_`` ports
``K_R`` = 7 cycles after its write when nothing older is in the buffer. A
codeword's threshold is ready 6 cycles after its last write, and its first
beat reaches the ports ``X`` = 7 cycles after that write, against the bound
of 8. Its 85 beats then leave on consecutive cycles.

The threshold stage registers the codeword's erased count beside ``T``, in the
same cycle and under the same clock gate. The counts of RS symbols with a
minimum of ``v`` or less grow with ``v``, so the erased count is the count at
``v = T - 1``, taken where the compare with ``E`` passes at ``v`` and fails at
``v + 1``, and 0 when ``T`` is 0. The snapshot stage takes ``T`` one cycle
later. On that edge ``CW_COUNT`` is incremented and the erased count added to
``ERASED_COUNT``, so the two always cover the same codewords. ``CW_COUNT``,
``ERASED_COUNT`` and the snapshot move on the edge that puts the codeword's
``fec_strobe`` on the ports.

A codeword is read only once its last record is written, and the reader
starts two cycles later, so at most 87 of the 128 buffer entries are in
use. The next codeword cannot complete before the previous one has left.
Clocks and resets
-----------------

``dsp_clk`` (1.0 GHz, timed at SS, 0.63 V, 100 C) clocks the tiles, the
spine and the SRAMs. ``ahb_clk`` (400 MHz) clocks the AHB-Lite slave and
its registers, and has no phase relation to ``dsp_clk``. In scan shift both
clock ports carry the 100 MHz shift clock, and no chain mixes the domains.

A 1.1 GHz speed grade runs ``dsp_clk`` at 908 ps, the longest period that
the testbench's 1 ps resolution holds exactly, with the same function and
the same cycle behaviour at every port and register. It keeps the port
budgets in ns, so the macro's own share of each port path is 92 ps
shorter, and bounds its crossings to one 908 ps period. The scan ports
keep 40% of the period.

Both resets assert asynchronously and release through a two-flop reset
synchronizer in their own domain; ``scan_mode`` bypasses the synchronizers.
Every other flop has a synchronous reset or none, because ASAP7's scan
flops have no asynchronous reset. The address-phase flops of the AHB slave
have no reset, so that a transfer presented in the cycles after
``ahb_rst_n`` rises, while the internal reset is still active, is kept and
served once it ends.

Signals cross between the domains only through these structures:

=============================================  ====================================================
Crossing                                       Structure
=============================================  ====================================================
configuration request, acknowledge             level handshake, each into a two-flop synchronizer
read request, acknowledge                      level handshake, each into a two-flop synchronizer
dsp ready level                                two-flop synchronizer
commit copy (125 bits) to the dsp side         held while the request is high, taken when the
                                               dsp side can load it, at most 22 cycles before
                                               the load
read address to the dsp side                   held with the request, taken as the configuration
read word (182 bits) to the AHB side           held while the acknowledge is high, taken once the
                                               synchronized acknowledge is seen
=============================================  ====================================================

The synchronizers have no reset, so each tracks its input while the other
domain is in reset. Every crossing path is bounded to one ``dsp_clk``
period with ``set_max_delay -ignore_clock_latency``, and its hold check is
removed with ``set_false_path -hold``.

Every pipeline stage's registers sit behind a clock gate (the kit's ICG
cell in the ``clock_gate`` wrapper) enabled by the stage's valid OR its
synchronous reset, so that the reset reaches every gated register. The
gate's test enable is ``scan_en``. In the tile, the layout copies each
gate once for every cluster of at most 32 of its registers and places the
copy at the cluster's centre, so that registers under neighbouring gates
share their clock path down to the last levels of the tree and the
derates on the rest leave their hold margin (design review, R22).

Top logic size
--------------

The top's own logic, the tiles and SRAMs aside, was first planned at about
16,000 cells. The synthesis that the routed top of run top-route-1 was
built from gave 23,671 cells, 48% more (top-place-2 had given 23,665). Of
these, 14 are the macros, and the sign-off run counts the other 23,657. We
now plan the top at about 24,000 cells. Placement and repair add buffers,
to 48,977 cells in the routed top of top-route-1 and 31,269 in release 1.1
(run release-3).

The table splits the synthesized netlist by unit. Flip-flops and clock
gates count with the unit their instance names give, and every other cell
with the unit whose flip-flops it feeds, or the one it feeds most.

.. list-table::
   :header-rows: 1
   :widths: 18 9 9 64

   * - Unit
     - Cells
     - Flip-flops
     - Why it has this size
   * - ``u_realign``
     - 8,323
     - 2,253
     - The 320-bit record (64 bits and 256 reliability bits) is registered
       four times, at input, coarse rotation, held beat and record, which
       is 1,280 flip-flops. Each record bit is selected from eight places
       and then from four by the codeword offset. The histogram
       (``u_hist``, 2,914 cells and 585 flip-flops) takes the minimum of
       every RS symbol's ten reliabilities and keeps 16 ten-bit bins. The
       codeword count and the snapshot for the registers add 214
       flip-flops.
   * - ``u_feeder``
     - 5,103
     - 2,362
     - The beat is held and launched with its neighbours' edge samples
       (754 flip-flops) and split into four column registers (552). Its
       sideband (beat number, ``cw_*`` values and configuration), 65 bits
       in this run and 64 since, runs beside the tiles through 16 stages,
       here 1,056 flip-flops and 2,142 cells on its own.
   * - ``u_control``
     - 2,700
     - 926
     - Three 125-bit copies of the configuration (staging, commit copy and
       loaded word), the 182-bit read word and its copy on the AHB side,
       and the log pointers and counters.
   * - ``u_burst``
     - 2,086
     - 846
     - The eight tiles' 352 result bits and the sideband are captured, and
       the marked beat (320 bits) and its log entry (64 bits) registered.
       Each of the 32 symbols combines up to 15 earlier flags and shifts
       its reliabilities by 0 to 3 bits.
   * - ``u_cwbuf``
     - 1,745
     - 896
     - The record being sent and the one after it are held (640
       flip-flops), and every bit is flagged whose RS symbol minimum lies
       below the threshold. The records themselves are in the five SRAMs.
   * - ``u_output``
     - 1,501
     - 393
     - The ``fec_*`` port registers, each with an inverter to its port,
       and the last stage of the erasure compares that they register.
   * - ``u_threshold``
     - 1,115
     - 108
     - Four levels of 16 saturating six-bit additions and 16 compares with
       the erasure limit.
   * - ``u_input``
     - 1,071
     - 586
     - The input registers (270 flip-flops), the beat counters and
       ``CFG_BEAT``, and two copies of the 112 level bits, the second
       placed along the spine for the eight tiles.
   * - reset synchronizers, ties
     - 13
     - 4
     - Two reset synchronizers, two tie cells and the buffers of
       ``scan_out[36:32]``, which the RTL ties low.
   * - macros
     - 14
     - 0
     - Eight tiles and six SRAMs.
   * - total
     - 23,671
     - 8,374
     -

Flip-flops and the inverters on their outputs make up 14,294 of the cells
(60%), and 5,920 of the 6,565 inverters sit directly on a flip-flop
output. The flip-flops that synthesis may use, those with a scan twin in
the kit, have an inverted output only, and every RTL register keeps a
flip-flop of its own that stores the same value, as the sign-off
comparison with the RTL needs. The register count therefore decides most
of the size.

Floorplan
---------

Both levels are placed on floorplans derived from the data flow by the
layout scripts; the figures below are what those scripts compute for the
present netlists.

Tile
~~~~

Tile utilization is the area of the floorplan's standard cells, every
flip-flop already swapped for its scan twin and no tap, clock tree or
repair cell yet, over the core that the rows span. The target is 54%:
the tile's die is the smallest 2:1 outline on the M6 track grid whose core
holds that area at no more than 54%, so one M6 track less would take it
above. With 4,174 um2 of cells the die is 127.808 x 63.904 um and the
core 125.604 x 61.560 um (228 rows of 2,326 sites), four rows (1.08 um)
inside the die, which gives 53.99%, and 54.04% on the outline one track
lower. Its height is an odd number of half M6 pitches, so the M6 tracks
map onto themselves when the tile is mirrored. The clock tree, repair and
hold cells take the routed tile to 57.7% (run release-3).

All 276 signal pins are on M5 along the north edge, which faces the spine
in the south row: the level inputs at both ends, then the window samples in
symbol order, each core symbol's DFE decision and results beside its
sample, and the clock, reset and ``scan_en`` between core symbols 1 and 2.
The tile routes on M1 to M6. Every third M6 track (333 tracks at a 0.192 um
pitch, the first 0.080 um from both edges) carries a routing blockage and
is left to the top; the tile's M6 supply straps sit in pairs on the free
tracks between them.

Top
~~~

Two rows of four tiles flank the spine. Column ``c`` holds tile ``2c`` in
the north row, mirrored (MX), and tile ``2c + 1`` in the south row, so
symbol order runs west to east and every tile's pins face the spine.

=====================================  =====================================
Item                                   Size or place (um)
=====================================  =====================================
die                                    565.866 x 172.800
core                                   1.08 inside the die
tile rows (lower edges)                y = 1.152 (south), 107.712 (north)
tile columns (west edges)              x = 18.144, 152.064, 285.984, 419.904
channels between tiles                 6.112
spine height                           42.656
west and east strips (ports, logic)    17.064 and 17.074 wide
buffer SRAMs, upright, pins west       x = 486.904 to 539.352, pitch 13.112
log SRAM, upright, mirrored (MY)       (129.168, 65.424), pins east
=====================================  =====================================

The spine's height is set by the log SRAM, which stands upright (42.0 um)
at the east end of the west column, where the spine carries fewest
horizontal wires (about 500, against over 1,000 at its middle in a first
global route). The five buffer SRAMs need 40.3 um with a 3.3 um strip
above and below them for the 384 wires that cross the first SRAM column,
and the 545 wires across the spine's middle need only 11.6 um once the
tiles' reserved M6 tracks are counted. The log SRAM is mirrored so that its
pins face east, towards the control logic; turned R90, as first planned,
its M4 pins would lie across the M4 tracks, where the router cannot reach
them. The channels take the south edge's
190 wires north on M3, M5 and M7. ``eq_*`` pins are on the west edge in
symbol order, ``fec_*`` on the east edge bit by bit, and ``cw_*``, AHB,
scan, clocks and resets on the south edge, the clocks at its middle. The
top routes signals on M2 to M7; M8 and M9 carry power only. Over a tile,
the top's M6 wires may use only the tracks that the tile left free.

Power
-----

The tiles' grid ends in M6 straps. The top adds M1 and M2 rails and M5 and
M6 straps in the spine and the strips, M7 straps (0.544 um wide, 2.7 um
pitch) that join the tiles' M6 straps, and an M8 and M9 mesh (1.6 um wide,
5.4 um pitch) over the whole die. All six SRAMs stand upright, and their
horizontal M4 supply pins are joined by vertical M5 straps.

Static IR drop is held to 3% of the supply per rail: 1.0% inside a tile and
2.0% for the top, from the feed points on the M9 straps. The feed points
stand for 16 um bumps in an array per rail; each bump feeds every M9 strap
of its rail under it at three points along the strap:

======  ===========  ===========  ===========  ===========  ========  ==================
Rail    First x, um  First y, um  Pitch x, um  Pitch y, um  Bump, um  Points along y, um
======  ===========  ===========  ===========  ===========  ========  ==================
VDD     7.68         28.5         54.0         57.1         16        -6, 0, 6
VSS     37.48        28.5         54.0         57.1         16        -6, 0, 6
======  ===========  ===========  ===========  ===========  ========  ==================

For IR drop each two-port SRAM is taken as 2.0 mW and the log SRAM as
1.5 mW. The SRAMs have typical-only timing views, so every SRAM timing
figure is an estimate.

Threshold voltage and test
--------------------------

Logic is LVT, with SLVT only where timing needs it, at most 32% of the
cells of each level.

Full scan: each tile has four chains, passed straight to top ports, and the
top adds four chains in the dsp domain and one in the AHB domain, 37 in all.
Flops are swapped for scan flops after the floorplan and chains are
stitched by location after a first global placement. The reset
synchronizers stay out of the chains, and no chain ends on a synchronizer's
first stage.
