PAM4 MLSD detector: interface
=============================

This is what the detector shows at its ports and registers. The algorithm
behind the data ports is in the design plan (``plan.rst``), under
"Algorithm".

Top-level ports
---------------

All ports but the AHB-Lite ones are on ``dsp_clk``. Bus bit 0 is the first
in time wherever time order applies.

=================  ===  =====  =========  ================================================================
Port               Dir  Width  Clock      Meaning
=================  ===  =====  =========  ================================================================
``dsp_clk``        in   1                 detector clock, 1.0 GHz
``dsp_rst_n``      in   1      async      dsp domain reset, active low, asserted asynchronously
``ahb_clk``        in   1                 AHB-Lite clock, 400 MHz, asynchronous to ``dsp_clk``
``ahb_rst_n``      in   1      async      AHB domain reset, active low, asserted asynchronously
``eq_valid``       in   1      dsp_clk    beat valid
``eq_sample``      in   192    dsp_clk    32 samples, 6-bit two's complement, symbol ``s`` in ``[6s+5:6s]``
``eq_dfe``         in   64     dsp_clk    DFE decision of symbol ``s`` in ``[2s+1:2s]``, level index
``cw_lock``        in   1      dsp_clk    FEC alignment lock
``cw_beat``        in   7      dsp_clk    number modulo 85 of the beats that hold a codeword's first symbol
``cw_offset``      in   5      dsp_clk    symbol index of that first symbol in its beat
``fec_valid``      out  1      dsp_clk    output beat valid, never stalled
``fec_strobe``     out  1      dsp_clk    aligned beat 0 of a codeword
``fec_beat``       out  7      dsp_clk    number modulo 85 of the input beat that holds the output beat's first symbol
``fec_data``       out  64     dsp_clk    Gray bits, bit ``2q`` left and ``2q+1`` right bit of symbol ``q``
``fec_rel``        out  256    dsp_clk    reliability of bit ``k`` in ``[4k+3:4k]``
``fec_erase``      out  64     dsp_clk    erasure flag of bit ``k``
``ahb_hsel``       in   1      ahb_clk    AHB-Lite slave select
``ahb_haddr``      in   12     ahb_clk    byte address
``ahb_htrans``     in   2      ahb_clk    transfer type
``ahb_hwrite``     in   1      ahb_clk    write
``ahb_hsize``      in   3      ahb_clk    transfer size
``ahb_hburst``     in   3      ahb_clk    burst type, not used
``ahb_hprot``      in   4      ahb_clk    protection, not used
``ahb_hwdata``     in   32     ahb_clk    write data
``ahb_hready``     in   1      ahb_clk    previous transfer complete
``ahb_hreadyout``  out  1      ahb_clk    this slave's transfer complete
``ahb_hrdata``     out  32     ahb_clk    read data
``ahb_hresp``      out  1      ahb_clk    0 OKAY, 1 ERROR
``scan_en``        in   1      shift      scan shift enable
``scan_mode``      in   1      static     test mode, bypasses the reset synchronizers
``scan_in``        in   37     shift      chain inputs: ``[31:0]`` tile chains (tile ``t`` chain ``c`` at ``4t+c``), ``[35:32]`` top dsp chains, ``[36]`` top AHB chain
``scan_out``       out  37     shift      chain outputs, numbered as ``scan_in``
=================  ===  =====  =========  ================================================================

Samples, DFE decisions and ``cw_`` values are taken only in cycles with
``eq_valid`` high, and only while a beat can be accepted (see
"Configuration"). ``cw_beat`` and ``cw_offset`` must stay constant while
``cw_lock`` is high; the detector takes them when it locks.

While ``fec_valid`` is low, ``fec_strobe`` and ``fec_erase`` are 0 and
``fec_beat``, ``fec_data`` and ``fec_rel`` keep their last values. After a
reset of the dsp domain those three are undefined until the first output
beat.

Tile ports
----------

``mlsd_tile`` has registers on both sides. ``W = 4 + 2*OVERLAP``.

