Release 1.5: repairs at the top's reset and commit crossings
============================================================

Simulation of the top at its ports found three faults in the top's own RTL,
at both grades. Each broke a rule of the interface description and is met
by an ordinary system: a transfer ended OKAY without being performed, the
documented programming sequence could hang, and burst-log entries were
thrown away. Release 1.5 repairs the three, lays the top out again at
1.0 GHz and at 908 ps, and signs off both grades. The tiles do not change.
The interface description and the plan also close twelve gaps and correct
one false sentence.

The faults
----------

Transfer taken in the AHB reset
  On a bus that holds ``ahb_hready`` high outside this slave's data
  phases, a transfer presented in the first cycle after ``ahb_rst_n``
  rises is sampled at E1 while the internal reset is still active. Its own
  wait state made ``ahb_hready`` low at E2, and the reset cleared
  ``pending`` at every reset edge with ``ahb_hready`` low, so the transfer
  ended OKAY at E3, unperformed: a ``BEAT_COUNT`` read returned the last
  completed word, and writes to ``ERASE`` and ``COMMIT`` were lost. The
  reset now clears ``pending`` at its edges with ``ahb_hready`` low except
  the first one after a capture, which it tells by a register of the last
  edge's ``ahb_hready`` (``ready_before`` in ``mlsd_ahb_slave``). A
  transfer taken at one of the reset's last two edges, the two after
  ``ahb_rst_n`` rises, is served. One taken earlier in the reset, and a
  data phase open when the reset begins, are abandoned, as before.

  The first form of the repair cleared ``pending`` only at the reset's
  edges before the first one with ``ahb_hready`` high, with a flag that
  held itself. On the bench's one-slave bus, whose ``ahb_hready`` is the
  slave's own ``ahb_hreadyout`` and low through the reset, the sign-off's
  gate-level simulation from a random start and from all ones left that
  flag and ``pending`` at 1, and every run saw an ERROR response with no
  transfer open at 22 ns (run fn-2). The register of ``ahb_hready`` is
  known after one edge, so ``pending`` is known from the reset's second
  edge on.

Commit after a lone beat
  A load waited for the previous load's tagged beat to reach the
  realigner, and the feeder launches a beat only once its successor is
  accepted. With one beat under configuration A and the equalizer then
  idle, a commit of B kept ``BUSY`` set until beats came again. The level
  banks need only the beats before the tagged one to have left the tiles,
  and the last of them is launched when the tagged beat is accepted. The
  input stage now counts 21 cycles from that acceptance (``FLIGHT``), the
  time the realigner took to see the tagged beat in a continuous stream,
  so a continuous stream loads on the same cycle as before and a stalled
  one no longer waits. The tag sideband through the feeder, the burst
  unit and the realigner had no other use and is gone.

dsp reset meeting a configuration request
  The AHB side raises its request on its synchronized ``DSP_READY``, which
  still reads 1 for two ``ahb_clk`` edges after the dsp domain enters
  reset, and ``request_sync`` trails the request by two ``dsp_clk``
  edges. A request raised just before or during a short reset still read
  low just after it, armed the dsp side, and was taken before
  ``DSP_READY`` rose. Beats ran under it, and the resend loaded it again
  23 beats later, which with LOG_ARM set re-armed the log and dropped the
  entries of beats 0 to 22. The dsp ends of the configuration and read
  crossings now arm only on a request seen low while ``dsp_ready`` is 1,
  and take one only while it is 1.

The tests
---------

The sign-off command's design check takes at most twelve runs, and the
bench had twelve, so the three tests are directed parts of the ``ahb_reset``
run. After the run's own test each part resets both domains, drives a beat
stream of its own (every sample at the first configuration's ``L[0][0]``,
so every beat gives a log entry) with the output monitor off, and uses the
run's two configurations, both with ENABLE and LOG_ARM set.

=======================  ========================================================  ======
Part                     Trials                                                    Time
=======================  ========================================================  ======
``ahb_reset_capture``    a ``BEAT_COUNT`` read, an ``ERASE`` write and a           2.5 us
                         ``COMMIT`` write, each at six release phases of
                         ``ahb_rst_n`` (0.1 to 2.1 ns after E0, resets of 1 to 3
                         cycles), on a bus with ``ahb_hready`` high outside the
                         slave's data phases: 18
