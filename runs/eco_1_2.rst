ECO of release 1.2: erased-symbol count
=======================================

The ECO adds ``ERASED_COUNT`` (doc/eco.rst) to the routed top of release
1.1. Its stage, ``make eco-layout``, synthesizes the patched RTL, lists the
changed points by comparing the new netlist with release 1.1's, copies their
fan-in cones into release 1.1's final database, sweeps the dead gates,
splices the new flip-flops into the dsp chains, repairs the paths that the
ECO reaches and routes the changed nets again. The whole stage takes about
20 s on 8 threads, and the flow's final report and GDS about 30 s more, so
each attempt below was laid out in full and judged on its extracted
timing, its equivalence and, from eco-5 on, the sign-off command.

Attempts
--------

==========  ==========================================================  ========  ========  ========  =========  ============================
Run         Change                                                      Copied    Added     Setup SS  Hold FF    Result
==========  ==========================================================  ========  ========  ========  =========  ============================
cones-0     whole fan-in cones, not laid out                            1,196     -         -         -          over the 1,000-cell goal
eco-1       cones cut where a net of release 1.1's synthesis matched    649       686       -351.3    -18.5 SS   accumulator carry, slews to
            on 4,096 random patterns; no repair                                                                  611 ps on x1 drivers
eco-2       repair on the global routes, every endpoint                 649       1,265     +44.3     +10.8      425 hold buffers on tile-to-
                                                                                                                 spine paths sign-off passed
eco-3       repair held to the endpoints the ECO reaches, runs of new   649       972       +32.0     +10.9      not equivalent: 4,727 points
            registers spliced whole, no cell moves, no padding of met
            ends
eco-4       matches on the routed database's own netlist, among gates   760       942       +42.0     +9.9       equivalent; 14 old cells
            that still serve unchanged points, biased patterns                                                   moved one site in the repair
eco-5       old cells locked through the repair                         760       912       +30.6     +10.7      93 nets with partial
                                                                                                                 parasitics
eco-6       new registers under the database's escaped names, every     760       926       +37.4     +10.6      clock slew 78.9 ps at TT
            changed net routed in full
eco-7       a leaf buffer of their own for the new registers of each    760       912       +30.6     +9.1       sign-off passes; Liberty
            clock gate                                                                                           2.21 ps optimistic at a port
eco-8       rerouted nets with pins over 50 um apart at double          760       905       +30.5     +9.0       release-4; Liberty 2.01 ps
            spacing (111 nets)
==========  ==========================================================  ========  ========  ========  =========  ============================

Slacks are those of the top alone on the flow's extracted parasitics
(``build/top/reports/asap7/pam4_mlsd/eco_count/timing_*.txt``), in ps.

Findings
--------

* The equivalence check of eco-3 failed for two reasons. The old
  synthesized netlist is not the database: release 1.1's repair rebuilt
  some cones under the old gate names, so a gate matched in the netlist of
  synthesis computed something else in the database. And a gate that
  served only a changed point could differ from the new one on so few
  patterns (the read data at 0x098 alone, a threshold compare at
  saturation) that random values did not tell them apart. The matches are
  now taken on the database's own netlist, only among gates that still
  serve unchanged points, on uniform patterns and patterns with bits mostly
  0 or mostly 1. A chain link through a buffer that also fed logic had
  been moved with it; the next flip-flop's SI moves instead.
* The repair, left free, padded hold on 425 paths between the tiles and the
  spine that sign-off had passed on extracted wires, and moved 14 old
  cells by one site. It is now held to the endpoints that the ECO reaches
  (after a new cell, after an old driver whose net changed, and at the
  registers of a clock leaf that changed), with old cells locked and kept
  from sizing, no cell moves and no padding of ends that meet the margin.
* New registers hung on old clock leaves took the leaf's slew over the
  limit. Each clock gate's new registers now have a leaf buffer of their
  own, a copy of the nearest leaf buffer on the same net.
* The hand-off comparison of eco-7's top read the hold of ``scan_out[18]``
  2.21 ps optimistic against flat timing (release 1.1: 1.96 ps, limit 2).
  The path was untouched, but the ECO's long nets now ran beside its 121 um
  net and slowed both of its buffers by about 9 ps. Routing the rerouted
  nets with pins over 50 um apart at double spacing (eco-8) took it to
  2.01 ps. Spacing every net over 20 um gave 1.99 ps but took the count's
  carry chain to +0.6 ps of setup slack, and a setup margin of 40 ps in the
  repair then needed 1,081 added cells; keeping the double spacing only on
  nets that reach old cells left the carry chain at +17.3 ps. eco-8 is the
  release, and the miss stays open.

