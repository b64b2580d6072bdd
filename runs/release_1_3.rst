Release run of 1.3 (release-5)
==============================

``make signoff`` from a clean clone of commit ``5d04f20`` with an empty
build folder and an empty ``HOME``, on 15 cores, with the locked limits,
bench and vectors beside the checkout. It built the tile and release 1.1's
top from their sources to GDS, then release 1.2's ECO on that top, then
the metal-only ECO of release 1.3 on release 1.2's routed top, ran the
sign-off command on all four with ``--record``, and then the project's own
checks on the 1.3 top. It took 152.0 minutes (9,118 s); for its first 51
minutes it shared the cores with a CI run of the same commit and a build
of release 1.2's commit. After it, in the same checkout, ``make
crosstalk``, ``make crosstalk-1-2``, ``make crosstalk-bad-inputs``, ``make
parallel-runs`` on both tops, ``make metal-picture`` and ``make
worst-paths`` ran, in 20.6 minutes (1,235 s), ``make crosstalk`` 13.6 of
them.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS    208 s
    build-top              PASS    294 s
    build-eco              PASS    171 s
    build-metal            PASS     93 s
    signoff-tile           PASS    489 s
    signoff-top            PASS   2327 s
    signoff-eco            PASS   2442 s
    signoff-metal          PASS   2850 s
    eco-equivalence        PASS      5 s
    eco-frozen             PASS      1 s
    reserved-tracks-tile   PASS      3 s
    reserved-tracks-top    PASS      6 s
    power-groups           PASS      1 s
    flat-timing            PASS     82 s
    targets                PASS      3 s
    scan-tile              PASS      5 s
    scan-top               PASS     12 s
    resetx-tile            PASS      4 s
    resetx-top             PASS      8 s
    handoff                PASS    112 s
    eco-abstract           PASS      1 s
    signoff: 21 passed, 0 failed

Sign-off verdicts::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pam4_mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pam4_mlsd_eco: 31 passed; not applicable: antenna, rebuilt, record
    SIGNOFF PASS pam4_mlsd_metal: 31 passed; not applicable: antenna, rebuilt, record

``lock`` compared the locked files at all four levels. ``pam4_mlsd_metal``
ran its bench, gate-level runs, coverage (lines 100%, branches 99.65%),
mutants (28 of 30, 15 of 20 on control logic) and both faults on the
patched RTL and the metal-only top's netlist, and the layout checks, DRC
on its sampled windows and LVS on the metal-only top. The faults::

    erased_carry_high  caught by the params run: ERASED_COUNT reads 9 after CW_COUNT read 68, model 2057 or 2088
    erased_carry       caught by the workload run: ERASED_COUNT reads 5 after CW_COUNT read 2, model 13 or 22

The record step renewed ``runs/signoff.csv`` with four figures of
``pam4_mlsd_metal`` that its first row set lacked (timed endpoints 47,692,
22 exceptions on 1,424 endpoints, max delays 1 ns); every other figure of
the four levels was written unchanged.

Release 1.2 rebuilt
-------------------

The same clean build wrote release 1.2's final ECO top (variant
``eco_count``) on its way to the metal-only stage. A build of release
1.2's own commit ``da9cec7`` (``make route-tile views-tile``, ``make
route-top``, ``make eco-layout``, 8 threads) on the same machine wrote the
same DEF, database, netlist and SPEF byte for byte::

    f8749a82a1ad04017d604d9a87cd7190c042d88335d21a3bf2ecf8bc388c2892  eco_count/6_final.def
    ba6081f4ca5828616a3944a7b117fc9eb92e133fe7fc478278e79f6780200ea3  eco_count/6_final.odb
    f120e476c221ffd22e07fff8a81a72af9c3d9f26be91dfbd7933044761575745  eco_count/6_final.v
    0dc82aa95ea68da5124af7dcc839424d3ce7d3f6808cb2fca3617788baa5ca20  eco_count/6_final.spef

The two GDS files differ in the date stamps of their library and cell
records only: KLayout's ``strmcmp`` finds the layouts equal (exit 0), and
on release 1.2's GDS against the metal-only top's it reports the first
differing instances and exits 1. The metal-only top's final files in
release-5's build folder have these SHA-256 sums (the DEF's was taken in the
run, the other three were read from the same folder afterwards), against
which a later release checks that ``make`` still builds release 1.3::

    fd9140699e8b12035735a31c31ff47c23ba504c862039a83c5242befdc48c10c  metal/6_final.def
    a5ca0fb04a4a1a2fc09bd75597a3d252ad74dc26b718cae9b46db26cfeb9d282  metal/6_final.odb
    f120e476c221ffd22e07fff8a81a72af9c3d9f26be91dfbd7933044761575745  metal/6_final.v
    110e4d4cadd500a8207d80039b79c601aa82584dbc61e241b7736bf132e9c266  metal/6_final.spef