``commit_idle``          commits after 0, 1 and 2 beats under A, with the          1.7 us
                         equalizer then idle; ``BUSY`` must clear within two
                         ``ahb_clk`` cycles of a commit with no beat: 3
``dsp_reset_request``    24 resets of 1.0 to 1.9 cycles 0 to 2.4 ns after a        28 us
                         ``COMMIT`` write, and 48 second resets of 2 to 6 ns, 8
                         to 11 ``dsp_clk`` cycles after a first of 3 to 7 ns;
                         ``CFG_BEAT`` must read 0 and log entries 0 and 22 must
                         hold beats 0 and 22: 72
=======================  ========================================================  ======

Run fail-1 ran the ``ahb_reset`` run on the repaired RTL with one repair
taken back at a time (the file or files of that repair from release 1.2's
RTL), at both periods, in the simulator. Each fails at its own part, and
the RTL of release 1.2 fails at the first part:

==================================  ==================================================================
RTL                                 ``ahb_reset`` run, 1.0 GHz and 908 ps
==================================  ==================================================================
release 1.2 (all three faults)      FAIL ``ahb_reset_capture``: 18 of 18 trials failed (both)
address capture taken back          FAIL ``ahb_reset_capture``: 18 of 18 trials failed (both)
load wait taken back                FAIL ``commit_idle``: ``COMMIT.BUSY`` still set 31 cycles after the
                                    commit, 1 beats under A, ``eq_valid`` low (both)
request arming taken back           FAIL ``dsp_reset_request``: 16 of 72 trials failed (1.0 GHz), 12 of
                                    72 (908 ps), each reading ``CFG_BEAT`` 23
repaired                            PASS (both), the ``ahb_reset`` run at 35.9 us
==================================  ==================================================================

The eleven other runs print the same lines as the bench before the parts
were added. All twelve runs pass on the repaired RTL at both periods in
the simulator (runs m-1 and m-2) and in the sign-off command's bench check
(``--only lock,design,bench``, run fn-1).

Sources and layout
------------------

Release 1.2's RTL and bench patches are folded into ``rtl/`` and ``tb/``;
the model's patch is still applied to a copy, whose model writes the bench's
vectors, so the locked vectors stay as they are. The 1.0 GHz top is no
longer release 1.1's top with release 1.2's ECO and release 1.3's
metal-only change on it: ``make route-top`` lays it out from the
checkout's RTL with release 1.1's flow settings, and finishes it with the
same scripted ECO stage as the grade's. The ECO's and the metal-only
change's stages, scripts, patches and configurations stay in the tree,
outside ``make signoff`` and CI, and run from commit ``7329758``. Both
grades' hand-off views are written from flat timing.

Runs
----

