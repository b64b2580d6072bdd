Release 1.5.1: the grade's port nets over the tiles at double spacing
======================================================================

Release 1.5 signed off all four configurations, but one own check failed:
the 1.1 GHz grade's top Liberty read 2.14 ps optimistic against flat
timing for the input hold requirement of ``scan_in[5]`` at FF, over the
2 ps allowed (run release-12, step ``handoff-1100``). Release 1.5.1 finds
the cause in the wire of that port and routes the grade's port nets that
cross a tile again at twice the spacing, in the grade's scripted ECO stage.
Nothing else changes: the RTL, the testbench, both tiles and the 1.0 GHz
top are release 1.5's, and the 1.0 GHz top's final DEF is byte for byte
release-12's.

The cause
---------

port-0
  On release-12's hand-off files, the flat session with the sign-off
  constraints' port drivers, the same session with those drivers replaced
  by the slews that the Liberty session's drivers give at the pins, and
  the Liberty session, each reporting the hold path of ``scan_in[5]`` in
  the shift mode at FF. The 2.14 ps falls into three parts:

  ==========================================================  ======
  Part                                                        ps
  ==========================================================  ======
  Data: the driver into the wire, flat against lumped         +3.48
  Clock: the driver of ``dsp_clk``, flat against lumped       -1.58
  The model's table against flat timing at the same slews     +0.24
  ==========================================================  ======

  The port's pin lies on the die's south edge under ``u_tile_1``, and its
  wire runs 10 um on M4 and 64 um on M7 across the tile to its port buffer
  in the spine: 1,139 Ohm and 14.0 fF, of which 6.7 fF is coupling to
  ``scan_out[3]``, whose wire ran beside it at minimum spacing the whole
  way. The Liberty gives the integrator's driver the whole 14.7 fF of the
  pin as one load (15.9 ps from the driver's input to the pin), while in
  flat timing the wire's resistance hides much of it from the driver (11.6
  ps to the pin and 8.1 ps along the wire). ``scan_in[6]``, beside it
  with 7.8 fF, read 0.71 ps. With the wire's resistance scaled to 1% in a
  copy of the SPEF the flat driver took 15.8 ps, the lumped figure.

The change
----------

The grade's ECO stage (``flow/top/eco_1100.tcl``, which
``flow/top/eco.tcl`` sources for the grade) gives every signal port net
that a cell takes and whose pin faces a tile across the die edge, 142 nets,
a rule of twice each layer's spacing, and routes them again with the
stage's other nets, as the top's reset nets are routed from the first
global route. The 1.0 GHz top's stage has no such part and is unchanged;
its worst port reads 1.65 ps.

Runs
----

port-1
  Release-12's checkout and build with the stage run again on the grade's
  routed top, by a first form of the script that also gave the rule to 38
  input nets that no cell takes, which have no wire; the committed form
  leaves them out, and its final DEF (release-13) differs from port-1's
  only in those 38 nets' rule tags. The stage's detailed route ended with
  no violation; 110.4 um of wire of 62 nets could not keep the rule near
  their pins and is written as taper. ``scan_in[5]``'s wire reads 10.0 fF,
  0.3 fF of it coupling. ``make GRADE=1100 handoff``::

      SS      input hold requirement         329    -0.93    -1.16     1.13  scan_in[5]
      FF      input hold requirement         329    -1.05    -1.32     1.25  scan_in[5]
      FF      clock to output, earliest      464     0.98    -2.62     1.62  ahb_hrdata[1]
      handoff_compare: 3172 passed, 0 failed

  in both modes. The sign-off of ``pam4_mlsd_1100`` gave SIGNOFF PASS (30
  passed, 1,386 s), setup +48.7 ps and hold +9.8 ps, power 174.46 mW, and
  every own check of the grade's top passed.

xt-16
  ``make GRADE=1100 crosstalk`` on port-1's layout and sign-off
  parasitics::

      func   FF     hold         169.7       -38.6       249.8        -2.5       169.7       -38.6           0        1083
      func   SS     setup       -230.3       -48.3      -230.3        12.1       -60.7       -48.3         113         180
      shift  FF     hold         816.1       -38.6      5435.0        -2.5       816.1       -38.6           0        1162
      glitch: FAIL: 16 nets over threshold (clock 0, reset 0, set 0, enable 13, static 5, sync 0, sram 1)  (grade top)
      glitch: FAIL: 14 nets over threshold (clock 0, reset 0, set 0, enable 14, static 2, sync 0, sram 0)  (grade tile)

  The worst figures and the glitch counts are release 1.5's (xt-15); hold
  is missed at 1,083 endpoints (1,075), setup at 113 (124). The hold paths
  into the tiles now read -2.5 ps at worst, all from ``scan_in`` ports
  (release 1.5: -0.2 ps): the lighter port nets make those paths faster.