=================  ===  ======  ======================================================================
Port               Dir  Width   Meaning
=================  ===  ======  ======================================================================
``dsp_clk``        in   1       clock
``dsp_rst_n``      in   1       synchronous reset, active low, from the top's reset synchronizer
``win_valid``      in   1       window valid
``win_bank``       in   1       level bank of this window's beat
``win_sample``     in   6W      window sample ``j`` in ``[6j+5:6j]``
``win_dfe``        in   8       DFE decision of core symbol ``k`` in ``[2k+1:2k]``
``cfg_write``      in   1       write ``cfg_level`` into bank ``cfg_bank``
``cfg_bank``       in   1       bank to write
``cfg_level``      in   112     level ``L[p][c]`` in ``[7i+6:7i]`` with ``i = 4p + c``
``det_valid``      out  1       results valid, ``TILE_LATENCY`` cycles after ``win_valid``
``det_result``     out  44      core symbol ``k`` in ``[11k+10:11k]``: level ``[1:0]``, left reliability ``[5:2]``, right reliability ``[9:6]``, disagreement ``[10]``
``scan_en``        in   1       scan shift enable
``scan_in``        in   4       chain inputs
``scan_out``       out  4       chain outputs
=================  ===  ======  ======================================================================

A ``cfg_write`` in cycle ``c`` at the tile's ports is used by windows that
enter at ``c + 1`` or later. The last window that uses the bank's old levels
must have entered by cycle ``c - (OVERLAP + 3)``. The synchronous reset
drops the windows in flight, windows offered during the reset and a
``cfg_write`` during the reset; ``det_valid`` is low from the first cycle
after the reset is sampled. The level banks are not reset. ``det_result``
can take any value while the reset is sampled, and holds it from the first
cycle after until the next result; it also holds between results.

Registers
---------

Word accesses only; a narrower access is served as a word access. Writes to
read-only or unmapped addresses are ignored, and unmapped addresses read 0,
with an OKAY response. Bits that no field names read 0. ``ahb_hburst`` and ``ahb_hprot`` are ignored.

Configuration registers are a staging copy on the AHB side. They take effect
only through a commit.

================  =========  ===  ===========================================================  =====  ===========================================
Register          Address    R/W  Fields                                                       Reset  Moves at (``dsp_clk`` edge)
================  =========  ===  ===========================================================  =====  ===========================================
``LEVEL0-15``     0x000-03C  RW   ``[6:0]`` level ``L[p][c]``, register ``4p + c``             0
``CTRL``          0x040      RW   ``[0]`` ENABLE, ``[1]`` LOG_ARM                              0
``BURST``         0x044      RW   ``[3:0]`` burst length B, ``[5:4]`` shift S                  0
``ERASE``         0x048      RW   ``[4:0]`` erasure limit E                                    0
``COMMIT``        0x04C      RW   write: ``[0]`` = 1 requests a commit; read: ``[0]`` BUSY,    0
                                  ``[1]`` DSP_READY
``STATUS``        0x080      R    ``[0]`` LOADED, ``[1]`` FRAMING, ``[2]`` LOG_ARMED,          dsp    LOADED: the load; FRAMING: ``a(n+2) + 21``,
                                  ``[3]`` LOG_FULL                                                    ``n`` the beat that starts framing or
                                                                                                      carries ``cw_lock`` = 0; LOG_ARMED:
                                                                                                      ``a(n+1) + 20``, ``n`` the tagged beat;
                                                                                                      LOG_FULL: as ``LOG_STATUS``
``CFG_BEAT``      0x084      R    number of the first beat under the last loaded               dsp    the load
                                  configuration
``BEAT_COUNT``    0x088      R    beats accepted                                               dsp    ``a(n) + 1``
``CW_COUNT``      0x08C      R    codewords completed                                          dsp    the codeword's first ``fec_strobe``
``CW_DROPPED``    0x090      R    codewords dropped by loss of lock                            dsp    ``a(n+2) + 21``, ``n`` the beat with
                                                                                                      ``cw_lock`` = 0
