Release 1.5.3: the top-level bench checks DSP_READY's timing
=============================================================

A one-line fault in ``rtl/mlsd_cfg_load.sv``, the dsp end of the
configuration crossing, passed every test of CI at commit ``dc9b785``:
with ``if (ready_count == 3'd7)`` turned into ``if (!(ready_count ==
3'd7))``, the dsp side raises its ready level at the first ``dsp_clk``
edge after its reset ends instead of the eighth, so ``COMMIT.DSP_READY``
reads 1 seven ``dsp_clk`` cycles early and transfers to the dsp-domain
registers are served that much sooner. The interface description asks for
``DSP_READY`` to stay 0 for 8 ``dsp_clk`` cycles after the dsp reset, plus
the synchronizer's delay, so the fault shows at the ports of
``pam4_mlsd``; the bench had only checked that ``DSP_READY`` reads 0 during
the reset and that it rises at all.

Release 1.5.3 adds the missing test to the top-level testbench and plants
the fault at both grades' tops. The RTL, the tiles, the layouts of both
grades, the constraints and the flow are release 1.5.2's; the final DEFs
of release-15 are release-14's byte for byte (below).

The change
----------

``tb/pam4_mlsd_tb.sv`` (commit ``cac6c7b``):

- A monitor follows the dsp side's ready level by the rule that the
  interface description now states under "Transfers around resets" (commit
  ``5e9f425``): low from the first ``dsp_clk`` edge after ``dsp_rst_n``
  falls, high from the tenth ``dsp_clk`` edge after it rises, two through
  the reset synchronizer and eight counted. A model of the two ``ahb_clk``
  flops gives the level that a transfer sampled at each ``ahb_clk`` edge
  sees; where an ``ahb_clk`` edge falls within 0.25 ns of a move of the
  level, either level is accepted. Every ``COMMIT`` read must give that
  level, and every transfer to a dsp-domain register, ``HIST0`` or the log
  must end with ERROR exactly when it is 0. Transfers near an AHB reset,
  and the ERROR of one that a dsp reset may have cut, are left out. A run
  fails unless it checked transfers at both levels.
- After the resets at the start of each run and each directed part, and
  after each dsp reset that the bench holds with junk beats, the bench
  reads ``COMMIT`` in each of 8 consecutive ``ahb_clk`` cycles.

``tests/faults/dsp_ready_early.patch`` holds the fault, and both tops'
sign-off configurations plant it with ``fails = "bench"`` (commit
``252a11a``).

Runs
----

ready-0
  Versions of the bench before ``cac6c7b``, in the simulator unless
  noted. The monitor alone: on the RTL every run passed at both periods;
  with the fault every run failed at 1.0 GHz, but at 908 ps only
  ``ahb_reset`` (1 of 12 runs, default ``ahb_clk`` start). With 8
  back-to-back ``COMMIT`` reads after each held dsp reset: 3 of 12 failed
  at 908 ps (``lock``, ``dsp_reset``, ``ahb_reset``) and 69 of 96 over the
  eight starts. The bench's reads after the first release, one every other
  ``ahb_clk`` cycle, let the 6.4 ns in which the fault shows at 908 ps
  fall between checked transfers, so the reads in every cycle were added
  at bring-up too. That version kept "either" as an X in a 4-state
  variable, and under Verilator (``signoff run --only bench``) it failed
  ``ahb_reset_capture`` at 908 ps on the RTL, where Verilator's two states
  turned the X into a value. The committed bench keeps it as an integer
  code.

ready-1
  The committed bench on the RTL, all twelve runs, at 1.0 GHz and 908 ps,
  each with the default ``ahb_clk`` start and at the eight starts of
  ``make bench-phases`` (0.30 ns plus eighths of a ``dsp_clk`` period),
  in the simulator (``tools/bench.py`` with ``--starts``) and in the
  sign-off command's Verilator build of each top's bench, run by hand with
  ``+ahb_start_ns``::

      simulator   1.0 GHz   12 of 12 passed, 96 of 96 over the starts
      simulator   908 ps    12 of 12 passed, 96 of 96 over the starts
      Verilator   1.0 GHz   108 of 108 passed (default and eight starts)
      Verilator   908 ps    108 of 108 passed

  Each run prints how many transfers it checked; at 1.0 GHz with the
  default start, from 4 (seeing DSP_READY low) and 22 (high) in
  ``overflow`` to 186 and 1,070 in ``ahb_reset``. The workload's figures
  are unchanged: 32.00 symbols a cycle, 26 cycles of latency, 7 of exit.
  ``signoff run --only lock,design,bench,coverage`` on ``pam4_mlsd`` and
  ``--only lock,design,bench`` on ``pam4_mlsd_1100`` passed (16 of 16 bench
  items each); run gs-1 below ran the netlists.

ready-2
  The same with ``tests/faults/dsp_ready_early.patch`` applied to a copy
  of the RTL::

      simulator   1.0 GHz   0 of 12 passed, 0 of 96 over the starts
      simulator   908 ps    0 of 12 passed, 0 of 96 over the starts
      Verilator   1.0 GHz   0 of 108 passed
      Verilator   908 ps    0 of 108 passed

  Every failure is the monitor's, at the first reset release of the run::

      BENCH FAIL workload at 32000 ps (dsp cycle 32): COMMIT.DSP_READY reads 1 in the read sampled at 29120 ps, the rule gives 0 (dsp_rst_n rose at 18900 ps, the ready level moved at 28500 ps)

ready-3
  The bench's reach against a rise one cycle early: a copy of the RTL
  that compares ``ready_count`` with 6, in the simulator. 3 of the 12 runs
  failed at 1.0 GHz with the default start and 14 of 96 over the eight
  starts; at 908 ps 1 of 12 and 8 of 96. The ``ahb_clk`` edges, 2.5 ns
  apart, fall in the one cycle where the level differs only at some
  phases. This copy is not planted.

gs-1
  ``signoff run --only gatesim`` with the committed bench on the working
  build, whose final DEFs are release-14's: 24 of 24 items passed at
  1.0 GHz (149 s) and 24 of 24 at the grade (152 s), each run on the
  synthesized and the final netlist from the sign-off command's random
  starts and from all ones.

Release run
-----------

release-15
  Commit ``5e9f425``, ``make signoff`` from a clean clone with an empty
  build folder, an empty ``HOME`` (``env -i`` with ``PATH``, ``HOME``,
  ``TERM``, ``TMPDIR``, ``LANG``, ``PYTHON_EXE`` and ``FLOW_HOME``) and the
  locked files copied beside the checkout, where ``lock`` compared them;
  64.5 minutes (3,870 s), its first minutes beside run gs-1's grade part.
  Steps (``build/targets_signoff/steps.txt``)::

      build-tile                 PASS     80 s
      build-top                  PASS    180 s
      build-tile-1100            PASS     80 s
      build-top-1100             PASS    171 s
      signoff-tile               PASS    230 s
      signoff-tile-1100          PASS    223 s
      signoff-top                PASS   1245 s
      signoff-top-1100           PASS   1256 s
      reserved-tracks-tile       PASS      1 s
      reserved-tracks-top        PASS      2 s
      power-groups               PASS      1 s
      flat-timing                PASS     35 s
      targets                    PASS      2 s
      scan-tile                  PASS      3 s
      scan-top                   PASS      5 s
      resetx-tile                PASS      1 s
      resetx-top                 PASS      4 s
      handoff                    PASS     86 s
      bench-phases               PASS      3 s
      aim-compare                PASS      5 s
      crossing-window            PASS      2 s
      reserved-tracks-tile-1100  PASS      1 s
      reserved-tracks-top-1100   PASS      2 s
      power-groups-1100          PASS      1 s
      flat-timing-1100           PASS     36 s
      targets-1100               PASS      2 s
      scan-tile-1100             PASS      2 s
      scan-top-1100              PASS      6 s
      resetx-tile-1100           PASS      2 s
      resetx-top-1100            PASS      5 s
      handoff-1100               PASS     93 s
      abstract-1100              PASS      1 s
      bench-phases-netlist-1100  PASS     92 s
      crossing-window-1100       PASS      2 s

  Verdicts::

      SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, record
      SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

  Both tops: bench 16 of 16 items, faults 5 of 5, the new one caught at
  once by the monitor::

      dsp_ready_early  caught by bench:run/test=workload,...: BENCH FAIL workload at 27000 ps (dsp cycle 27): COMMIT.DSP_READY reads 1 in the read sampled at 24120 ps, the rule gives 0 (dsp_rst_n rose at 18900 ps and fell at -1000000000 ps, the ready level moved at 500 ps)

  (the monitor records a fall of ``dsp_rst_n`` only as an event, and
  under Verilator the port is low from time 0 with none, so the message
  gives its start value for the fall). Mutants 28 of 30 in the whole draw
  and 16 of 20 in control logic at each grade, one more proved
  equivalent; the survivors are the ones that ``tests/README.rst``
  argues no port can show.

  The final DEFs of both tops are release-14's byte for byte (SHA-256
  ``db98b0b8...`` at 1.0 GHz and ``164ffc63...`` at the grade, the sums
  taken from release-14's build), so timing, layout and hand-off figures
  are release-14's: top setup +52.5 and +75.7 ps, hold +8.8 and +9.8 ps,
  flat timing +35.8/+8.7 and +29.1/+9.8 ps, IR drop 1.23%/1.34% and
  1.39%/1.51%, hand-off 3,172 of 3,172 in each mode at each grade, worst
  1.65 ps at ``scan_in[5]`` at 1.0 GHz. The power on the workload moved
  with the bench's bring-up reads, which shift the run's cycles: 155.57 mW
  at 1.0 GHz (release-14: 155.63) and 174.37 mW at the grade (174.49), the
  top's own cells 11.46 mW (11.52; bound 11.87, goal of 1.1 10.9) and
  12.78 mW (12.90; bound 13.06). ``runs/signoff.csv`` was rewritten by
  ``--record``; only the two tops' ``power_mw`` rows changed. The
  pictures are release-14's.

CI
--

ci23
  ``.ci/run`` (``make ci``) on a clean clone of ``203fdbb``, the release
  records' first commit, with an empty ``HOME``, alone on the machine:
  passed in 616 s (621 s with the package installs).

ci24
  The same on a clean clone of ``6ef5173``, the last wording commit of
  the records: passed in 614 s (617 s with the package installs).

Weaknesses
----------

- A change of the ready level by one ``dsp_clk`` cycle shows only at some
  clock phases (ready-3); the AHB side samples it every 2.5 ns.
- The monitor accepts either answer where an ``ahb_clk`` edge falls within
  0.25 ns of the level's move. That window is a fixed choice that keeps
  the verdict free of the edge order at such a crossing; it was not taken
  from a layout's clock delays, and the bench's netlist runs have none.
- The ``dsp_reset_request`` part's short resets are followed by reads
  every other cycle only, so there the rise is checked where those reads
  fall.
- The same rule now fixes the fall of ``DSP_READY`` as well; no fault on
  the fall was planted.