The metal-only ECO
------------------

From the stage's log (``build/targets_signoff/build-metal.log``) and the
sign-off's frozen and goals checks of ``pam4_mlsd_metal``::

    METAL: 895 nets keep their wires at wider spacing
    METAL: 3722 nets routed again
    METAL: 232 kept nets moved by the router, listed in metal_moved.txt
    METAL: cells, connections and supply shapes unchanged, 3722 nets routed again
    frozen: ports, netlist, base_layers, clock_tree, pins, pin_order, outline,
            layer/M8, layer/M9, layer/V7, layer/V8: 11 of 11 passed, 0 changes each
    goals:  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0);
            nets_rerouted = 5788, with no bound

The 895 kept nets are the 708 clock nets and 13 scan output nets at
triple spacing and the 174 nets of release 1.2's setup paths under the
bound at double spacing; the fourteenth scan output net, that of
``scan_out[18]``, is routed again at triple spacing on M4 and M5, one of
the 3,722 with its 3,721 neighbours. The sign-off's figure of 5,788 rerouted nets counts every net whose
wiring differs from release 1.2's: beside the 3,722 routed again and the
232 kept nets that the router moved, 1,834 other nets differ, which this
run did not break down. The layout picture ``pam4_mlsd_metal.png``
(``make metal-picture`` in this run) marks the nets routed again in red
and the kept nets in blue.

Timing
------

Flat timing on the normal extraction (``build/flat_timing/summary.txt``)::

    mode   corner view      setup WNS  setup TNS   hold WNS   hold TNS
    func   FF     flat          349.5        0.0        8.5        0.0
    func   SS     flat           27.5        0.0       15.9        0.0
    shift  FF     flat          913.4        0.0        8.5        0.0
    shift  SS     flat          830.2        0.0       15.9        0.0

The sign-off command reads the metal-only top at +32.9 ps of setup at SS
and +8.5 ps of hold at FF (release 1.2's ECO top: +41.4 and +10.6 ps).
The worst paths of every level are in ``worst_paths_1_3.rst``.

Crosstalk bound (``build/crosstalk/bound/summary.txt``), coupling doubled
in late delays and dropped in early ones, with the top's coupling over the
tiles (1,136 top nets, 1,240.8 fF doubled; 2,486 tile nets, 686.9 fF
doubled)::

    mode   corner judged       setup        hold  tile setup   tile hold   top setup    top hold  setup ends   hold ends
    func   FF     hold         269.9       -31.2       322.0        -1.4       269.9       -31.2           0         776
    func   SS     setup        -45.4       -59.7         9.9         6.0       -45.4       -59.7          23         199
    shift  FF     hold         908.4       -31.2      5389.7        -1.4       908.4       -31.2           0         799
    shift  SS     setup        818.4       -59.7      5077.9         6.0       818.4       -59.7           0         209
    crosstalk_bound: FAIL: func FF hold -31.2 ps, func SS setup -45.4 ps, shift FF hold -31.2 ps

The same bound on release 1.2's top (``make crosstalk-1-2``,
``build/crosstalk/release_1_2/bound/summary.txt``; 1,149 top nets and
1,356.7 fF over the tiles)::

    mode   corner judged       setup        hold  tile setup   tile hold   top setup    top hold  setup ends   hold ends
    func   FF     hold         264.6       -42.5       313.7        -5.5       264.6       -42.5           0        1400
    func   SS     setup        -57.6       -63.0         0.4         5.5       -57.6       -63.0          29         344
    shift  FF     hold         908.6       -42.5      5413.0        -5.5       908.6       -42.5           0        1485
    shift  SS     setup        818.7       -63.0      5079.7         5.5       818.7       -63.0           0         370

Worst bounded paths in the functional mode (``bound_func_SS.txt`` and
``bound_func_FF.txt`` of each; slack in ps). Flat timing's worst is the
worse of the tile's and the top's:

=====================  ======  ======================================  ======  ======================================
Where                  1.2     path                                    1.3     path
=====================  ======  ======================================  ======  ======================================
tile, setup SS         +0.4    ``u_feeder`` ``column_sample[77]`` to   +9.9    ``u_tile_7`` ``beta_q[0]`` to
                               ``u_tile_7`` ``sample_q[53]``                   ``beta_q[33]``
tile, hold FF          -5.5    ``u_feeder`` ``column_sample[17]`` to   -1.4    ``u_tile_0`` ``level_q[43]`` to
                               ``u_tile_4`` ``sample_q[17]``                   ``level_bank_q[43]``, inside the tile