fix-1
  ``make route-top`` and ``make GRADE=1100 route-top`` on the first form
  of the repairs (commit ``1f05381``'s sources) with the tiles built by
  ``make route-tile views-tile`` at both grades, eight threads each. Both
  tops closed at their first layout: the scripted ECO stage's timing read
  +51.2 ps of setup at SS and +9.4 ps of hold at FF at 1.0 GHz, and +40.7
  and +9.2 ps at 908 ps. The tiles' sign-off runs gave SIGNOFF PASS with
  the figures of release-9 (``mlsd_tile`` 12.77 mW, +37.8 and +8.7 ps;
  ``mlsd_tile_1100`` 14.43 mW, +30.0 and +10.8 ps). The tops' sign-off runs
  without the function group (``--only logic,layout,decks,timing,goals``)
  passed every check but ``goals``, which could not read the bench's
  figures that the function group measures; the 1.0 GHz top drew 155.40
  mW, its own cells 11.28 mW (``make power-groups``).

window-1
  ``make crossing-window`` at both grades on fix-1's layouts: the 1.0 GHz
  top's window reached 99.2 ps after a ``dsp_clk`` edge at SS, past the
  bench's default 80 ps, and the grade's 87.0 ps before one, past its 50
  ps. The design descriptions now set the window, and the check reads
  them.

fn-1 and fn-2
  The sign-off command's function checks, each with its own ``--out``:
  lock, design and bench pass at both grades (fn-1, twelve runs); design
  takes at most twelve runs, which is why the tests are parts of the
  ``ahb_reset`` run. fn-2 (coverage, mutants, gatesim and faults at 1.0
  GHz) passed coverage and failed gatesim, 0 of 24 items, on the first
  form of the address capture (above); it was stopped there.

fix-2 and window-2
  The same layout runs on the final RTL (commit ``18b4484``): +38.2 ps of
  setup at SS and +9.7 ps of hold at FF at 1.0 GHz, +62.3 and +10.3 ps at
  908 ps. Their windows, in ps after a ``dsp_clk`` edge::

      pam4_mlsd          SS        -53.3    108.6
      pam4_mlsd          FF        -22.1     84.8
      pam4_mlsd_1100     SS        -60.4    112.2
      pam4_mlsd_1100     FF        -25.2     88.8

  The 1.0 GHz runs set 0.13 ns before and 0.11 ns after, and the grade's
  0.07 and 0.12 ns, which keeps the grade's window under the 224 ps that an
  ``ahb_clk`` edge moves against ``dsp_clk`` each cycle at 908 ps. The
  1.0 GHz window keeps 1.4 ps past the layout's at SS; a wider one would
  take in the request edges 0.12 ns after a ``dsp_clk`` edge that the
  default ``ahb_clk`` start gives. Both checks pass, ``make bench-phases``
  passes 32 of 32, and ``make aim-compare`` finds the six aimed reads the
  same under the rule and release 1.4's fixed fetch, which fails 3 of 16
  phase runs.

net-1
  The synthesized top of the final RTL with the tile's routed netlist,
  from a random start (seed 1), in the simulator: the ``workload``,
  ``gray`` and ``ahb_reset`` runs pass, the last with its three parts.

abstract-1
  Release 1.1's top, built by ``make route-top`` at commit ``7329758``
  from the same tile build, against fix-1's and fix-2's tops (the release
  run's ``abstract-1100`` step compares the grade's with the 1.0 GHz
  top's): the abstracts written by
  ``flow/handoff/abstract.tcl`` have the same 838 pins and outline, 0
  differences at both grades and for both layouts (``scripts/lef_compare.py``).

probe-1
  The register timing that the interface description now gives, measured
  on the repaired RTL in the ``workload``, ``lock``, ``commit``, ``log``
  and ``dsp_reset`` runs with a copy of the bench that prints, at each
  ``dsp_clk`` edge, the accepted beats and every change of the status
  fields: ``BEAT_COUNT`` moves at ``a(n) + 1`` (2,491 of 2,491 beats),
  the entry count at ``a(n+1) + 20`` of the entry's beat (1,018 entries,
  and 10 more one cycle later from the holding register), the lost count
  and LOG_FULL on the same edge (44 and 1), LOG_ARMED at ``a(n+1) + 20``
  of the tagged beat (6 of 6), FRAMING and ``CW_DROPPED`` at ``a(n+2) +
  21`` (10 and 2 of 10 and 2), ``CFG_BEAT`` and LOADED at the load edge,
  and ``CW_COUNT`` and ``ERASED_COUNT`` on the edge of the codeword's
  ``fec_strobe`` (15 and 11 of 15 and 11). A commit with no handshake open
  and no load waiting loaded at D4 (5 of 5), and the one load that
  waited for the tiles at ``a(n) + 24``.

cs-1
  ``make clock-spacing`` on fix-2's tops (the working build): at 1.0 GHz,
  17.9 um of the 836 clock nets' wire lies closer to another shape than
  its rule asks, 14.6 um of it within 0.5 um of a pin and 1.4 um where the
  router did not keep the rule; on the grade's top of grade-power-1,
  174.8 um, 0.7 um with no such reason.

Release runs
------------

Each release run is ``make signoff`` from a clean clone, with an empty
build folder, an empty ``HOME`` (``env -i`` with ``PATH``, ``HOME``,
``TERM``, ``TMPDIR``, ``LANG``, ``PYTHON_EXE`` and ``FLOW_HOME``) and the
locked files copied beside the checkout, where ``lock`` compared them.

release-10
  Commit ``906b7d0``. The builds matched the working build's final DEFs
  byte for byte and both tiles passed, but the 1.0 GHz top failed its
  design, bench, coverage, gatesim, power and mutants checks: nothing
  made ``build/eco/src``, whose model and vectors both tops' benches read,
  since release 1.2's ECO step, which had made it, left ``make signoff``.
  Stopped; commit ``e978e1b`` makes the top's build step write them.

release-11
  Commit ``e978e1b``, 64.5 minutes. SIGNOFF PASS for all four
  configurations with ``lock`` compared, and 33 of 34 steps:
  ``power-groups-1100`` failed with the grade's own cells at 13.13 mW
  against 13.06 mW (release 1.4: 12.68 mW)::

      top own cells                        35239     13.13
        logic                              24266      7.14
        clock tree                           720      3.22
        hold cells                          6464      0.62
        port buffers                         796      0.59
        repeaters                           2993      1.56
      power_groups: FAIL: the top's own cells draw 13.13 mW, over 13.06 mW

  Release 1.4.1's grade top, rebuilt at ``7329758`` (its final DEF equal
  to release-9's sum) and measured by the same power check, differs by
  1,317 ``rebuffer`` cells (0.53 mW; hold cells 0.14 mW more, port and
  repair buffers 0.42 mW less). After the clock tree the threshold
  unit's path into ``thr_t`` stood at -334 ps (release 1.4.1: -142 ps),
  sizing left -79 ps on five endpoints, and setup repair then inserted
  1,577 buffers.

grade-power-1
  The grade's top from the clock tree on, with setup repair's moves
  limited to unbuffer, size, swap, vt_swap and remap (commit ``4a6c85f``):
  the repair closed the same path with 650 buffers, the scripted ECO
  stage read +37.3 ps of setup at SS and +10.0 ps of hold at FF, the own
  cells drew 12.88 mW by the sign-off's power check, and the read
  crossing's window (-60.3 to 112.2 ps at SS, -25.1 to 88.8 ps at FF)
  stayed inside the grade's bench window. A power recovery pass after
  global routing, tried first, resized one instance: the flow's own
  recovery there had already taken what it could.

release-12
  Commit ``4a6c85f``, 69.8 minutes. Its 1.0 GHz top and both tiles
  are byte for byte release-11's and fix-2's, and its grade top
  grade-power-1's (final DEFs compared by SHA-256). Steps
  (``build/targets_signoff/steps.txt``)::

      build-tile                 PASS     76 s
      build-top                  PASS    161 s
      build-tile-1100            PASS     91 s
      build-top-1100             PASS    157 s
      signoff-tile               PASS    215 s
      signoff-tile-1100          PASS    217 s
      signoff-top                PASS   1313 s
      signoff-top-1100           PASS   1460 s
      reserved-tracks-tile       PASS      1 s
      reserved-tracks-top        PASS      2 s
      power-groups               PASS      1 s
      flat-timing                PASS     46 s
      targets                    PASS      2 s
      scan-tile                  PASS      2 s
      scan-top                   PASS      6 s
      resetx-tile                PASS      2 s
      resetx-top                 PASS      5 s
      handoff                    PASS    102 s
      bench-phases               PASS      5 s
      aim-compare                PASS      8 s
      crossing-window            PASS      2 s
      reserved-tracks-tile-1100  PASS      1 s
      reserved-tracks-top-1100   PASS      3 s
      power-groups-1100          PASS      1 s
      flat-timing-1100           PASS     48 s
      targets-1100               PASS      2 s
      scan-tile-1100             PASS      3 s
      scan-top-1100              PASS      7 s
      resetx-tile-1100           PASS      2 s
      resetx-top-1100            PASS      5 s
      handoff-1100               FAIL    123 s
      abstract-1100              PASS      1 s
      bench-phases-netlist-1100  PASS    105 s
      crossing-window-1100       PASS      2 s

  ``handoff-1100`` failed on one port check of 3,172 in each mode::

      FF      input hold requirement         329    -1.05    -1.32     2.14  scan_in[5]
      handoff_compare: 3171 passed, 1 failed

  The grade's Liberty reads 2.14 ps optimistic for ``scan_in[5]``'s input
  hold at FF, against 2 ps (release 1.4.1's grade top: 1.25 ps, release-11's
  layout 1.31 ps); no cure was tried in this release. ``lock`` passed in
  all four runs, and ``runs/signoff.csv`` was rewritten by ``--record``
  with the four configurations' figures.

  Verdicts::

      SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, record
      SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

  Power groups::

      top own cells                        33901     11.49
      power_groups: PASS, the groups add up to the sign-off total of 155.59 mW
      top own cells                        34681     12.88
        logic                              24320      7.20
        clock tree                           720      3.22
        hold cells                          6397      0.61
        port buffers                         796      0.61
        repeaters                           2448      1.24
      total                                         174.46
      power_groups: PASS, the groups add up to the sign-off total of 174.46 mW

xt-15
  ``make crosstalk`` after the release runs, on the sign-off's
  parasitics: at 1.0 GHz in release-11's checkout, whose 1.0 GHz layout
  and sign-off files release-12 rebuilt byte for byte, and at 908 ps in
  release-12's. The bound and the glitch estimate fail at both grades, as
  in every release since 1.2::

      func   FF     hold         268.0       -41.1       269.8        -1.4       268.0       -41.1           0        1623
      func   SS     setup       -191.2       -58.4      -191.2         6.0      -145.9       -58.4          92         469
      glitch: FAIL: 17 nets over threshold (clock 2, reset 0, set 0, enable 9, static 3, sync 0, sram 3)  (top)
      glitch: FAIL: 14 nets over threshold (clock 0, reset 0, set 0, enable 14, static 0, sync 0, sram 0)  (tile)
      func   FF     hold         172.5       -38.6       255.5        -0.2       172.5       -38.6           0        1075
      func   SS     setup       -230.3       -58.7      -230.3         6.1       -60.9       -58.7         124         186
      glitch: FAIL: 16 nets over threshold (clock 0, reset 0, set 0, enable 13, static 5, sync 0, sram 1)  (grade top)
      glitch: FAIL: 14 nets over threshold (clock 0, reset 0, set 0, enable 14, static 2, sync 0, sram 0)  (grade tile)

  The 1.0 GHz top is laid out with release 1.1's flow settings: it has
  neither release 1.3's metal-only cures (clock nets kept at triple
  spacing, worst setup nets and scan outputs at wider spacing), which
  read -45.4 and -31.2 ps, nor the grade's settings. Its setup miss lies
  on paths into the tiles (-191.2 ps, -145.9 ps on the top's own paths),
  and its hold misses on the top's own paths.

CI
--

ci20
  ``.ci/run``'s ``make ci`` on a clean clone of ``924e6b3`` (before the
  final address capture and the bench windows), with an empty ``HOME``,
  beside the working build's sign-off runs: passed in 1,121 s. The stop's
  CI runs it again on the landed commit.

Weaknesses
----------

- The 1.0 GHz crosstalk bound is far worse than release 1.3's (above);
  the grade's flow settings were not tried at 1.0 GHz.
- A transfer sampled while ``ahb_rst_n`` is still low is abandoned with
  OKAY; only the reset's last two edges keep a capture, because the
  reset tells a captured transfer's first wait state by one register of
  ``ahb_hready``, which keeps ``pending`` known from any start.
- The 1.0 GHz bench window keeps 1.4 ps past the layout's window at SS.
- The directed parts borrow the ``ahb_reset`` run's two configurations,
  bound a read served after the AHB reset from both sides by
  ``BEAT_COUNT`` with a beat in every cycle, and do not keep the reset
  trials' edges off clock edges. The failure counts of fail-1 were taken
  in the simulator, not in the sign-off's Verilator build.
- The grade's own cells keep 0.18 mW under their bound only with
  setup repair kept from buffering; the threshold unit's path set that
  repair off at -334 ps.
