PAM4 MLSD detector: integration notes
=====================================

The detector is one hard macro, ``pam4_mlsd``, for one receive lane. It
contains eight copies of the hardened tile ``mlsd_tile`` (127.808 x
63.904 um) and six SRAM macros on a die of 565.866 x 172.800 um. Ports and
registers are specified in the interface specification, and the algorithm
and physical plan in the design plan. Every measured figure below names the
run that made it, as the run records name them. These notes describe
release 1.1, and what releases 1.2 and 1.3 change. Release 1.1's release run,
release-3, built both levels from a clean checkout of commit ``2000693``
and signed them off. Release 1.0 was signed off by release-1, whose figures
are given here only where we compare them.

Release 1.2 adds the read-only register ``ERASED_COUNT`` at 0x098 (see the
interface specification) as an ECO on the routed top of release 1.1. The
tile, the SRAMs, the ports, the pins, the outline and every placed cell of
1.1 stay where they are. The ECO adds 905 cells, removes 406 gates that the
new logic left without loads, and routes 1,671 nets again; 37 new scan
flip-flops join the top's four dsp chains. The top's abstract has the pins
and outline of release 1.1, so the chip's floorplan does not change. Its
Liberty, netlist, SPEF and GDS are those of the ECO's top. Figures of
release 1.2 come from its release run, release-4. How the ECO was built is
in the ECO plan (``doc/eco.rst``) and its record (``runs/eco_1_2.rst``).

Release 1.3 changes the top's wiring alone, on release 1.2's routed top,
against crosstalk: its cells, their places, the netlist, the ports, the
pins, the outline and the grid's M8 and M9 are those of release 1.2, and
the tile is unchanged. The top's 708 clock nets, 174 nets on its worst
setup paths and 13 scan output nets keep their wires under a wider spacing,
and 3,721 neighbours are routed again around them; ``scan_out[18]``'s net
is routed again at triple spacing on M4 and M5. The abstract is release 1.1's, and the
Liberty, netlist, SPEF and GDS are those of the metal-only top. Figures of
release 1.3 come from its release run, release-5. The method is in the
crosstalk plan (``doc/crosstalk.rst``) and the attempts in
``runs/crosstalk_1_3.rst``.

Release 1.4 adds a 1.1 GHz speed grade of release 1.2's design, laid out
again at a 908 ps clock in the same outlines; what differs is in "1.1 GHz
speed grade" below.

Release 1.5 repairs three faults at the top's reset and commit crossings
(design review R5, R71 and R72) in both grades, and lays the top out again
from the repaired RTL at 1.0 GHz and at 908 ps. The tiles, their views,
the SRAMs, the ports, the pins, the outline and the abstract are those of
the releases before (838 pins and the outline against release 1.1's, no
difference, run abstract-1). Software sees three changes: a transfer
presented in the first cycle after ``ahb_rst_n`` rises is served on a bus
that holds ``ahb_hready`` high outside this slave's data phases, a commit
completes when the equalizer stops after one beat, and a commit's request
that meets a short dsp reset is loaded once, after ``DSP_READY`` rises, so
the burst log keeps its entries from beat 0. A load that waits for the
tiles now comes at ``a(n) + 24``, ``n`` being the previous load's tagged
beat, where it waited for ``n`` to reach the realigner, which needs the
beat after ``n``. In a continuous stream that is the same cycle. The 1.0 GHz top is no longer
release 1.3's metal-only top: its netlist, SPEF, GDS, Liberty (written from
flat timing, as the grade's) and scan chain lengths are new, so test
patterns and timing models of earlier releases do not fit. Its figures,
and the grade's, come from release 1.5's release run, release-12, in
``runs/release_1_5.rst``; figures below that name earlier runs describe
the layouts of releases 1.1 to 1.4.

Release 1.5.1 changes only the 1.1 GHz grade's top: its scripted ECO stage
routes the port nets that cross a tile, from a pin on the die edge to the
port buffer in the spine, again at twice each layer's spacing. The grade's
netlist, SPEF, GDS and Liberty are new; its ports, pins, outline and
abstract are not. Its Liberty gives those ports less pin capacitance, and
reads at most 1.62 ps optimistic against flat timing, where release 1.5's
read 2.14 ps at ``scan_in[5]``, whose wire coupled to ``scan_out[3]``'s.
The 1.0 GHz top is release 1.5's, byte for byte. Figures of 1.5.1 come
from its release run, release-13, in ``runs/release_1_5_1.rst``.