top, setup SS          -57.6   ``level_two_q[12]`` to ``thr_t[3]``     -45.4   ``level_two_q[18]`` to ``thr_t[3]``
top, hold FF           -42.5   ``u_burst`` ``result[40]`` to           -31.2   ``eq_sample[127]`` to
                               ``u_feeder`` ``column_sample[11]``              ``input_sample[127]``
into the tiles, setup  -4.9    dsp reset synchronizer to ``u_tile_6``  -13.6   the same path
                               clock-gate enable
out of the tiles,      -13.7   ``u_tile_3`` ``det_result[12]`` to      -20.7   the same path
hold FF                        ``u_burst`` ``result[12]``
flat, setup SS         -57.6   as the top                              -45.4   as the top
flat, hold FF          -42.5   as the top                              -31.2   as the top
=====================  ======  ======================================  ======  ======================================

The metal-only ECO took 12.2 ps off the setup miss and 11.3 ps off the hold
miss, and nearly halved the hold endpoints under the bound (1,400 to 776).
The paths across the tiles' edge read worse in 1.3 (setup into the tiles
-13.6 against -4.9 ps, hold out of them -20.7 against -13.7 ps); their
cause was not traced in this run.

Glitch estimate
---------------

Noise margins of the 464 receiving pins (``make noise-margins``, the
kit's cell netlists in ngspice, 12 runs side by side): 549 s, every case
converged, none estimated. The estimate (``make glitch-tile``, ``make
glitch-top``, the same on release 1.2 in ``make crosstalk-1-2``)::

    1.3 tile  glitch: FAIL: 17 nets over threshold (clock 0, reset 0, set 0, enable 17, static 0, sync 0, sram 0)
    1.3 top   glitch: FAIL: 26 nets over threshold (clock 4, reset 0, set 0, enable 20, static 4, sync 0, sram 1)
    1.2 tile  glitch: FAIL: 15 nets over threshold (clock 0, reset 0, set 0, enable 15, static 0, sync 0, sram 0)
    1.2 top   glitch: FAIL: 25 nets over threshold (clock 2, reset 0, set 0, enable 17, static 6, sync 0, sram 3)

A net may be in more than one class. The judged nets are 508 in the tile
and 1,027 at the top. The worst judged net of the 1.3 top is the clock-gate
enable ``net50363``: 0.467 V of noise at FF against 0.282 V, with 13.1 fF
of coupling. The worst data nets, which are listed and not judged (noise
and margin in V, at FF, each bounded by charge sharing):

=====  =====  ========================  =====  ======  ========================  =====  ======
Level  Rank   1.2 net                   noise  margin  1.3 net                   noise  margin
=====  =====  ========================  =====  ======  ========================  =====  ======
top    1      ``net50251``              0.625  -0.334  ``cw_offset[2]``          0.626  -0.322
top    2      ``net49670``              0.629  -0.326  ``net50251``              0.608  -0.317
top    3      ``cw_offset[2]``          0.626  -0.322  ``net49670``              0.615  -0.312
top    4      ``_06909_``               0.605  -0.316  ``_06909_``               0.590  -0.300
top    5      ``net49089``              0.588  -0.315  ``net49112``              0.573  -0.300
tile   1      ``win_sample[52]``        0.618  -0.314  ``win_sample[52]``        0.630  -0.326
tile   2      ``net169``                0.572  -0.268  ``net169``                0.572  -0.268
tile   3      ``net167``                0.568  -0.263  ``net167``                0.561  -0.257
tile   4      ``win_dfe[1]``            0.556  -0.251  ``win_sample[45]``        0.548  -0.244
tile   5      ``win_sample[45]``        0.548  -0.243  ``win_dfe[5]``            0.541  -0.237
=====  =====  ========================  =====  ======  ========================  =====  ======

Each list holds 50 data nets, all over the margin that a judged net would
have: on a data net the estimate assumes every aggressor switching at
once while the victim is quiet, which the bound covers in timing, so these
figures rank exposure and are not failures. The tile's worst data nets are
its input ports, held by the stated BUFx2 driver, with the top's wires
over the tile as aggressors.

Hand-off
--------

The top's Liberty in both modes against flat timing at every port
(``make handoff``)::

    corner  check                        ports     mean    least    worst  at port
    SS      input setup requirement        329     0.58    -1.57     0.81  eq_sample[83]
    SS      input hold requirement         329    -0.73    -0.97     1.04  scan_in[5]
    SS      clock to output, latest        464    -1.64    -3.56    -1.26  fec_erase[61]
    SS      clock to output, earliest      464     0.59     0.39     1.81  scan_out[27]
    FF      input setup requirement        329     0.62    -1.75     0.93  eq_sample[150]
    FF      input hold requirement         329    -0.83    -1.11     1.22  scan_in[5]
    FF      clock to output, latest        464    -1.36    -2.50    -0.94  scan_out[18]
    FF      clock to output, earliest      464     0.68    -8.07     1.63  scan_out[30]
    handoff_compare: 3172 passed, 0 failed

The worst difference is 1.81 ps at ``scan_out[27]``, within the 2 ps; at
``scan_out[18]``, 2.01 ps in release 1.2, it reads 1.69 ps. The top's
abstract equals release 1.1's in outline and pins (``make eco-abstract``:
838 pins, 0 differences).