``LOG_STATUS``    0x094      R    ``[8:0]`` entries written (0 to 256), ``[31:16]`` entries    dsp    ``a(n+1) + 20``, ``n`` the entry's beat,
                                  lost, saturating at 65535                                           later for an entry held in the holding
                                                                                                      register
``ERASED_COUNT``  0x098      R    RS symbols erased in the codewords that ``CW_COUNT``         dsp    as ``CW_COUNT``
                                  counts, from release 1.2
``HIST0``         0x100      R    ``[9:0]`` bin 0, ``[25:16]`` bin 1; a read takes a new       dsp    snapshot as ``CW_COUNT``
                                  snapshot copy
``HIST1-7``       0x104-11C  R    bins ``2w`` and ``2w+1`` of the copy, as ``HIST0``           0
``HIST_INFO``     0x120      R    ``[15:0]`` codeword number of the copy, ``[20:16]`` T,       0
                                  ``[31]`` VALID
``LOG``           0x800-FFF  R    entry ``k`` at ``0x800 + 8k``: beat number, then mask        SRAM
================  =========  ===  ===========================================================  =====  ===========================================

"dsp" marks registers kept in the dsp domain, which are cleared by its
reset. The last column gives the ``dsp_clk`` edge from which a field shows
its new value in the dsp domain, counted from ``a(n)``, the edge that
samples beat ``n``, as the design plan counts it under "Pipeline and
latency", or from the load, the edge on which a configuration loads (see
"Requests that meet"). A read takes the value as the read crossing's
timing gives it. Counters are 32 bits and wrap. The codeword number of a snapshot is
the low 16 bits of ``CW_COUNT`` once that codeword was counted, so the first
codeword after a reset is number 1. FRAMING is 1 only while codewords are
being framed, not while the realigner waits for its first codeword start. VALID is 0
until a codeword has completed since the dsp domain's reset.

``ERASED_COUNT`` adds, for every codeword that ``CW_COUNT`` counts, the number of its
RS symbols whose minimum is below its threshold ``T``. These are the symbols whose ten
bits leave with ``fec_erase`` set, so a codeword adds at most its ``E``. Dropped
codewords and pass-through records add nothing. Like the other status registers, it
is read through the handshake, a write to it is ignored with OKAY, and any transfer to
it while ``DSP_READY`` is 0 ends with ERROR. Before release 1.2, 0x098 was unmapped and
read 0 with no wait state, also during a dsp reset. No register tells the two releases
apart, and a 1.2 part with no erasures since its reset also reads 0, so software must
know the release from elsewhere.

Transfers
~~~~~~~~~

Configuration registers, ``COMMIT``, ``HIST1-7`` and ``HIST_INFO`` answer
with no wait state. Every read of a dsp-domain register, of ``HIST0`` or of
the log crosses to the dsp domain by a four-phase handshake, and
``ahb_hreadyout`` stays low until the word is back. ``HIST0`` copies the
whole snapshot (bins, T, codeword number and VALID) to the AHB side in one
handshake, so that ``HIST0`` to ``HIST_INFO`` read in order always describe
one codeword. A ``HIST0`` read that ends with ERROR leaves the copy as it
was. A write to a dsp-domain register, ``HIST0`` or the log while
``DSP_READY`` is 1 is ignored with a zero-wait OKAY. An ERROR response
takes two cycles, as AHB-Lite requires.

Configuration
-------------

A write of 1 to ``COMMIT[0]`` copies the staging registers into the commit
copy and sends it to the dsp domain by a four-phase handshake. A commit
written while the dsp domain is in reset copies the staging registers at
once and is sent when the domain leaves reset. With a commit copy held,
``BUSY`` is set from the ``ahb_clk`` cycle after ``DSP_READY`` falls until
the resend has closed, also with no commit open. Nothing is loaded at
power-up: ``STATUS.LOADED`` stays 0 until the first commit. ``BUSY`` is
set from the write until the handshake has closed. A commit written while
``BUSY`` is set is held and starts when the handshake closes, with the
staging registers as they are then. Writes to the staging registers while a
commit is open change only the staging copy. The commit copy changes only
while no handshake is open.

