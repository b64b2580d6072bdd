Release run of 1.2 (release-4)
==============================

``make signoff`` from a clean clone of commit ``da9cec7`` with an empty
build folder and an empty ``HOME``, on 15 cores, with the locked limits,
bench and vectors beside the checkout. It built the tile and release 1.1's
top from their sources to GDS, then the ECO of release 1.2 on that top,
ran the sign-off command on all three with ``--record``, and then the
project's own checks on the ECO's top. It took 90.4 minutes; another
sign-off run of the ECO's top shared the cores for its first 42 minutes. The ECO's layout equals that of
the working build of the same commit byte for byte.

Steps (``build/targets_signoff/steps.txt``)::

    build-tile             PASS    122 s
    build-top              PASS    191 s
    build-eco              PASS     85 s
    signoff-tile           PASS    626 s
    signoff-top            PASS   2309 s
    signoff-eco            PASS   1946 s
    eco-equivalence        PASS      2 s
    eco-frozen             PASS      1 s
    reserved-tracks-tile   PASS      1 s
    reserved-tracks-top    PASS      3 s
    power-groups           PASS      0 s
    flat-timing            PASS     50 s
    targets                PASS      2 s
    scan-tile              PASS      3 s
    scan-top               PASS      8 s
    resetx-tile            PASS      2 s
    resetx-top             PASS      6 s
    handoff                FAIL     65 s
    eco-abstract           PASS      0 s
    signoff: 18 passed, 1 failed

Sign-off verdicts::

    SIGNOFF PASS mlsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pam4_mlsd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pam4_mlsd_eco: 31 passed; not applicable: antenna, rebuilt, record

``lock`` compared the locked files at all three levels. ``pam4_mlsd_eco``
ran its bench, gate-level runs, coverage (lines 100%, branches 99.65%),
mutants (28 of 30, 15 of 20 on control logic) and fault (the accumulator's
carry into bit 3 cut, caught) on the patched RTL and netlists, and the
layout checks, DRC and LVS on the ECO's top.

The ECO
-------

From ``build/top/reports/asap7/pam4_mlsd/eco_count/eco.txt`` and the frozen
check::

    cells_added 905   cells_removed 406   cells_resized 0   cells_moved 0   nets_rerouted 1671
    chains 1976 1976 1977 1976
    frozen: ports, pins, pin_order, outline, placement (406 swept cells excepted),
            clock_tree (37 new registers and 2 leaf buffers excepted): 7 of 7 passed

The changed points were 105: the 37 new registers, bits 31 to 0 of the
dsp read word, the AHB read data, ``ahb_hreadyout``, ``ahb_hresp`` and the
AHB transfer state. Their cones took 760 copied cells; the rest of the 905
are the 37 scan flip-flops, two clock leaf buffers and 106 cells of the
repair. The router's sign-off figure for rerouted nets (2,430 in the frozen
check) counts every net whose wiring differs; 1,671 are those whose pins
changed. 111 of them, with pins over 50 um apart, are routed at double
spacing. The routed netlist is equivalent to the patched synthesis
(``make eco-equivalence``: EQUIVALENT, strict, register by register), and
the sign-off's ``equiv`` and ``rtl`` items passed against that netlist and
the patched RTL.

The layout picture ``pam4_mlsd_eco.png`` marks the ECO's cells in red on
the spine.

Timing
------

Flat timing (``build/flat_timing/summary.txt``)::

    mode   corner view      setup WNS  setup TNS   hold WNS   hold TNS
    func   FF     flat          353.9        0.0        8.7        0.0
    func   SS     flat           33.9        0.0       20.2        0.0
    shift  FF     flat          913.7        0.0        8.7        0.0
    shift  SS     flat          830.9        0.0       20.2        0.0

The worst paths before and after the ECO are in ``worst_paths_1_2.rst``.
The worst setup path of flat timing is now at the top, into the threshold
unit's ``thr_t[3]`` (+33.9 ps, against +35.8 ps inside a tile before).

Hand-off
--------

The top's Liberty in both modes was compared against flat timing at every
port::

    FAIL SS scan_out[18] hold: the Liberty is 2.01 ps optimistic (514.87 against 512.86 ps flat)
    handoff_compare: 3171 passed, 1 failed            (functional, and the same in the shift mode)

Release 1.1 read that port 1.96 ps optimistic. The ECO's long new nets
run beside the 121 um net from ``u_tile_4``'s ``scan_out[2]`` to the port's
buffer, and the added coupling slowed both buffers on it by about 2 ps in
both views, the Liberty's by 0.05 ps more. Three layouts were tried:

======================================================  ============  ==============  ============
Rerouted nets at double spacing                         Worst (ps)    Setup SS (ps)   Cells added
======================================================  ============  ==============  ============
none                                                    2.21          +30.6           912
pins over 50 um apart (release-4)                       2.01          +30.5           905
pins over 20 um apart                                   1.99          +0.6            900
pins over 20 um apart, setup margin 40 ps               not run       +29.1           1,081
======================================================  ============  ==============  ============

Setup is the top's own worst slack on the flow's extraction. Spacing the
nets over 20 um apart lengthened the count's carry chain, and a larger
setup margin to repair it took the ECO over its 1,000 cells. The miss
stands in ``signoff/pending`` (``handoff``). The top's abstract equals
release 1.1's in outline and pins (``make eco-abstract``: 838 pins, 0
differences).

Power
-----

``make power-groups`` on the ECO's sign-off run::

    top own cells                        31768     11.06
      logic                              24541      6.36
      clock tree                           641      2.57
    total                                         155.18

The patched bench's workload run is 115 ns longer than release 1.1's,
because it reads ``ERASED_COUNT`` at its end, and the average falls with
the idle time. On the workload of release 1.1's bench the same ECO netlist
draws 11.68 mW in its own cells (run eco-power-1: the sign-off's power
check with release 1.1's bench on the ECO's layout, and ``make
power-groups`` on it), 0.01 mW over release 1.1's 11.67 mW and within the
0.2 mW that the ECO may add.

Other checks
------------

* Scan shift on the ECO's netlist: chains 32 to 35 of 1,976, 1,976, 1,977
  and 1,976 flip-flops, chain 36 of 502, 38 of 38 chains passed.
* Reserved tracks on the ECO's top: 19,884 M6 shapes over the tiles, 0 off
  a free track.
* Targets: 9 of 9; SLVT share 5.2% at the top and 4.7% over the whole
  block of 247,720 cells.
* Four-state reset: 8 of 8 on the ECO's netlist against the patched RTL.

Not run or not met
------------------

* The hand-off comparison failed by 0.01 ps at one port, as above.
* Crosstalk was not analysed; ``make parallel-runs`` on the ECO's top
  counts 688 pairs of nets side by side at minimum spacing on M6 and M7
  for 20 um or more (run crosstalk-1.2).
* DRC ran on the sampled windows, as in release 1.1.
* No simulation reaches the accumulator's carries above bit 6 or its wrap.