Release run
-----------

release-13
  Commit ``13174dd``, ``make signoff`` from a clean clone with an empty
  build folder, an empty ``HOME`` (``env -i`` with ``PATH``, ``HOME``,
  ``TERM``, ``TMPDIR``, ``LANG``, ``PYTHON_EXE`` and ``FLOW_HOME``) and the
  locked files copied beside the checkout, where ``lock`` compared them;
  65.4 minutes. Its 1.0 GHz top's final DEF is release-12's byte for byte
  (SHA-256 ``8e8cefd0...``), and its grade top's differs from port-1's
  only in the 38 rule tags (above). Steps
  (``build/targets_signoff/steps.txt``)::

      build-tile                 PASS     75 s
      build-top                  PASS    188 s
      build-tile-1100            PASS    152 s
      build-top-1100             PASS    210 s
      signoff-tile               PASS    226 s
      signoff-tile-1100          PASS    207 s
      signoff-top                PASS   1238 s
      signoff-top-1100           PASS   1240 s
      reserved-tracks-tile       PASS      0 s
      reserved-tracks-top        PASS      2 s
      power-groups               PASS      0 s
      flat-timing                PASS     34 s
      targets                    PASS      2 s
      scan-tile                  PASS      2 s
      scan-top                   PASS      6 s
      resetx-tile                PASS      2 s
      resetx-top                 PASS      4 s
      handoff                    PASS     85 s
      bench-phases               PASS      4 s
      aim-compare                PASS      6 s
      crossing-window            PASS      1 s
      reserved-tracks-tile-1100  PASS      1 s
      reserved-tracks-top-1100   PASS      2 s
      power-groups-1100          PASS      1 s
      flat-timing-1100           PASS     37 s
      targets-1100               PASS      2 s
      scan-tile-1100             PASS      3 s
      scan-top-1100              PASS      6 s
      resetx-tile-1100           PASS      2 s
      resetx-top-1100            PASS      4 s
      handoff-1100               PASS     84 s
      abstract-1100              PASS      1 s
      bench-phases-netlist-1100  PASS     89 s
      crossing-window-1100       PASS      1 s

  Verdicts::

      SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd: 30 passed; not applicable: frozen, antenna, rebuilt, record
      SIGNOFF PASS mlsd_tile_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      SIGNOFF PASS pam4_mlsd_1100: 30 passed; not applicable: frozen, antenna, rebuilt, record

  The grade's top: setup +48.7 ps at SS and hold +9.8 ps at FF (release
  1.5: +46.9 and +9.8 ps), power 174.46 mW, own cells 12.88 mW, IR drop
  1.39% and 1.51%, flat timing +29.1 and +9.8 ps (input hold at FF +34.6
  ps, release 1.5: +36.0 ps), reserved tracks 0 of 19,972 M6 shapes off a
  free track, read crossing window -60.3 to 112.1 ps at SS. Hand-off at
  the grade, both modes::

      SS      input hold requirement         329    -0.93    -1.16     1.13  scan_in[5]
      FF      input hold requirement         329    -1.05    -1.32     1.25  scan_in[5]
      FF      clock to output, earliest      464     0.98    -2.62     1.62  ahb_hrdata[1]
      handoff_compare: 3172 passed, 0 failed

  ``runs/signoff.csv`` was rewritten by ``--record``; only the grade top's
  setup slack and wire length changed.

cs-2
  ``make GRADE=1100 clock-spacing`` on port-1's grade top: 144.6 um of
  the clock nets' wire lies closer to another shape than its rule asks
  (release 1.5, cs-1: 174.8 um), 126.9 um of it at pin access on M2, and
  4.2 um where the router did not keep the rule (cs-1: 0.7 um), 3.0 um of
  it on M6 at x = 145 um, y = 98 to 104 um, by the east edge of the
  burst log's SRAM. Not traced further, nor told apart from the ECO's
  new wires (no earlier DEF was given to the analysis).

CI
--

ci21
  ``.ci/run`` (``make ci``) on a clean clone of ``0e4532f``, the release
  records' commit, with an empty ``HOME``, alone on the machine: passed in
  644 s.

Weaknesses
----------

- The 1.0 GHz top keeps its port nets over the tiles at minimum spacing;
  its Liberty reads at most 1.65 ps optimistic, at ``scan_in[5]``.
- Only the coupling was taken away. The driver term of a long port wire
  stays in the Liberty of both grades: the pins face the tiles, so their
  port buffers sit in the spine some 65 um away, and the check's 2 ps
  allows for it.
- The grade's Liberty now gives 142 ports a smaller pin capacitance than
  release 1.5's; the pins, outline and abstract are unchanged.
- The crosstalk bound's hold paths into the grade's tiles lost 2.3 ps
  (above).