The dsp domain loads a configuration whole, at the input stage. The tiles
keep only two level banks, so a load waits until the beats accepted before
the previous load's tagged beat ``n`` have left the tiles. It takes effect
at edge ``a(n) + 24`` at the earliest, whether or not more beats come. A load that comes before any
beat has been accepted under the previous one replaces it at once, and the
same beat is then the first under the new configuration. A load writes
only the level bank that its tagged beat will use, and leaves the other
bank intact for the beats still in flight. The next accepted beat is the
first beat under the new configuration, and ``CFG_BEAT`` gives its number.

Burst log
---------

A load with LOG_ARM set arms the log from its tagged beat: the entry count
and the lost count return to 0 and entries are written from index 0. The
entry of the beat before the tagged one still goes to the old log. A load
with LOG_ARM clear leaves the log as it is. An arming stands when its load
is replaced before any beat. The log stays armed until a reset of the dsp domain. It is full (LOG_FULL) once
256 entries are written, and then holds. While the log is not armed no
entry is written or counted. A log read takes the SRAM; an entry that meets
a read waits in a holding register and is written in a later cycle without
a read. An entry is lost, and counted, when the log is full, or when it
arrives while the SRAM serves a read and the holding register is occupied.
On the equalizer's rate pattern, which never has two idle cycles in a row
but has an idle cycle every few beats, the holding register empties between
reads and no entry is lost to reads. Entries at or beyond the entry count
read as whatever the SRAM holds.

Requests that meet
------------------

A read of a dsp-domain register, of ``HIST0`` or of the log takes its word on
the dsp side at a time set by the read crossing. Counted from the
``ahb_clk`` edge that samples the address phase (A0):

* The read request rises at A2, the second ``ahb_clk`` edge after A0.
* The synchronizer's first stage takes it at D1, the first ``dsp_clk`` edge
  after A2, and its second stage at D2.
* The fetch starts at D3. A status word and the ``HIST0`` snapshot are
  taken as they stand in the ``dsp_clk`` cycle that D3 starts, and a log
  read reads the SRAM in that cycle. This is the fetch cycle of the table
  below.

This holds while ``DSP_READY`` is 1 for a read whose address phase comes
after the previous read's handshake has closed, with its acknowledge seen
low on the AHB side. A read that comes earlier waits for that.

A commit loads at D4, counted in the same way from the ``ahb_clk`` edge
that samples the ``COMMIT`` write's address phase, when no commit
handshake is open and no load waits for the tiles (see "Configuration").
``CFG_BEAT`` and LOADED move on that edge, and the next accepted beat is
the first under the new configuration. A load that waits for the tiles
comes at ``a(n) + 24`` instead, ``n`` being the previous load's tagged
beat. The window below applies to D1 in the same way.

A request edge that falls inside the window around a ``dsp_clk`` edge can
be taken by the first stage at that edge or at the next one, so the fetch
can come one cycle later. The window covers the first stage's setup and
hold, the request's path and the difference between the two clock trees'
insertion delays, at SS and FF with the constraints' derates and clock
uncertainty. We derived it from each final layout of release 1.5 (``make
crossing-window``, run window-1, whose layouts the release run rebuilt).
The testbench keeps its aimed requests out of these windows, which hold
the derived ones:

==============  ==============================  ========================
Layout          Opens before a dsp_clk edge     Closes after the edge
==============  ==============================  ========================
1.0 GHz         0.13 ns                         0.11 ns
1.1 GHz grade   0.07 ns                         0.12 ns
==============  ==============================  ========================

Outside the window the fetch cycle follows from the clock edges alone. The
AHB side cannot aim a read closer than that, because the two clocks are
asynchronous.

The table gives the outcome wherever two requests can meet on one address or resource,
and the bench run that shows it, as "Test vectors" names the runs.

==============================================  ==============================================================================  ======================================
Case                                            Outcome                                                                         Run
==============================================  ==============================================================================  ======================================
Log read and a log entry in the same cycle      The read is served. The entry waits in the holding register and is written      ``log``
                                                in a later cycle without a read.
