Release 1.2: erased-symbol count ECO
====================================

The FEC's link monitor needs, for each lane, the number of RS symbols that
the detector erased. It cannot count them from ``fec_erase`` without a
counter of its own in every lane, so release 1.2 adds a read-only
dsp-domain register ``ERASED_COUNT`` at 0x098. The change comes as an ECO
on the routed top of release 1.1: the tiles, the SRAMs, the ports, the
outline and every placed cell stay where they are.

Register
--------

``ERASED_COUNT`` is the sum, over every codeword that ``CW_COUNT`` counts,
of the number of its RS symbols whose minimum is below its threshold
``T``. These are exactly the symbols whose ten bits leave with
``fec_erase`` set, so each codeword adds at most its ``E``. The register is
32 bits, wraps, and is cleared by the dsp reset. Dropped codewords and
pass-through records add nothing, since neither is counted by
``CW_COUNT``. It is read through the same handshake as the other
dsp-domain registers. A write to it is ignored with OKAY, and a read or
write while ``DSP_READY`` is 0 ends with ERROR.

Where the count is taken
------------------------

The threshold unit already forms, for each value ``v`` from 0 to 15, the
number of RS symbols whose minimum is ``v`` or less (saturated at 32), and
sets ``T`` to the number of values ``v`` whose count is within ``E``. The
counts grow with ``v``, so the number of erased symbols is the count at
``v = T - 1``, and 0 when ``T`` is 0. That count is at most ``E`` (31 at
most), so the saturation at 32 never reaches it. The threshold unit
registers it beside ``T`` (5 bits, the same clock gate and the same
cycle).

The realigner counts a codeword in its snapshot stage, one cycle later:
``CW_COUNT`` is incremented and the snapshot taken on one clock edge. The
accumulator is added on that same edge, under the same clock gate, so
``CW_COUNT`` and ``ERASED_COUNT`` always describe the same set of
codewords. The dsp reset clears both on the same edge.

Crossing
--------

No new crossing. The dsp end of the read handshake selects the status word
by the low three bits of the word address, and 0x098 is word 6 of the
status block (0x080 to 0x094 are words 0 to 5). Word 6 now carries
``ERASED_COUNT`` instead of 0. The AHB side's status decode widens from
words 0 to 5 to words 0 to 6, so a read of 0x098 starts the handshake,
waits with ``ahb_hreadyout`` low, and returns the held word, as a read of
``CW_COUNT`` does. The same decode gives the ERROR of a write while
``DSP_READY`` is 0. Before release 1.2, 0x098 was unmapped and
read 0 with no wait state. The held word is the same qualified crossing
(``read_word``) as before.

The word is taken in the dsp cycle in which the dsp side starts the fetch.
A codeword counted on the edge that loads the word is not yet in it, so a
read that meets a count returns either the old or the new sum, as seen
from the AHB side. Reading ``CW_COUNT`` and ``ERASED_COUNT`` one after the
other is two handshakes, and a codeword can be counted between them.

ECO steps
---------

1. ``make`` builds release 1.1 as before. Its RTL, constraints, scripts and
   database are not changed, and the ECO reads its final routed top.
2. The RTL change is ``eco/rtl.patch``, applied by make to a copy of the
   RTL under the build folder. The model's and the testbench's changes are
   patches too, and the patched model writes the test vectors of the copy.
   The checkout's testbench and vectors stay unchanged.
3. The patched RTL is synthesized with the same script, libraries and
   constraints as release 1.1.
4. The changed points are found by comparing the synthesized netlist of
   release 1.1 with the new one, register by register and output by
   output: the new registers, every register or output whose next state
   or value differs, and every point whose cone reaches a new register.
   Here they are the 37 new registers, the dsp read word's bits 31 to 0,
   the AHB read data, ``ahb_hreadyout``, ``ahb_hresp`` and the AHB
   transfer state (105 points).
5. For each changed point, its fan-in cone is copied from the new netlist
   into the routed database, down to registers, ports and macro pins,
   which keep their names in both. A cone stops earlier at any net that an
   old gate of the database already computes, among gates that still serve
   unchanged points, found by simulating both netlists on the same random
   values. New cells get the prefix ``eco_``. The new registers keep the
   names synthesis gave them and become scan flip-flops of the same drive
   and flavour.
6. Gates that no longer drive anything are swept, repeatedly, until none
   is left. A register, a macro, a cell without outputs or a cell of the
   ECO is never swept.