Power
-----

``make power-groups`` on the metal-only top's sign-off run::

    top own cells                        31768     11.01
      logic                              24541      6.37
      clock tree                           641      2.58
      hold cells                          3749      0.23
      port buffers                         795      0.73
      repeaters                           2042      1.10
    total                                         155.13
    power_groups: PASS, the groups add up to the sign-off total of 155.13 mW

This is on the patched bench's workload, as in release 1.2 (11.06 mW). On
release 1.1's workload the same netlist's own cells draw 11.62 mW (run
metal-power-1, in the working build of the same commit: the sign-off's
power check with release 1.1's bench on the metal-only layout, then
``make power-groups``), against at most 11.87 mW. Static IR drop:
1.23% on VDD and 1.34% on VSS, within 2%.

Other checks
------------

* ECO equivalence: the routed netlist of release 1.2 is EQUIVALENT to the
  patched synthesis, strict, register by register; the metal-only stage
  changes no connection, and the sign-off's ``frozen`` netlist item finds
  0 changes against it.
* Scan shift on the 1.3 netlist: 38 of 38 chains, 48,287 scan flip-flops
  on complete chains, the dsp domain's chains 32 to 35 at 1,976, 1,976,
  1,977 and 1,976.
* Reserved tracks on the 1.3 top: 19,845 M6 shapes over the tiles, 0 off a
  free track.
* Targets: 9 of 9; SLVT share 4.6% in the tile, 5.2% at the top and 4.7%
  over the whole block of 247,720 cells.
* Four-state reset: 8 of 8 on the 1.3 netlist against the patched RTL, 2
  of 2 in the tile.

Side-by-side runs
-----------------

``make parallel-runs`` on the metal-only top, and on release 1.2's final
top with ``PARALLEL_DEF`` set to its DEF (``build/parallel_runs`` and
``build/parallel_runs_1_2``): pairs of nets on neighbouring tracks at
minimum spacing on M6 and M7, by the length that they run side by side::

    release 1.2        0-5 um   5-20 um  20-50 um  50-100 um  100-200 um  >=200 um   pairs  length (um)
    M6                  12377      4337       597         55           0         0   17366      80532.2
    M7                   1377       141        33          3           0         0    1554       3423.6
    parallel_runs: 688 pairs of 20 um or more on M6 and M7, 21907.9 um of parallel run

    release 1.3        0-5 um   5-20 um  20-50 um  50-100 um  100-200 um  >=200 um   pairs  length (um)
    M6                  10507      3043       274         24           0         0   13848      52731.2
    M7                    966        92        17          3           0         0    1078       2427.2
    parallel_runs: 318 pairs of 20 um or more on M6 and M7, 9979.3 um of parallel run

Nets under a wider-spacing rule, their wire on M6 and M7, and how much of
it still lies at minimum spacing to another net::

    release 1.2  CTS_NDR_0 (clock, double)   256 nets   9167.2 um    2.1 um
                 eco_spacing (double)        126 nets   1438.6 um  102.8 um
    release 1.3  metal_spacing_3 (triple)    722 nets  12549.9 um  629.8 um   708 clock nets, 14 scan output nets
                 metal_spacing_2 (double)    174 nets    952.3 um  271.9 um   setup-path nets
                 eco_spacing (double)        126 nets   2167.4 um    0.5 um

Of the kept nets' wire on these layers, 629.8 um at triple spacing and
271.9 um at double still run at minimum spacing to another net; this run
did not trace where. No net is shielded: the stage keeps every supply
shape as it was. The longest pairs left are the input ports' nets into
``u_input`` over ``u_tile_0`` and ``u_tile_1`` (up to 84.2 um), which run
on the tiles' reserved M6 tracks.

Not run or not met
------------------

* The crosstalk bound is not met (setup at SS -45.4 ps, hold at FF -31.2
  ps in both modes, one tile-internal hold path at -1.4 ps), and the glitch
  estimate leaves judged nets over their margin; both stand in
  ``signoff/pending``.
* The own-cell power on release 1.1's workload (11.62 mW) comes from the
  working build, not from this run.
* DRC ran on 206 of the die's 1,026 windows, as the sign-off command
  samples them.
* The erased-symbol count's wrap is not reached in simulation.
