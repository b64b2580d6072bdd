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

ci16
  ``.ci/run``'s test command, ``make ci``, on a clean clone of commit
  ``0fcf06c`` with an empty ``HOME``, with the phase runs as a part of its
  own (``ci-aimed-reads``, two jobs): passed in 1,198 s, on a machine
  loaded by other runs.

ci19
  ``.ci/run``'s test command, ``make ci``, on a clean clone of commit
  ``cd2cf6d`` (release 1.4.1's records) with an empty ``HOME`` and no other
  environment than ``PATH``, ``HOME``, ``TERM`` and ``LANG``, alone on
  release-9's machine: passed in 640 s (10.7 minutes with the package
  step).

Release runs
------------

Release 1.4.1 is commit ``7329758``, made by run release-9 below. The runs
before it are kept as they happened.

rel16-try1
  ``make signoff`` of ``166fb02`` from a clean clone, on a machine loaded
  by other runs (load about 30): ``build-eco`` failed, because the
  equivalence diagnosis of the ECO left 2,130 points undecided. The same
  inputs passed in release-7, release-8 and rc-1, the last two alone on the
  machine, so the diagnosis depends on the machine's load. The run was stopped. This is a
  weakness of the release run: it must run alone on the machine.

release-8
  ``make signoff`` of ``fe30772`` from a clean clone with an empty build
  folder and an empty ``HOME``, alone on the machine. It was cut off when
  the machine was shut down, after ``signoff-eco``; its build folder and
  logs were lost with the machine, so its step times, as printed while it
  ran, are all that is left of it: the six builds PASS (218, 401, 240, 137,
  261 and 341 s), ``signoff-tile`` PASS (507 s), ``signoff-tile-1100``
  PASS (661 s), ``signoff-top`` PASS (3,074 s, faults 2 of 2 and mutants
  passing) and ``signoff-eco`` PASS (3,347 s).

