PAM4 MLSD detector: integration notes
=====================================

The detector is one hard macro, ``pam4_mlsd``, for one receive lane. It
contains eight copies of the hardened tile ``mlsd_tile`` and six SRAM
macros. These notes list what the chip needs to place, clock, reset, test
and program it. Ports and registers are specified in ``interface.rst``.

Clocks
------

=============  ===========  ==========================================================
Clock          Frequency    Notes
=============  ===========  ==========================================================
``dsp_clk``    1.0 GHz      detector, tiles, SRAMs; enters at the middle of the south edge
``ahb_clk``    400 MHz      AHB-Lite slave; asynchronous to ``dsp_clk``
shift clock    100 MHz      on both clock ports in scan shift
=============  ===========  ==========================================================

The two functional clocks have no phase relation. Every path between them
goes through a synchronizer or a bus held stable under a synchronized
request or acknowledge, and is bounded to one ``dsp_clk`` period in the
constraints.

Resets
------

``dsp_rst_n`` and ``ahb_rst_n`` are active low and may be asserted at any
time, alone or together, without a clock running. Each is released inside
through a two-flop synchronizer on its own clock, so the clock must run for
at least three cycles after release before the domain is out of reset.
``scan_mode`` bypasses both synchronizers.

* After a reset of the dsp domain alone the detector reloads its last
  committed configuration by itself. The FEC must drop ``cw_lock`` and
  search for alignment again, because beat numbers restart at 0; the
  detector ignores a lock that is held through the reset.
* After a reset of the AHB domain alone the registers read their defaults
  and the detector keeps running.

Programming
-----------

#. Write ``LEVEL0`` to ``LEVEL15``, ``BURST``, ``ERASE`` and ``CTRL``
   (ENABLE = 1, LOG_ARM = 1 to start the burst log).
#. Write 1 to ``COMMIT`` and wait until ``COMMIT.BUSY`` reads 0.
#. ``STATUS.LOADED`` is then 1 and ``CFG_BEAT`` gives the first beat under
   the new configuration.

The equalizer may send beats at any time; beats before the first load are
not accepted.

FEC alignment
-------------

The FEC finds codeword alignment on the pass-through output, in which every
beat carries its ``fec_beat`` number. It then returns ``cw_beat`` (the
number of the beats that hold a codeword's first symbol) and ``cw_offset``
(that symbol's index) with ``cw_lock`` high, and keeps them constant while
locked. Because a codeword is exactly 85 beats, the FEC's response time
does not matter. Codeword output starts with ``fec_strobe`` on its first
beat. A drop of ``cw_lock`` in mid-codeword discards that codeword.

Pins
----

=====================================================  ===========
Ports                                                  Edge
=====================================================  ===========
``eq_*``                                               west
``fec_*``                                              east
``cw_*``, ``ahb_*``, ``scan_*``, clocks and resets     south
=====================================================  ===========

Port timing budgets, counted from the mean clock arrival at the block's
registers: ``eq_*`` inputs 400 ps, ``cw_*`` inputs 450 ps, ``fec_*``
outputs 450 ps into 20 fF, ``ahb_*`` 1.25 ns.

Test
----

Full scan with 37 chains, all in ``scan_in[36:0]`` and ``scan_out[36:0]``:
four per tile (``[31:0]``, tile ``t`` chain ``c`` at ``4t+c``), four in the
top's dsp domain (``[35:32]``) and one in its AHB domain (``[36]``). No chain
mixes clock domains. Hold ``scan_mode`` high for the whole test and use
``scan_en`` to shift. The SRAMs are not in the chains.

Views
-----

The hand-off holds, for ``pam4_mlsd`` and for ``mlsd_tile``: GDS, LEF,
Liberty at SS and FF, the netlist, SPEF and the constraints of both modes.
The SRAM views are the kit's, whose timing is typical only; every SRAM
timing figure is an estimate.
