Release 1.4.1: aimed reads timed from the clock edges
=====================================================

Release 1.4 signed off five of its six configurations. The grade's top
stood open on the testbench's ``hist`` run at 908 ps, because the bench
aimed its AHB reads with a fixed fetch of 8 ``dsp_clk`` cycles after the
address phase, which holds only on the two clock phases that the 1.0 GHz
clocks ever make (design review R59). Release 1.4.1 changes the top-level
testbench and the interface description, not the design: no file under
``rtl/``, ``constraints/`` or ``flow/`` changed, and ``eco/`` only in the
context of release 1.2's bench patch.

The rule
--------

The interface description now gives the read crossing's timing once, in
the section on requests that meet. The request rises at the second
``ahb_clk`` edge after the one that samples the address phase, the
synchronizer's first stage takes it at the first ``dsp_clk`` edge after
that, and the fetch cycle starts two ``dsp_clk`` edges later. It follows
from ``mlsd_ahb_slave`` (address phase, then ``ST_WAIT``, then ``fetch``),
``mlsd_read_ahb`` (``read_request`` set on ``start``), ``sync_2ff`` and
``mlsd_read_dsp`` (``start`` from the synchronized request, then
``fetch``).

A request edge near a ``dsp_clk`` edge can be taken at either edge. The
window was derived from each final layout by ``make crossing-window``
(``scripts/crossing_window.tcl``, run aim-1 on release-7's layouts): both
clocks at one period and no offset, propagated, with the constraints'
derates (0.95 and 1.05) and uncertainty (30 and 8 ps), so that the setup
slack into the first stage less one period gives the latest request edge
that is surely taken at a ``dsp_clk`` edge, and the negated hold slack the
earliest that is surely taken only at the next. In ps after the edge, from
each layout's flow SPEF::

    level              corner    opens   closes
    pam4_mlsd          SS       -104.1     65.3
    pam4_mlsd          FF        -48.8     61.6
    pam4_mlsd_eco      SS       -124.0     50.4
    pam4_mlsd_eco      FF        -57.5     54.5
    pam4_mlsd_metal    SS       -125.7     48.3
    pam4_mlsd_metal    FF        -58.8     53.0
    pam4_mlsd_1100     SS        -40.8    129.4
    pam4_mlsd_1100     FF        -18.4     91.2

The windows differ between layouts because the two clock trees'
insertion delays and the request's path differ. The testbench's window must hold both the
layout's and the zero-delay simulation's, which takes a request exactly
on an edge at the next one: 0.13 ns before to 0.08 ns after an edge for
the 1.0 GHz layouts (the bench's default) and 0.05 ns before to 0.14 ns
after for the grade (its design description's plusargs). Both are narrower
than the 224 ps by which the AHB edge moves against ``dsp_clk`` each cycle
at 908 ps, and at 1.0 GHz consecutive AHB edges fall 0.5 ns apart in
phase, so the next AHB cycle is always outside. The default start of 0.37
ns puts every request edge 0.12 or 0.62 ns after a ``dsp_clk`` edge,
outside the window, so no aimed read moves at 1.0 GHz.

The testbench
-------------

The diff against release 1.4's bench (``a7641d2``), by hunk:

1. Aimed-read constants: ``READ_FETCH = 8`` goes; ``REQUEST_EDGE = 2``,
   ``READ_FETCH = 3`` and the 1.0 GHz window (``WINDOW_BEFORE = 0.13``,
   ``WINDOW_AFTER = 0.08`` ns) come in, with the comment on the rule.
2. Clocks: ``+ahb_start_ns`` sets the first ``ahb_clk`` edge (0.37 ns by
   default); the time and cycle of the last ``dsp_clk`` edge are kept, and
   ``+window_before_ns`` and ``+window_after_ns`` are read.
3. Two functions give the cycle of a time and the time of a cycle's edge
   from the last edge seen.
4. ``aimed_sequence``: the address edge is taken 13 AHB cycles ahead as
   before; the request edge and its cycle follow by the rule, and while the
   request edge falls in the window the read moves one AHB cycle later (at
   most three times). The fetch cycle is the request's cycle plus 3. The
   address phase check compares the sample time with the aimed edge to
   within 0.5 ps, the beat check is unchanged, and every aimed read prints
   its address cycle, beat cycle and fetch cycle.

Release 1.2's bench patch applies with its changes unchanged; only its
hunk positions moved (``eco/bench.patch``).

Runs
----

aim-1
  ``make crossing-window`` and ``make GRADE=1100 crossing-window`` on
  release-7's build (``BUILD`` pointed at it, reports in a scratch folder),
  the table above; both pass. ``make crossing-window-bad-inputs`` fails a
  report that closes 400 ps after the edge and a missing report.

aim-2
  Release 1.4's bench as committed in ``a7641d2``, with its ``#0.37`` start
  changed to ``#0.30`` in a scratch copy, on release 1.1's RTL at 1.0 GHz:
  ``hist`` passes and ``log`` fails::

      BENCH FAIL log at 1463000 ps (dsp cycle 1463): log entry 14 read 0 cycles after its write: beat 0x0000013a, expected 0x0000000e (old log)

  The same fixed fetch (``tests/aim/fixed_fetch.patch`` on the new bench)
  fails 15 of the 16 phase runs on the grade's RTL at 908 ps.

aim-3
  ``make bench-phases`` (working build, commit ``573f67f``): ``hist`` and
  ``log`` at the eight starts 0.300 to 1.175 ns (1.0 GHz) and 0.300 to
  1.095 ns (908 ps), on release 1.1's RTL and bench, release 1.2's RTL
  and patched bench, and the grade's RTL: 48 of 48 pass, in 50 s at six
  jobs.

aim-4
  The grade's final netlist (release-7's tile and top, byte for byte the
  grade-tile-3 and grade-top-3 layouts) with the same sixteen runs, from a
  random start, the tile's routed netlist under each tile instance: 16 of
  16 pass, 195 s at eight jobs, about 1.5 GB a run. ``make GRADE=1100
  bench-phases-netlist`` on the working build's older grade layout passes
  the same way.

aim-5
  ``make aim-compare``: every run of release 1.1's and release 1.2's
  benches at 1.0 GHz with the default start, under the rule and under
  release 1.4's fixed fetch. All 24 runs pass under both; the four aimed
  reads of release 1.1's bench (two in ``hist``, two in ``log``) and the
  six of release 1.2's (four in ``hist`` with the ``CW_COUNT`` and
  ``ERASED_COUNT`` reads, two in ``log``) have the same address phase,
  beat and fetch cycles and times. The fixed fetch fails the phase set at
  1.0 GHz in three runs of sixteen (``hist`` and ``log`` at 0.300 ns,
  ``log`` at 0.800 ns), where an address phase falls within 0.1 ns after a
  ``dsp_clk`` edge.

aim-6
  The two faults, on the simulator: ``read_request_one_stage`` fails
  ``hist`` at 1.0 GHz (898 ns, the read one cycle after the snapshot of
  codeword 3 names codeword 2) and at 908 ps (870 ns);
  ``read_request_three_stages`` fails it at 770 ns at both periods (the
  read in the snapshot's cycle names the new codeword). Each patch leaves
  ``eco/rtl.patch`` applying with no offset, so the grade's sources build
  from it.

aim-7
  The sign-off command's function checks on the changed bench, each with
  its own ``--out``: ``pam4_mlsd`` and ``pam4_mlsd_eco`` lock, design and
  bench pass. ``pam4_mlsd_1100`` bench passed every run and failed only on
  the pending row of its ``hist`` run, which nothing failed under any
  more; with the four rows removed, bench (16 of 16) and coverage (3 of 3)
  pass.