Release 1.5.2 changes both tops' layouts alone: a crosstalk repair stage
after each top's scripted ECO stage resizes 146 cells and adds 700 hold
cells at 1.0 GHz, 247 and 381 at the grade, and routes their nets again
(``doc/crosstalk.rst``, "Crosstalk repair of the tops"). The netlists,
SPEF, GDS and Liberty of both tops are new; their ports, pins, outline and
abstract are not (run abstract-2), nor are the tiles. Figures of 1.5.2
come from its release run, release-14, in ``runs/release_1_5_2.rst``.

Release 1.5.3 changes the top-level testbench alone: every run checks the
timing of ``COMMIT.DSP_READY``, which the interface description now gives
edge by edge under "Transfers around resets", and a ready level raised
seven cycles early is planted as a fault that the bench must catch. The
design, its views and its hand-off files are release 1.5.2's; the final
DEFs are release-14's byte for byte. The workload's power moved a little
with the bench's cycles (155.57 and 174.37 mW). Figures of 1.5.3 come from
its release run, release-15, in ``runs/release_1_5_3.rst``.

Release 1.1 keeps the RTL, the ports and the constraints of release 1.0 and
changes the layouts. The tile's clock gates are copied at the leaves, one
copy for each cluster of at most 32 registers and sized to its load, so the
tile's clock latency changed. The top has far fewer repeaters, because the
router's noise cures are off, the reset nets are routed at double spacing,
and wires are estimated on M4 and M5 and by the extraction rules after the
clock tree. The top's clock tree is built of LVT cells, and the buffer on
each port's net sits beside its pin. The power is now split into groups by
``scripts/power_groups.py`` (``make power-groups``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock port
     - Function
     - Scan shift
     - Mean arrival at registers, SS (min to max)
     - Mean arrival at registers, FF (min to max)
     - Drives
   * - ``dsp_clk``
     - 1.0 GHz
     - 100 MHz
     - 356.2 ps (341.5 to 375.3)
     - 211.8 ps (199.6 to 231.8)
     - detector, tiles, SRAMs
   * - ``ahb_clk``
     - 400 MHz
     - 100 MHz
     - 243.1 ps (241.0 to 244.7)
     - 137.3 ps (132.8 to 140.0)
     - AHB-Lite slave and its registers

The arrivals are those of release-3 after its ECO stage. The tiles' clock
pins see ``dsp_clk`` at 189.8 ps (187.7 to 191.7) at SS and 113.8 ps
(111.3 to 115.7) at FF, and the tile's own tree adds a mean of 161.4 ps at
SS and 94.2 ps at FF (tile sign-off of release-3), so that the tiles'
registers see about the latency of the top's. With the gate copies at the
leaves the tile's tree is shorter than in release-1, whose tile sign-off
gave 197.2 ps at SS. Both clock ports are at the middle of the south edge.
The two functional clocks have no phase relation. Every path between them
goes through a synchronizer or a bus held stable under a synchronized
request or acknowledge, and is bounded to one ``dsp_clk`` period in the
constraints. In scan shift both ports must
carry the same 100 MHz clock, in phase, as the shift constraints define
them. Timing used 30 ps of setup and 8 ps of hold uncertainty on both
clocks, with 5% derates (10% on the SRAMs).

Resets
------

``dsp_rst_n`` and ``ahb_rst_n`` are active low. Each enters a two-flop
reset synchronizer on its own clock, which clears at once, without a clock.
Behind it every flop has a synchronous reset or none, so the domain is
cleared only at its first clock edge in reset, and its clock must run
while the reset is held.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * -
     - ``dsp_rst_n`` alone
     - ``ahb_rst_n`` alone
   * - Release
     - The domain leaves reset at the third ``dsp_clk`` edge after the
       port rises, or the fourth if the release falls close to an edge.
     - The domain leaves reset at the third ``ahb_clk`` edge after the
       port rises, or the fourth. It starts no handshake for 4 more
       ``ahb_clk`` cycles.
   * - Cleared
     - Pipeline, codeword buffer, realigner, histogram, counters, log
       pointers, loaded configuration and lock arming. ``fec_valid``
       falls. The log SRAM and the tiles' level banks keep their contents.
     - Staging registers, histogram copy, open handshakes and commits not
       yet sent. The commit copy is kept. ``ahb_hreadyout`` is low during
       the reset, on purpose. An address phase sampled at one of the two
       ``ahb_clk`` edges after the port rises is served afterwards, and
       one sampled earlier is abandoned with OKAY.
   * - Seen by the other domain
     - ``COMMIT.DSP_READY`` reads 0 during the reset and for at least 8
       ``dsp_clk`` cycles after it, plus the synchronizer. Transfers to
       dsp-domain registers, ``HIST0`` and the log end with ERROR. When
       DSP_READY rises the AHB side sends its commit copy again, so the
       detector reloads its last configuration by itself.
     - The detector keeps running on the configuration it has loaded. A
       commit whose request had not yet been taken is dropped.
   * - Simulated
     - Held about 33 ``dsp_clk`` cycles in traffic and at four points of
       a log read (bench ``dsp_reset``, ``lock``, ``ahb_reset``).
     - Held about 4 ``ahb_clk`` cycles in traffic, during a log read and
       during a commit (bench ``ahb_reset``).

The resets may be asserted and released in any order, alone or together.
Order matters only to the commit copy, which is cleared when the AHB reset
falls within the dsp domain's reset, that is while DSP_READY still reads 0
on the AHB side. The detector then loads nothing until firmware commits
again, as after power-up.

At power-up both resets must be asserted together with both clocks
running. The commit copy and its valid flag are cleared only while both
domains are in reset, and otherwise stay unknown until the first commit,
so that a later reset of the dsp domain alone could load an unknown
configuration. The four-state reset simulation of checks-1 holds both
for 20 ns (20 ``dsp_clk`` and 8 ``ahb_clk`` cycles) from an unknown
state, and ``fec_valid``, ``fec_strobe``, ``ahb_hreadyout`` and
``ahb_hresp`` are known from the first clock edge in reset. Shorter resets were not
simulated, and an overlap of the two resets was simulated only at
power-up.

``scan_mode`` must be held at 0 in function. When it is 1 the reset ports
drive each domain directly, past the synchronizers.

Programming
-----------

#. Write ``LEVEL0`` to ``LEVEL15``, ``BURST``, ``ERASE`` and ``CTRL``
   (ENABLE = 1, LOG_ARM = 1 to start the burst log).
#. Write 1 to ``COMMIT`` and wait until ``COMMIT.BUSY`` reads 0.
#. ``STATUS.LOADED`` is then 1 and ``CFG_BEAT`` gives the first beat under
   the new configuration.

The equalizer may send beats at any time, and beats before the first load
are not accepted. ``ERASE`` takes values up to 31, but above 30 a codeword
can carry more erasures than RS(544,514) corrects. The bench ran it from 0
to 30.

FEC
---

The FEC finds codeword alignment on the pass-through output, in which every
beat carries its ``fec_beat`` number. Its duties towards the detector are
these.

* It returns ``cw_beat`` (0 to 84, the number of the beats that hold a
  codeword's first symbol) and ``cw_offset`` (that symbol's index) with
  ``cw_lock`` high, and keeps both constant while ``cw_lock`` is high.
* It drops ``cw_lock`` after every reset of the dsp domain, holds it low on
  at least one accepted beat and searches again, because beat numbers
  restart at 0 and the old phase frames 84 of 85 alignments wrongly
  (design review R9). A lock held through the reset is ignored until it
  has been low. The FEC cannot reliably see such a reset at the detector's
  ports, so the chip must tell it, for example by clearing the FEC's
  alignment with ``dsp_rst_n``.
* It takes a beat in every cycle with ``fec_valid`` high. The output is
  never stalled, and the 85 beats of a codeword come on consecutive
  cycles.
* It reads the left Gray bit of symbol ``q``, the first in time, from
  ``fec_data[2q]`` and the right bit from ``fec_data[2q+1]``, with the
  reliabilities and erasure flags in the same order (design review R10).
* It ignores ``fec_beat``, ``fec_data`` and ``fec_rel`` while ``fec_valid``
  is low. After a reset of the dsp domain they are undefined until the
  first output beat.

Because a codeword is exactly 85 beats, the FEC's response time does not
matter. Codeword output starts with ``fec_strobe`` on its first beat, and
only framed codewords carry erasure flags. A drop of ``cw_lock`` in
mid-codeword discards that codeword whole, and it is counted in
``CW_DROPPED``.

Pins and port timing
--------------------

=====================================================  ===========  ===========
Ports                                                  Edge         Layers
=====================================================  ===========  ===========
``eq_*``                                               west         M4, M6
``fec_*``                                              east         M4, M6
``cw_*``, ``ahb_*``, ``scan_*``, clocks and resets     south        M5, M7
=====================================================  ===========  ===========

The budgets below are those of the functional and shift constraints. They
count from the mean clock arrival at the block's own registers. An input
may arrive at the port up to its budget after that arrival and no earlier
than the arrival itself. An output's budget is the time its receiver needs
after the port, and its hold budget is 0. Inputs are taken as driven by a
``BUFx2_ASAP7_75t_L``, and outputs drive 10 fF, the ``fec_*`` outputs
20 fF. The slacks are the worst port paths of release-3 after its ECO
stage, setup at SS and hold at FF, in the functional mode.

The last two columns give the port timing as the top's Liberty in the
hand-off of release-3 gives it, at SS / FF. For an input they are the setup
requirement (the period less the latest arrival that meets setup) and the
hold requirement (the earliest change that meets hold). For an output they
are the latest and earliest clock to output. Unlike the budgets they count
from the clock edge at the clock port, with a ``BUFx2_ASAP7_75t_L`` driving
every input and clock port, the loads above on the outputs and the
uncertainties included. Each is the largest of its group, except the
earliest output, which is the smallest.

.. list-table::
   :header-rows: 1
   :widths: 20 9 16 17 19 19

   * - Ports
     - Clock
     - Budget, max / min (ps)
     - Slack, setup / hold (ps)
     - Liberty, setup requirement or latest output, SS / FF (ps)
     - Liberty, hold requirement or earliest output, SS / FF (ps)
   * - ``eq_valid``, ``eq_sample``, ``eq_dfe`` in
     - dsp_clk
     - 400 / 0
     - +173.4 / +25.5
     - 45.2 / 24.9
     - 284.8 / 168.9
   * - ``cw_lock``, ``cw_beat``, ``cw_offset`` in
     - dsp_clk
     - 450 / 0
     - +241.3 / +27.9
     - -71.9 / -36.8
     - 292.2 / 166.3
   * - ``fec_*`` out
     - dsp_clk
     - 450 / 0
     - +208.0 / +42.8
     - 653.4 / 365.7
     - 446.1 / 263.7
   * - ``ahb_*`` in
     - ahb_clk
     - 1,250 / 0
     - +865.8 / +15.8
     - 123.0 / 80.5
     - 194.6 / 111.7
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` out
     - ahb_clk
     - 1,250 / 0
     - +503.3 / +91.8
     - 957.8 / 523.8
     - 412.2 / 233.2
   * - ``scan_in[35:0]`` in, ``scan_out[35:0]`` out
     - dsp_clk
     - 400 / 0, in shift 4,000 / 0
     - all scan ports, in +216.1 / +16.6, out +243.8 / +42.6
     - in 4.0 / 4.8, out 667.5 / 395.8
     - in 261.8 / 160.4, out 454.7 / 263.6
   * - ``scan_in[36]`` in, ``scan_out[36]`` out
     - ahb_clk
     - 1,000 / 0, in shift 4,000 / 0
     - see the row above
     - in -72.9 / -30.1, out 420.2 / 233.0
     - in 190.3 / 110.9, out 365.4 / 204.3
   * - ``scan_en`` in
     - dsp_clk
     - held at 0 in function, in shift 4,000 / 0
     - not timed in function
     - 347.3 / 237.9, to ahb_clk
     - 251.9 / 160.1
   * - ``dsp_rst_n``, ``ahb_rst_n`` in
     - none
     - at most 1,000 to the synchronizer, no hold check
     - +963.2 (SS)
     - no figure
     - no figure
   * - ``scan_mode`` in
     - none
     - static, 0 in function, 1 in test
     - not timed
     - no arc
     - no arc

The Liberty times ``scan_en`` as data at the functional periods, so that it
has arcs for the shift mode. It gives both resets setup and hold arcs to
their clocks, where the constraints bound them by 1 ns and check no hold,
and these arcs were not measured, because the comparison sets no input
delay on them.

The delay arcs of the top's Liberty carry no derate. Its setup and hold
checks carry the derates of the constraints (5% late and early on cells and
nets), which the session that wrote the model applied. The integrator
applies its own derates to the delay arcs and not again to the checks, as
``set_timing_derate`` does unless ``-cell_check`` is given. Timed that way,
the Liberty of release-3 was at most 1.96 ps optimistic at SS and 1.65 ps
at FF against flat timing of both netlists, at every compared port (see
"Hand-off views of both levels", section "Release run (release-3)").

Supplies
--------

The macro has one supply pair, VDD and VSS, in one voltage domain. Its
supply pins are the M9 straps. The top's grid is built by the layout's
power grid script, and release-3 has these straps, the same as release-1's:

=========  ===========  =====================  ===========================================
Layer      Width (um)   Pitch per rail (um)    Where
=========  ===========  =====================  ===========================================
M1, M2     0.018        0.54                   rails on the cell rows of the spine and strips
M5         0.12         5.4                    spine and strips
M5         0.12         2.16                   over the six SRAMs, joining their M4 pins
M6         0.288        5.4                    spine and strips
M7         0.544        2.7                    whole die, down to the tiles' M6 straps
M8         1.6          5.4                    whole die, horizontal
M9         1.6          5.4                    whole die, vertical, supply pins
=========  ===========  =====================  ===========================================

VDD and VSS straps alternate, 2.6 to 2.8 um apart centre to centre on M8
and M9.

The top's IR drop was computed with ideal supplies at 288 VDD and 270 VSS
points on the M9 straps. The points stand for a bump array, and the chip
must feed each rail at least this densely, onto these M9 straps, for the
result to hold:

======  =====================================  ====================  ============  ======  =====  ==============================
Rail    Bump centres, x (um)                   Bump centres, y (um)  Pitch (um)    Bump    Bumps  Points per bump
======  =====================================  ====================  ============  ======  =====  ==============================
VDD     7.68 + 54.0 i, i = 0 to 10             28.5, 85.6, 142.7     54.0 x 57.1   16 um   33     3 on each of its 2 or 3 straps
VSS     37.48 + 54.0 i, i = 0 to 9             28.5, 85.6, 142.7     54.0 x 57.1   16 um   30     3 on each of its 3 straps
======  =====================================  ====================  ============  ======  =====  ==============================

The VSS bumps sit 29.8 um east of the VDD ones. Each bump lands on every
M9 strap of its rail beneath it, at the bump's centre line and 6 um above
and below it. The targets check of release-3 found all 288 VDD and 270 VSS
points on the M9 straps where this plan puts them. Before these feed points
were set, a partial sign-off run on the way to top-route-1 gave 2.51% on
VDD and 2.57% on VSS. The release runs have no figure without them. The
drop between the chip's supply and these points (bumps, package, any grid
above M9) is not in the figures.

==============================================  =========  =========  =====  ================
Static IR drop                                  VDD        VSS        Limit  Run
==============================================  =========  =========  =====  ================
Top, from the M9 feed points, at 155.8 mW       1.23%      1.34%      2.0%   release-3
Tile, from its own M6 pins, at 12.77 mW         0.254%     0.286%     1.0%   release-3
==============================================  =========  =========  =====  ================

The top's worst points lie in tiles (``u_tile_2`` on VDD, ``u_tile_5`` on
VSS) in release-3. Added to the top's, the tile's drop gives 1.48% on VDD
and 1.62% on VSS, within the 3% per rail.

Power
-----

The sign-off power of the macro is split into groups by ``make
power-groups``. All figures are at the typical corner with the activity of
the bench ``workload`` (32 symbols a cycle), in mW:

=====================================  ==========  ==========  ==============================================
Group                                  release-1   release-3   Basis
=====================================  ==========  ==========  ==============================================
Eight tiles                            102.66      102.16      8 x the tile's own figure, 12.83 and 12.77 mW
Six SRAMs by their Liberty             30.44       30.47       their typical views at the workload's activity
Six SRAMs as planned, added on top     11.50       11.50       2.0 mW a buffer SRAM and 1.5 mW the log SRAM
The top's own cells                    13.58       11.67       every other cell of the top
Whole macro                            158.18      155.79      the sign-off total, the sum of the above
=====================================  ==========  ==========  ==============================================

The SRAMs are counted twice in the whole. They are counted once by their
typical Liberty views, which give 5.52 to 5.56 mW for each buffer SRAM and
2.82 mW for the log SRAM in release-3, and once more by the assumed 2.0 mW
for each buffer SRAM and 1.5 mW for the log SRAM, which the sign-off limits
add on top. Without the planned figures the macro draws 144.29 mW in
release-3 and 146.68 mW in release-1.

The top's own cells draw 1.91 mW less than in release-1, 14% lower. In
release-3 they split into 6.76 mW of logic, 2.69 mW of clock tree,
1.21 mW of repeaters, 0.77 mW of port buffers and 0.24 mW of hold cells.
The goal of release 1.1, at most 10.9 mW (20% below 13.6 mW), was not met
(see "Open items").

The top's run takes its activity from a simulation without cell delays, so
glitch power is left out, and counts each tile with the tile's own figure,
made on the tile bench's windows rather than the top's workload.

Test
----

Full scan with 37 chains, all on ``scan_in[36:0]`` and ``scan_out[36:0]``.
Hold ``scan_mode`` high for the whole test, hold both resets released while
shifting, and use ``scan_en`` to shift. No chain mixes clock domains.

=============================  ===============================  =========  ======  ==================
Chains                         Port bits                        Clock      Chains  Flops per chain
=============================  ===============================  =========  ======  ==================
tile ``t``, chain ``c``        ``[4t+c]``, ``[31:0]`` in all    dsp_clk    32      1,246 to 1,247
top, dsp domain                ``[35:32]``                      dsp_clk    4       1,976 to 1,977
top, AHB domain                ``[36]``                         ahb_clk    1       502
=============================  ===============================  =========  ======  ==================

The counts are those of the final netlists of release 1.5 (release-12):
the top's four dsp chains hold 1,972 flops each and its AHB chain 503, at
both grades, so patterns made for earlier releases (1,967 in release 1.1,
1,976 and 1,977 in 1.2 and 1.3) do not fit. The scan
simulations found every scan flop on a complete chain and passed a flush
pattern and a random load through every chain. A chain can invert its
data, so each chain's parity must be taken from the netlist, as the scan
simulation does. The longest chain, 1,977 flops, sets 1,977 shift cycles
per load. The SRAMs are not in the chains and have no built-in
test, so a pattern must treat their read data as unknown. Capture is timed
only at the 100 MHz shift clock. No test patterns were generated and no
fault coverage was measured.

Views
-----

The hand-off holds, for ``pam4_mlsd`` and for ``mlsd_tile``: GDS, LEF,
Liberty at SS and FF, the netlist, SPEF and the constraints of both modes.
The SRAM views are the kit's.

The top's Liberty is also handed off in the shift mode at SS and FF
(``pam4_mlsd_shift_slow.lib`` and ``pam4_mlsd_shift_fast.lib``), for timing
scan shift at 100 MHz. It is written as the functional one is, from the
shift constraints without their port drivers and with their derates. The
resets have no arcs in it, because the shift mode holds them released. The
tile enters it as its functional view, since a tile view written from the
tile's shift constraints had the same setup, hold and delay arcs. In run
handoff-shift the shift Liberty was compared against flat timing of both
netlists in the shift mode, with each tile's SPEF read under its instance,
within the same 2 ps as the functional one. All 3,172 port checks passed,
and the worst were these:

======  ================  =========================  ==========  =============  ==============
Corner  Port              Check                      Flat (ps)   Liberty (ps)   Optimism (ps)
======  ================  =========================  ==========  =============  ==============
SS      ``scan_out[18]``  clock to output, earliest  510.98      512.94         1.96
FF      ``scan_out[22]``  clock to output, earliest  287.95      289.60         1.65
======  ================  =========================  ==========  =============  ==============

In release-4 both Liberty files of the ECO's top passed 3,171 of 3,172
port checks. The one miss is the same port: ``scan_out[18]`` at SS,
earliest clock to output, 514.87 ps in the Liberty against 512.86 ps
flat, 2.01 ps optimistic. Nets that the ECO routed beside the 121 um net
from ``u_tile_4`` to that port's buffer slowed the path by about 2 ps, and
the model followed the flat path 0.05 ps less closely than in release 1.1.

In release-5 both Liberty files of the metal-only top pass all 3,172 port
checks. The net of ``scan_out[18]`` is routed on M4 and M5, where its port
reads 1.69 ps optimistic, and the worst is now ``scan_out[27]`` at SS,
earliest clock to output, 1.81 ps. Every scan output reads between 1.4 and
2.0 ps at SS: the difference comes from the views at these ports and moves
with the route's resistance more than with its coupling.

SRAM estimates
--------------

The SRAMs are the kit's ``fakeregfile_128x64`` (five, the codeword buffer)
and ``fakeram_256x64`` (one, the burst log). They have typical-only timing
views and no layout, so these figures are estimates:

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 26

   * - Figure
     - Value
     - Run
     - Why an estimate
   * - Setup and hold slack of paths through the SRAMs
     - no worse than the macro's worst, +71.4 ps setup at SS and +10.6 ps
       hold at FF
     - release-3
     - typical view used at every corner, with a 10% derate on the SRAM
       cells
   * - SRAM power
     - 5.52 to 5.56 mW per buffer SRAM and 2.82 mW for the log SRAM from
       the views, plus an assumed 2.0 mW and 1.5 mW
     - release-3
     - typical views of the kit's placeholder SRAMs, and assumed values
   * - Macro power and IR drop
     - 155.8 mW, 1.23% on VDD and 1.34% on VSS
     - release-3
     - include the SRAM power above
   * - DRC and LVS at the SRAMs
     - taken as black boxes at their LEF pins
     - release-3
     - no layout inside the SRAM outlines

1.1 GHz speed grade
-------------------

Release 1.4 adds a speed grade of the macro for a receive DSP that clocks
the detector at 1.1 GHz. It drops into the 1.0 GHz macro's place: the top
has release 1.1's outline, ports, pin sides, pin order and abstract
(``make GRADE=1100 eco-abstract`` compares 838 pins and the outline and
finds no difference), and the tiles keep their outline, pin edge and
floorplan. Its function is release 1.2's,
``ERASED_COUNT`` included, and every port and register behaves cycle for
cycle as there, since the grade has no RTL change of its own. ``make
GRADE=1100 handoff`` writes its GDS, LEF, Liberty at SS and FF in both
modes, netlists, SPEF and SDC of both levels into a folder of their own
(``build/handoff_1100``). Figures of both grades come from release 1.5.3's
release run, release-15, whose layouts are release-14's byte for byte, except the mean ``dsp_clk`` arrivals, which come
from an earlier release and were not measured again.

==============================================  ===========================  ============================
What differs                                    1.0 GHz                      1.1 GHz grade
==============================================  ===========================  ============================
``dsp_clk`` period                              1000 ps                      908 ps
Crossings and reset inputs bounded to           1000 ps                      908 ps
Scan port budgets, 40% of the period            400 ps                       363.2 ps
Other port budgets                              eq 400 ps, cw and fec 450    the same, in ns
                                                ps, AHB 1.25 ns
SRAM power taken for IR drop                    2.0 and 1.5 mW               2.2 and 1.65 mW
Mean ``dsp_clk`` arrival at port registers, SS  362.6 ps                     387.4 ps
Mean ``dsp_clk`` arrival at port registers, FF  218.1 ps                     234.7 ps
Top's clock nets                                the clock tree's own rule    at triple spacing from the
                                                                             first global route
Top's setup repair                              every move                   no buffering move
Top's port nets over the tiles                  the router's own spacing     twice the spacing, ECO stage
Top's crosstalk repair stage                    the same settings            the same settings
Top's Liberty written from                      flat timing, each tile's     the same
                                                netlist and SPEF
Worst Liberty optimism against flat timing      1.65 ps at ``scan_in[5]``    1.61 ps at ``ahb_hrdata[24]``
Power at TT on the workload, top                155.57 mW                    174.37 mW
Power at TT on its windows, tile                12.77 mW                     14.43 mW
Top's own cells, on the workload                11.46 mW (at most 11.87)     12.78 mW (at most 13.06)
Read request window around a ``dsp_clk``        0.13 ns before to 0.11 ns    0.07 ns before to 0.12 ns
edge (interface, requests that meet)            after                        after
==============================================  ===========================  ============================

The period is 908 ps, not the 909 ps that the limits allow, so that the
testbench's 1 ps resolution holds it exactly. The port budgets stay in ns
because the neighbours' delays do not shrink with our clock, so the
macro's own share of each port path is 92 ps shorter. Each SRAM is taken
at its 1.0 GHz power scaled by the clock.

The grade's top Liberty is written from flat timing. Written through the
tile's own Liberty view, as release 1.3's was, the top's timer drives the
top's net from the tile's output pin as a table and the tile's clock pin
as a lumped load, and the scan outputs that leave the tiles came out up to
1.35 ps late at SS (run f4-1). A part of 0.4 to 1.0 ps at every output and
up to 1.3 ps of input hold stays in any Liberty view: the integrator's port
driver sees each pin as a lumped capacitance, where flat timing sees the
port's net with its resistance.

Open items
----------

The open items are those that ``signoff/pending`` lists at the release. At
release 1.5.3 (release-15) both grades are signed off with every own check
passing, and the open items are those of 1.5.2, on the same layouts. At
release 1.5.2 both grades are signed off with every own check passing
(release-14); open are the crosstalk bound and the glitch estimate of both
grades and the own-cell power goal of 1.1. The bound reads setup at SS
-33.9 ps and hold at FF -27.5 ps at 1.0 GHz, and hold at FF -22.8 ps at
the grade (runs xt-19 and xt-20). At
release 1.4.1 both grades are signed off: release-9 gave SIGNOFF PASS for
all six configurations with the locked files compared, the 1.1 GHz grade's
top included, once the top-level testbench aimed its AHB reads by the read
crossing's rule (see "Requests that meet" in the interface description)
instead of a fixed fetch of 8 ``dsp_clk`` cycles, which had failed its
``hist`` run at 908 ps in release 1.4 (run grade-probe-1). Open are the
crosstalk bound of both grades, the glitch estimate of both and the
own-cell power goal of 1.1. The grade's crosstalk bound misses hold at FF
by 26.2 ps on 1,773 endpoints (release-6). At release 1.1 the list held
one. The top's own cells draw 11.67 mW at the typical corner on the
workload in release-3, against the 1.1 goal of at most 10.9 mW, 20% below
release 1.0's 13.6 mW.

Release-3 signed off both levels with the locked files compared
(``mlsd_tile`` with 27 checks passed, ``pam4_mlsd`` with 29, the rest not
applicable), and every other step of the run passed: flat timing, the
reserved tracks, the power groups, the targets, the scan and four-state
reset simulations of both levels and the hand-off.

These weaknesses remain, as the sign-off notes and these notes give them:

* The SRAMs are estimates (see "SRAM estimates").
* The kit has no LVS deck and no antenna rules. LVS traced the metal to
  the cells' pins and extracted no device, and the top took the tiles as
  their pins.
* DRC ran on a sample of windows in release-3, 206 of 1,026 at the top and
  36 of 91 at the tile, and did not judge the markers of rules that stock
  blocks also break.
* IR drop is static, from ideal supplies at the feed points, and power
  leaves out glitches.
* Seven mutants of the top survived its benches in release-3 (28 of 30
  caught and 15 of 20 on control logic, within the sign-off limits).
* The Liberty of the top in release-3 is written and compared in the
  functional mode only. The shift mode's came later, from run handoff-shift
  (see "Views").
* Crosstalk is covered by the project's own analysis, not by the sign-off,
  which has no noise or crosstalk-delay check (run release-5, ``make
  crosstalk``, and run xt-19 on release 1.5.2). The bound times the whole die with every coupling
  capacitance doubled in late delays and dropped in early ones, the clock
  paths included, and the coupling of the top's wires over a tile to the
  tile's own wires added from an estimate by the kit's extraction rules (620
  fF over the eight tiles in release 1.3, 697 fF in release 1.5's 1.0 GHz
  top). On release 1.5.2's 1.0 GHz top, after its crosstalk repair stage,
  it reads setup at SS -33.9 ps and hold at FF -27.5 ps (release 1.3:
  -45.4 and -31.2 ps), so the bound is not met, and one hold path inside
  the tile reads -1.4 ps. The glitch estimate (Devgan's bound
  or charge sharing, the smaller, with the timer's edges and the receiving
  cells' DC noise margins from the kit's transistor netlists) finds 17
  judged nets of the 1.0 GHz top and 14 of the tile over their margin,
  most of them clock-gate enables; the reset, set and synchronizer nets
  pass. Neither analysis counts timing windows, noise propagated
  through a stage, or the inside of the SRAMs. Since release 1.1 the router
  does not buffer the top's nets against noise, and the reset nets are
  routed at double spacing.

Not covered by these notes, and not yet run:

* test pattern generation and fault coverage
* resets shorter than those simulated, and overlapping resets after
  power-up
* capture at the functional clock rate
* a crosstalk-delay or noise analysis with timing windows, or by a sign-off
  tool