rc-1
  ``make signoff`` of ``fe30772`` from a clean clone with an empty build
  folder and an empty ``HOME``, alone on the machine, started at 14:03 on
  a new machine. With the tops one at a time the run could not end in the
  time that was left, so it was stopped once the tile runs had passed,
  and the remaining steps were run one by one in the same checkout with
  ``make signoff-step-NAME``, in this order: the grade's top sign-off run,
  the grade's own checks, the 1.0 GHz own checks, the metal-only top's
  sign-off run. ``power-groups`` and ``flat-timing`` read the metal-only
  top's sign-off run, so they failed when run before it and passed when run
  again after it. ``signoff-top`` and ``signoff-eco`` were not run in rc-1
  (both passed in release-8 on the same commit). The locked files were
  copied into the checkout (no file changed) but not placed beside it, so
  the sign-off runs read ``lock`` as not applicable; ``signoff run --only
  lock`` of each of the six configurations, with the locked files then
  placed beside the checkout, passed. rc-1 is not a release run.

  Steps (``build/targets_signoff/steps.txt`` of rc-1, the first tries of
  ``power-groups`` and ``flat-timing`` left out)::

      build-tile             PASS    130 s
      build-top              PASS    179 s
      build-eco              PASS    132 s
      build-metal            PASS    106 s
      build-tile-1100        PASS    224 s
      build-top-1100         PASS    354 s
      signoff-tile           PASS    518 s
      signoff-tile-1100      PASS    409 s
      signoff-top-1100       PASS   2238 s
      reserved-tracks-tile-1100 PASS      2 s
      reserved-tracks-top-1100 PASS      4 s
      power-groups-1100      PASS      1 s
      flat-timing-1100       PASS     68 s
      targets-1100           PASS      3 s
      scan-tile-1100         PASS      5 s
      scan-top-1100          PASS     10 s
      resetx-tile-1100       PASS      4 s
      resetx-top-1100        PASS      8 s
      handoff-1100           PASS    165 s
      abstract-1100          PASS      1 s
      bench-phases-netlist-1100 PASS    179 s
      crossing-window-1100   PASS      3 s
      eco-equivalence        PASS      3 s
      eco-frozen             PASS      0 s
      reserved-tracks-tile   PASS      1 s
      reserved-tracks-top    PASS      4 s
      targets                PASS      3 s
      scan-tile              PASS      4 s
      scan-top               PASS     11 s
      resetx-tile            PASS      3 s
      resetx-top             PASS      7 s
      handoff                PASS     87 s
      eco-abstract           PASS      1 s
      bench-phases           PASS     10 s
      aim-compare            PASS     17 s
      crossing-window        PASS      7 s
      signoff-metal          PASS   2356 s
      power-groups           PASS      2 s
      flat-timing            PASS     94 s

  Verdicts::

      SIGNOFF PASS mlsd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS mlsd_tile_1100: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record
      SIGNOFF PASS pam4_mlsd_metal: 30 passed; not applicable: lock, antenna, rebuilt, record

  The grade's top passed every check that release-7 left open: bench 16 of
  16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2 and faults 4 of 4
  (the two read-request faults and release 1.2's two). Its figures are
  release-6's and release-7's: setup +60.9 ps at SS, hold +9.2 ps at FF,
  174.24 mW, 24,069 synthesized cells; the metal-only top's too: +32.9 ps,
  +8.5 ps, 155.13 mW. The bench's phase set passed 48 of 48 on the RTL and
  16 of 16 on the grade's final netlist, and ``aim-compare`` found the
  aimed reads unchanged at 1.0 GHz, with release 1.4's fixed fetch failing
  three phase runs of sixteen, as in aim-5. Memory peaked at 33.1 GB
  during the grade's top sign-off run.

  Release 1.3's final metal-only files came out byte for byte against the
  sums in the record of release 1.3::

      fd9140699e8b12035735a31c31ff47c23ba504c862039a83c5242befdc48c10c  metal/6_final.def
      a5ca0fb04a4a1a2fc09bd75597a3d252ad74dc26b718cae9b46db26cfeb9d282  metal/6_final.odb
      f120e476c221ffd22e07fff8a81a72af9c3d9f26be91dfbd7933044761575745  metal/6_final.v
      110e4d4cadd500a8207d80039b79c601aa82584dbc61e241b7736bf132e9c266  metal/6_final.spef

  The grade's final files in rc-1 (the top's ECO stage and the tile's base
  stage), against which the release run and later releases compare::

      b1a6ee06f4f62d74b518ec55ac65b7fbfa4b9f7aae7f817974da1e18d428c6bf  top_1100/.../eco/6_final.def
      d368882159ac7438f04aa9d9cc35aed53af87a2fe1b009338ea28f28d4347b3c  top_1100/.../eco/6_final.odb
      bb2e7978170430a05379c1be6152edb4682310f17bdfca6ef2ed855cc643f31f  top_1100/.../eco/6_final.v
      5910dbeb2f8a5a7e153f73e315935cb545e65649f66d78507620f445b16b2ba2  top_1100/.../eco/6_final.spef
      d490f59608e05a5c0e89e3b9d41c7c3ce19bccc12b01732b4e14c5213b817b6c  top_1100/.../eco/6_final.gds
      315e2ad18738f085800d0bad43669ae51c2c46787ad5e2f738e509cc95bb6c47  tile_1100/.../base/6_final.def
      71ee91a9d8b7fb17997b56e83206777c29b4bd69ee23f41b0405afd805232cb3  tile_1100/.../base/6_final.odb
      63e937de84109a33fe7fb712e8e163cbd9b6905bcf3c6afb1a337c129c5bc5c0  tile_1100/.../base/6_final.v
      9a45085f4b14792595ba971f4c61c8e6e2f88178f2bf15fdb78f8740e7f87c01  tile_1100/.../base/6_final.spef
      415af2c70fb0790ab4dbbd6548e3e4ab3c22884044cce69fb649d3881bb63f30  tile_1100/.../base/6_final.gds

