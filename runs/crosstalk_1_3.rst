Crosstalk analysis and metal-only ECO of release 1.3
====================================================

Release 1.3 measures the crosstalk exposure of release 1.2 in timing and
in noise and changes the top's wiring alone against it (the method and the
ECO are in ``doc/crosstalk.rst``). The attempts below were laid out in the
working build and judged on the sign-off command's own extraction
commands run on their DEF, with the bound and flat timing of
``scripts/flat_timing.tcl`` in the functional mode and without the
coupling over the tiles, which came later. The figures of the delivered
layout, with that coupling and in both modes, are those of the release
run, release-5.

What release 1.2 shows
----------------------

xt-1 is the bound on release 1.2's sign-off parasitics. Setup at SS reads
-57.6 ps on the threshold unit's compare path into ``thr_t[3]`` (+33.9 ps
on the normal extraction) and hold at FF -42.5 ps on 1,400 endpoints. The
worst hold path runs from ``u_burst`` to ``u_feeder`` under separate clock
gates::

       5.7    9.6   17.6   27.3 ^ clkbuf_0_dsp_clk/Y (BUFx6f_ASAP7_75t_L)
      25.4   14.8   16.0   43.3 ^ clkbuf_1_0_0_dsp_clk/Y        (launch, early: no coupling)
      46.4   22.1   19.1   50.1 ^ clkbuf_1_0_0_dsp_clk/Y        (capture, late: coupling doubled)
      39.3   22.6   51.0  101.2 ^ clkbuf_2_0__f_dsp_clk/Y (BUFx24_ASAP7_75t_L)
                      -42.5   slack (VIOLATED)

The first column is the net's load in fF: half of a clock branch's
capacitance is coupling. xt-2 is the same bound with the coupling of the
top's clock nets taken as ground, as a shield would leave it: setup rises
to +0.2 ps and hold to -8.2 ps. So the clock networks carry the hold
misses, and the compare paths' own nets most of the setup miss.

Attempts
--------

=========  =====================================================================  ========  ========  ========  ========
Run        Change on release 1.2's routed top                                     Bound     Bound     Setup SS  Hold FF
                                                                                  setup SS  hold FF   normal    normal
=========  =====================================================================  ========  ========  ========  ========
xt-1       none (release 1.2)                                                     -57.6     -42.5     +33.9     +8.7
metal-1    707 clock nets routed again at triple spacing                          -108.0    -77.0     -2.0      -14.3
metal-2    clock nets kept at double spacing, 1,345 neighbours routed again       -63.4     -28.1     +25.4     +8.7
metal-3    174 setup-path nets routed again at double spacing, clock nets kept    -52.9     -31.2     +24.3     +8.7
           at triple, 3,194 neighbours routed again
metal-4    setup-path nets and ``scan_out[18]``'s net kept, at double and         -54.3     -33.6     +30.3     +8.5
           triple spacing, clock nets at triple, 3,583 neighbours routed again
metal-5    clock nets at quadruple spacing, setup-path nets at triple, 5,841      -         -         -         -
           neighbours of 0.02 fF or more: the router held 27 violations for
           13 minutes and was stopped
metal-6    metal-4 with the fourteen port nets and ``scan_out[18]``'s on M4 and   -45.4     -31.0     +27.5     +8.5
           M5 (hand-4): the delivered layout
metal-7    metal-6 with 23 judged nets over their glitch threshold kept at        -63.1     -34.9     +26.6     +8.0
           triple spacing, 3,965 neighbours routed again
=========  =====================================================================  ========  ========  ========  ========

Slacks in ps, flat timing of the whole die in the functional mode.

* Moving a clock net changes its delay. metal-1's skew moved by more than
  the crosstalk it saved and broke both normal slacks, so from metal-2 on
  the victims keep their wires and their neighbours move.
* The router holds a new wire at a kept net's spacing but moves kept wires
  when it needs room: in metal-6, 232 of the 895 kept nets changed (134 of
  them clock nets), by 277 um in all and at most 17.8 um on one net. The
  stage lists them (``metal_moved.txt``), and 3,722 nets were routed again.
* Rerouting the setup-path nets themselves (metal-3) lengthened them and
  cost the normal setup slack; keeping them (metal-4) gave it back.
* The remaining coupling of a clock net is mostly to wires that cross it on
  the layers above and below. The clock nets' coupling fell from 1,000 fF
  to 832 fF in metal-2, and wider spacing does not reach the crossings.
* The credit for the common clock path on the worst setup path of metal-4
  is 13.8 ps under the bound and 11.3 ps on the normal extraction, so the
  bound credits 2.5 ps of crosstalk back to setup.

Hand-off comparison
-------------------

The comparison of the top's Liberty with flat timing at ``scan_out[18]``
does not follow the coupling. Keeping the port net at triple spacing took
its coupling from 5.67 fF to 4.34 fF, but its ground capacitance rose from
10.4 fF to 12.2 fF as the neighbours left, and the difference stayed:

=========  ============================================================  ==============  =============================
Run        ``scan_out[18]``'s net                                        At the port     Worst port
=========  ============================================================  ==============  =============================
release-4  release 1.2                                                   2.01            2.01, ``scan_out[18]``
hand-1     kept at triple spacing, 14 port nets kept                     2.01            2.01, fails
hand-2     routed again at triple spacing on M6 and M7                   2.05            2.05, fails
hand-3     routed again at the default rule                              2.28            2.28, fails
hand-4     routed again at triple spacing on M4 and M5                   1.69            1.81, ``scan_out[27]``
=========  ============================================================  ==============  =============================

Differences in ps at SS, positive where the Liberty is optimistic. hand-4
is the delivered layout. Every scan output reads 1.4 to 2.0 ps, so the
difference is an error of the views at these ports, and the figure at
``scan_out[18]`` moves with the route's resistance more than with its
coupling.

Glitch estimate
---------------

The noise margins (``make noise-margins``) of the 464 receiving pins took
6 minutes with 10 ngspice runs side by side, every case converged, and
none was estimated. The smallest low and high margins are 0.174 and
0.184 V at SS, 0.197 and 0.218 V at TT and 0.202 and 0.226 V at FF. The
kit's cell netlists join some nets with 1e-5 ohm resistors, across which
ngspice did not converge; the run-time copies raise them to 1 mohm.

With Liberty's fastest edge for every aggressor (glitch-1) and 0.2 V
margins, 31 nets of the tile and 54 of the top were over. With the timer's
own edges at each driver (glitch-2) 29 and 49 were. The delivered
estimate uses the timer's edges and the characterized margins.

====================  =================  =================  ==================
Level                 Release 1.2        Release 1.3        metal-7
====================  =================  =================  ==================
tile, judged nets     508, 15 over       508, 17 over       508, 17 over
top, judged nets      1,027, 25 over     1,027, 26 over     1,027, 23 over
====================  =================  =================  ==================

Most of the nets over their margin are clock-gate enables, whose estimate
sits at its charge-sharing limit: on the worst, ``net50363``, 13.1 fF of
its capacitance is coupling. metal-7 kept 23 of them at triple spacing and
lowered the worst enable at the top from 0.465 to 0.402 V, but only three
fell below their margin, and the setup bound lost 18 ps. The tile's 17 are
enables inside the tile, which no top ECO reaches.

Left open
---------

* The bound is not met: setup at SS -45.4 ps, hold at FF -31.2 ps on the
  delivered top, and one hold path inside the tile at -1.4 ps.
* 26 judged nets of the top and 17 of the tile stay over their noise
  margin.
* Both stand in ``signoff/pending``.