Log read of the entry written in that cycle     The read returns the SRAM's old content, and the entry count does not yet       ``log``
                                                include the entry. A read one cycle later returns the entry.
``HIST0`` read in the cycle of a snapshot       The copy holds the previous codeword, and ``HIST_INFO`` tells which. A read     ``hist``
                                                one cycle later copies the new one.
Status read while a counter moves               Order free. The word is the counter's value in one ``dsp_clk`` cycle between    ``workload``
                                                the address phase and the response.
``ERASED_COUNT`` read as a codeword is counted  The word is taken in the ``dsp_clk`` cycle in which the fetch starts, so a        ``hist``
                                                codeword counted on that edge is not in it, and a read one cycle later
                                                includes it. Seen from the AHB side, either sum can be returned.
``CW_COUNT`` and ``ERASED_COUNT`` read in turn  Two handshakes, so a codeword can be counted between the reads. Differences     ``workload``, ``hist``
                                                taken over many codewords are exact.
Commit during traffic                           The configuration switches at one beat boundary, given by ``CFG_BEAT``.         ``commit``
Load while beats of the last one are in flight  Accepted beats keep the levels, ``B`` and ``S`` of their configuration, and      ``stress``, ``params``
                                                a codeword takes the ``E`` of its first beat.
Second load before a beat used the first        It replaces the first, and the same beat is the first under it.                 ``commit``
Staging writes during an open commit            Only the staging copy changes. The open commit is not affected.                 ``commit``
``COMMIT`` write during an open commit          Held, then started once the handshake closes, with the staging registers as     ``commit``
                                                they are then.
``COMMIT`` write during a dsp reset             The staging registers are copied at once, and the copy is sent once             ``lock``
                                                ``DSP_READY`` rises. ``BUSY`` stays set until it is loaded. A ``COMMIT``
                                                written before the resend has started replaces the copy and is the only
                                                send. One written later is held until the resend closes.
dsp reset during an open commit                 The handshake ends, ``BUSY`` stays set, and the commit copy is sent again       ``dsp_reset``
                                                once ``DSP_READY`` rises.
Commit with the equalizer idle                  The commit loads at the later of D4 and ``a(n) + 24``, ``n`` being the          ``ahb_reset``, its
                                                previous load's tagged beat, also when no beat follows ``n``, and ``BUSY``      ``commit_idle`` part
                                                clears.
dsp reset as a commit's request rises           The request is never loaded. The resend once ``DSP_READY`` rises is the one     ``ahb_reset``, its
                                                load after the reset and comes before any beat, so ``CFG_BEAT`` reads 0 and     ``dsp_reset_request`` part
                                                the log keeps its entries from beat 0.
dsp reset during a dsp-domain read              Order free. The read ends with ERROR, or with OKAY and its word if the word     ``ahb_reset``
                                                arrived first.
dsp reset while codewords are counted           ``ERASED_COUNT`` is cleared with ``CW_COUNT`` on one edge. Reads and writes of  ``dsp_reset``, ``lock``, ``ahb_reset``
                                                it end with ERROR while ``DSP_READY`` is 0, and the first read after that
                                                returns the count since the reset.
AHB reset alone while codewords are counted     ``ERASED_COUNT`` keeps its value, and the first access after the reset is       ``ahb_reset``
                                                served normally.
AHB reset during a transfer                     The transfer is abandoned, and a read's open handshake with it.                 ``ahb_reset``
AHB reset during a commit                       Order free. A commit not yet loaded by the dsp side is abandoned, unless the    ``ahb_reset``
                                                dsp side has taken it, which it does at most 22 ``dsp_clk`` cycles before the
                                                load. ``CFG_BEAT`` tells whether it was loaded. ``BUSY`` is clear after the
                                                reset.
Access in the first cycle after the AHB reset   Served normally. Its address phase is taken during the internal reset, also     ``ahb_reset``, its
                                                on a bus that holds ``ahb_hready`` high outside this slave's data phases.       ``ahb_reset_capture`` part