release-9
  ``make signoff`` of ``7329758`` from a clean clone, with an empty build
  folder, an empty ``HOME`` and no environment but ``PATH``, ``HOME``, ``TERM``,
  ``TMPDIR``, ``LANG``, ``PYTHON_EXE`` and ``FLOW_HOME``, with the locked
  limits, benches and vectors beside the checkout (and copied into it, with
  no file of the checkout changed), alone on the machine. Started
  at 17:36:53 on a new machine of 15 cores and 47 GB, it ended at 19:37:16
  with exit status 0: 120.4 minutes for all 41 steps, the four tops one at
  a time. Memory in use peaked at 31.7 GB, during the top sign-off runs.

  Steps (``build/targets_signoff/steps.txt``)::

      build-tile             PASS     89 s
      build-top              PASS    141 s
      build-eco              PASS     92 s
      build-metal            PASS     50 s
      build-tile-1100        PASS    104 s
      build-top-1100         PASS    162 s
      signoff-tile           PASS    211 s
      signoff-tile-1100      PASS    248 s
      signoff-top            PASS   1304 s
      signoff-eco            PASS   1339 s
      signoff-metal          PASS   1493 s
      signoff-top-1100       PASS   1504 s
      eco-equivalence        PASS      3 s
      eco-frozen             PASS      1 s
      reserved-tracks-tile   PASS      1 s
      reserved-tracks-top    PASS      2 s
      power-groups           PASS      1 s
      flat-timing            PASS     42 s
      targets                PASS      2 s
      scan-tile              PASS      3 s
      scan-top               PASS      8 s
      resetx-tile            PASS      3 s
      resetx-top             PASS      5 s
      handoff                PASS     56 s
      eco-abstract           PASS      1 s
      bench-phases           PASS      7 s
      aim-compare            PASS     12 s
      crossing-window        PASS      5 s
      reserved-tracks-tile-1100 PASS   2 s
      reserved-tracks-top-1100 PASS    3 s
      power-groups-1100      PASS      1 s
      flat-timing-1100       PASS     53 s
      targets-1100           PASS      3 s
      scan-tile-1100         PASS      4 s
      scan-top-1100          PASS     11 s
      resetx-tile-1100       PASS      3 s
      resetx-top-1100        PASS      6 s
      handoff-1100           PASS    111 s
      abstract-1100          PASS      1 s
      bench-phases-netlist-1100 PASS 126 s
      crossing-window-1100   PASS      1 s
      signoff: 41 passed, 0 failed

  Verdicts, each with ``lock`` passed (3 of 3 items at the tiles and the
  two tops built from their sources, 2 of 2 at the ECO and metal-only
  tops)::

      SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, record
      SIGNOFF PASS pam4_mlsd_eco: 31 passed; not applicable: antenna, rebuilt, record
      SIGNOFF PASS pam4_mlsd_metal: 31 passed; not applicable: antenna, rebuilt, record
      SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

  ``pam4_mlsd``: bench 16 of 16, coverage 3 of 3, gatesim 24 of 24,
  mutants 2 of 2, faults 2 of 2 (the two read-request faults).
  ``pam4_mlsd_1100``: bench 16 of 16, coverage 3 of 3, gatesim 24 of 24,
  mutants 2 of 2, faults 4 of 4 (the two read-request faults and release
  1.2's two carries); ``pam4_mlsd_eco`` and ``pam4_mlsd_metal`` faults 2 of
  2 (the carries). The figures that ``--record`` wrote into
  ``runs/signoff.csv`` are the committed file's byte for byte, so every
  sign-off figure of release 1.4 stands again: ``pam4_mlsd_1100`` setup
  +60.9 ps at SS, hold +9.2 ps at FF, 174.24 mW; ``pam4_mlsd_metal``
  +32.9 ps, +8.5 ps, 155.13 mW; ``mlsd_tile`` +37.8 ps, +8.7 ps, 12.77 mW;
  ``mlsd_tile_1100`` +30.0 ps, +10.8 ps, 14.43 mW.

  Own checks: the phase set passed 48 of 48 on the RTL (``bench-phases``,
  three sets of 16) and 16 of 16 on the grade's final netlist;
  ``aim-compare`` found 4 and 6 aimed reads in 12 runs each the same under
  the rule and under release 1.4's fixed fetch, and the fixed fetch failing
  3 of 16 phase runs (``hist`` from 0.30 ns, ``log`` from 0.30 and 0.80
  ns), as in aim-5; ``crossing-window`` found 6 sessions of the 1.0 GHz
  layouts and 2 of the grade's inside the bench's windows. Flat timing
  passed in both modes and corners at both grades (1.0 GHz worst setup
  +27.5 ps at SS into ``thr_t[3]``); the power groups add up to 155.13 and
  174.24 mW, the top's own cells 11.01 and 12.68 mW; the hand-off
  comparison passed 3,172 of 3,172 at each grade.

  Release 1.3's final metal-only files came out byte for byte against the
  sums above (``metal/6_final.def``, ``.odb``, ``.v`` and ``.spef``). The
  grade's final DEF, ODB, netlist and SPEF of the top's ECO stage and the
  tile's base stage equal rc-1's sums above byte for byte. Their GDS files
  differ from rc-1's sums: a GDS holds the date and time it was written in
  its library and cell headers (here 2026-12-22 17:47:14 for the top and
  17:44:28 for the tile); rc-1's GDS files went with that machine, so no
  layout comparison of the two GDS files was made. Release-9's GDS sums::

      5cc694f1a9abb1ee52eed33905c0a98992d31be1267359f691b2c97d11ce9c19  top_1100/.../eco/6_final.gds
      216c3ada263c46f1a60f426eb936c4cd45a2bf67284dfb0b4b0925c613bd411a  tile_1100/.../base/6_final.gds

Weaknesses
----------

- The ECO's equivalence diagnosis in ``build-eco`` depends on the
  machine's load (rel16-try1); the release run has to run alone.
- The windows in the testbench are from the flow's parasitics of each
  layout (aim-1), not the sign-off's.
- The phase set on the grade's netlist runs in zero-delay simulation, so
  it checks the aim against the netlist's cycles, not against its delays.