7. The new registers of each clock gate get a leaf buffer of their own,
   a copy of the leaf buffer of the gate's nearest old register, on the
   same net, so that no old leaf carries more load.
8. The new scan flip-flops are spliced into the four dsp-domain chains of
   the top in four runs of consecutive registers, one run for each chain,
   so that the chains stay within one flip-flop of each other (1,967 each
   before the ECO, 1,976 to 1,977 after).
9. Every old cell is locked. The new cells are placed at the centre of the
   pins they connect to and legalized, so no old cell moves. Fill cells
   are taken out first and put back last.
10. Routing is incremental: the global route is reopened, and every net
    whose pins changed loses its wires. Setup and hold are repaired on the
    global routes at every endpoint that the ECO reaches (after a new cell,
    after an old driver whose net changed, and at the registers below a
    clock net that changed), with old cells locked and kept from sizing.
    Changed nets whose pins lie over 50 um apart are routed at double
    spacing, so that they add little coupling to the old nets beside them.
    The router then routes the changed nets.
11. Fill, the final report with extracted parasitics, and GDS follow as in
    the flow. The top's LEF, Liberty at SS and FF in both modes, netlist,
    SPEF and SDC are written from the ECO's database.

Checks
------

* Equivalence proves the ECO's routed netlist equal to the netlist of
  step 3, register by register (``make eco-equivalence``), and the sign-off
  configuration (``pam4_mlsd_eco``) compares it with that netlist and with
  the patched RTL.
* The sign-off configuration includes the top's locked limits unchanged,
  with the same modes, constraints, macros and crossings, and a frozen
  table against release 1.1's final top: ports, pins, pin order, outline,
  placement and clock tree. The exceptions are the new registers and
  their leaf buffers, which join the clock tree, and the swept gates, which
  leave the placement, each listed by name (``make eco-frozen`` checks the
  list against the ECO's report). Its own goals are no cell moved, at most 1,000 cells added,
  and the cells removed and nets rerouted recorded.
* The testbench reads ``ERASED_COUNT`` with the other status words at every
  hold and at the end of every run, and compares it with the model bit for
  bit. The workload run also reads it after ``CW_COUNT`` in traffic, the
  hist run aims a read at the edge that counts a codeword and one at the
  edge after it, and the dsp reset of the lock, dsp_reset and ahb_reset
  runs reads and writes it while ``DSP_READY`` is 0 (ERROR) and reads 0
  after it. The status and hold lines of the patched vectors carry it as a
  seventh word.
* With the vectors of release 1.1 most runs would count 0, since their
  codewords have no RS symbol below ``T`` or none is framed. The patched
  generator therefore frames a codeword before the dsp reset of the
  dsp_reset and ahb_reset runs, on a quieter channel, raises ``E`` in the
  lock and gaps runs, lowers the noise of the hist and params runs, adds a
  fifth codeword and two holds to hist for its aimed reads, and gives
  params an ``E`` of 31. Every run but commit, overflow and gray now counts
  erased symbols (34 in workload, 121 in stress).
* A copy with the carry into bit 3 of the accumulator cut
  (``tests/faults/erased_carry.patch``) must fail the bench, and fails the
  workload, hist, params and stress runs.
* From release 1.3 the params run ends on a quiet channel with ``E`` = 31,
  ``B`` = 1, ``S`` = 3 and a DFE disagreement in every 17th RS symbol, so
  each codeword erases 31 symbols. It runs 6,044 beats and counts to 2,119,
  and the bench compares ``ERASED_COUNT`` with the model after the first
  codeword that carries into each of bits 7 to 11 and every 500 dsp cycles.
  A copy with the carry into bit 11 cut
  (``tests/faults/erased_carry_high.patch``) fails the params run, and the
  other runs pass with it. The bench's beat and snapshot limits grew to 8,192
  and 128 for the run. The wrap is not reached in simulation; the model's
  self-test covers it, and equivalence covers the netlist.
* The scan shift simulation runs through every chain of the ECO's netlist.

What is frozen
--------------

The tile (its netlist, layout, GDS and views), the SRAMs and their places,
the ports, the pin shapes and order, the die and core outline, the power
grid, the place of every cell of release 1.1 that is not swept, and the
clock tree's cells and places. The clock tree gains only the new
flip-flops as sinks. Wires of nets that the ECO does not touch may be
moved by the router where it reroutes a touched net beside them.