Access in the first cycle after a dsp reset     Served normally. A dsp-domain register answers ERROR while ``DSP_READY`` is 0.  ``lock``, ``dsp_reset``, ``ahb_reset``
==============================================  ==============================================================================  ======================================

Resets
------

Each domain has an active-low reset that asserts asynchronously and
releases through a two-flop synchronizer. Inside, flops have a synchronous
reset or none. Each reset must be held low for at least one cycle of its
own clock.

Reset of the dsp domain alone
  The pipeline, the codeword buffer, the realigner, the histogram, the
  counters, the log pointers and the loaded configuration are cleared, and
  ``fec_valid`` falls. The log SRAM keeps its content. No beat is accepted
  during the reset or until the first load after it. The AHB side sees the
  domain leave reset (``COMMIT.DSP_READY`` rises, at least 8 ``dsp_clk``
  cycles after the internal reset ends) and sends its commit copy again, as
  if ``COMMIT`` had been written. Lock is disarmed, so a ``cw_lock`` held
  high through the reset is ignored until it has been low. The FEC must
  drop ``cw_lock`` and search again after such a reset, since beat numbers
  restart at 0.

Reset of the AHB domain alone
  The staging registers return to their defaults, the histogram copy is
  cleared, and open handshakes and commits not yet sent are abandoned and
  not restarted. The commit copy keeps the last commit written, also one
  that the reset abandoned, and a later reset of the dsp domain alone loads
  it. It is reset only when the dsp domain is in reset too. The detector keeps running on the configuration it last
  loaded.

Transfers around resets
  * While the AHB internal reset is active, ``ahb_hreadyout`` is low. This
    departs on purpose from AHB-Lite, which has a slave drive it high in
    reset: it holds off a transfer that the logic behind the port could not
    yet serve. An address phase sampled with ``ahb_hready`` high at one of
    the internal reset's last two ``ahb_clk`` edges, which are the two after
    ``ahb_rst_n`` rises, is captured all the same (the address flops have no
    reset) and served once the reset ends. An earlier one is abandoned with
    OKAY, as is a data phase open when the reset begins.
  * ``fec_valid``, ``fec_strobe``, ``ahb_hreadyout`` and ``ahb_hresp`` are
    known (0 or 1) from the first clock edge of their domain in reset
    onwards, even from an unknown power-up state.
  * A transfer, read or write, to a dsp-domain register, ``HIST0`` or the
    log while ``COMMIT.DSP_READY`` is 0 ends with ERROR, and so does a read
    that is waiting for its word when the dsp domain enters reset, unless
    the word arrives first; the two outcomes are equally allowed. Writes to
    those addresses are otherwise ignored with OKAY. The AHB side then
    starts no new handshake until the dsp side's acknowledge is low.
  * ``COMMIT.DSP_READY`` is a level of the dsp domain seen through two
    ``ahb_clk`` flops. The level falls at the first ``dsp_clk`` edge after
    ``dsp_rst_n`` falls, and rises at the tenth ``dsp_clk`` edge after
    ``dsp_rst_n`` rises and stays high: two edges through the reset
    synchronizer, then 8 cycles counted. So DSP_READY is 0 during the dsp
    domain's reset and for 8 ``dsp_clk`` cycles after it, plus the
    synchronizer's delay. Outside the AHB reset, a transfer whose address
    phase is sampled at the second ``ahb_clk`` edge after the level moves,
    or later, sees the new value, both in a ``COMMIT`` read and in the
    choice of ERROR; one sampled earlier sees the old value. Where an
    ``ahb_clk`` edge comes within a fraction of a nanosecond of the
    ``dsp_clk`` edge at which the level moves, the layout's clock delays
    decide on which side of it that ``ahb_clk`` edge falls.
  * The dsp side acts only on a request that rises after ``DSP_READY`` has
    risen, so a request raised before or during its reset is never served
    or loaded. It clears its acknowledge and read word only once it sees the
    request low.
  * After the AHB internal reset ends the AHB side starts no handshake for
    4 ``ahb_clk`` cycles, so that the acknowledge of a request cut short by
    the reset has reached it.
  * An access in the first cycle after either reset ends is served normally.
