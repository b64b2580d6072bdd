Closure of both levels (tile-route-2, top-route-2)
==================================================

The layouts of tile-route-1 and top-route-1 signed off at the tile and
passed every design check at the top, but a reading of their runs and
scripts found faults in the flow rather than in the design (rows R12 to
R17 of the design review). These runs fix them at their causes. Both
levels were rebuilt from synthesis on the flow of commit ``3374272`` with
eight threads, in a build folder of their own; a layout run repeats
exactly at that thread count (the tile's final DEF of two such runs was
byte for byte the same).

Scan enable
-----------

The flow had timed ``scan_en`` as data at the 1 ns functional period, so
that it got a buffer tree and the shift paths got hold repair. Neither
mode has such a path: the functional mode holds ``scan_en`` low, and the
shift mode times it at 10 ns. Every stage report of the top carried the
false paths, and repair worked on them::

    top-route-1, cts_timing_SS.txt            top-route-2, cts_timing_SS.txt
    wns max -492.5                            wns max 0.0
    tns max -203446.2                         tns max 0.0
    start      endpoints   worst              start      endpoints   worst
    scan_en          514  -492.5              scan_en            0     0.0
    elsewhere          0     0.0              elsewhere          0     0.0

The flow now repairs two modes together from the clock tree on and again
at global route (``flow/common/modes.tcl``): the functional constraints,
and the shift constraints, in which ``scan_en`` is timed as data against
the shift clock. The kit's scan flip-flops check SI against the clock
without a condition on SE, so the shift paths are timed for hold in the
functional mode as well. ``scan_en`` gets its tree from repair's
electrical limits: 172 cells in the tile (269 before). The flow buffers no
input that case analysis holds, so the clock-tree hook buffers such a port
(``scan_en`` in both levels, ``scan_mode`` at the top). The tile's first
sign-off run on this flow failed ``electrical`` on the unbuffered
``scan_en`` port and ``slack`` on shift-mode hold into two SE pins (-39 ps
at SS), which the port buffer and the shift-mode repair mended.

Scan restitch fault
-------------------

The first version of the restitch left each chain through the first
buffer on its last QN net that led to the output port. At the top such a
buffer also served functional loads, which then moved to the new chain
tail. The top's first sign-off run on this flow (checks without DRC and
mutants) failed ``equiv``::

    FAIL  equiv        3 of 6 items passed
          fail outputs: 2 of 427 outputs differ from the synthesised netlist: ahb_hrdata[31], fec_erase[0]
          fail registers: 3 of 8374 registers' next states differ: u_burst.mk_rel[112], ...[113], ...[114]
          fail macros: 5 of 2621 macro inputs differ: u_cwbuf.u_sram_0.u_macro/raddr_in[5], ...

``fec_erase[0]`` was driven from ``u_output.fec_rel[11]``. The chain now
leaves through the port's own buffer, whose output drives the port alone,
or through the port itself (commit ``4aa5a50``); the next run and the release run passed
``equiv`` (6 of 6).

Tile hold cells
---------------

Hold repair had added 2,571 cells to the tile, counted here by where the
chain of hold cells starts and ends:

.. list-table::
   :header-rows: 1

   * - Group
     - tile-route-1
     - tile-route-2
     - Cause and fix
   * - scan hops (Q to SI)
     - 1,428
     - 166
     - The chains were ordered by place, so neighbours often sat on other
       clock nets, and a hop between clock nets carries their skew and
       the derate of their separate clock paths. Once the tree stands,
       each chain now visits its flip-flops one clock net at a time:
       2,522 hops between clock nets before, 311 after.
   * - behind input ports
     - 537
     - 209
     - The minimum input delay was 0. The top's flat timing at FF gives
       the earliest arrival at the tile pins as 20.9 ps (``win_*``),
       50.1 ps (``cfg_*``) and 110 ps (reset) after the tile's mean clock
       arrival, so the tile takes 15, 40 and 40 ps.
   * - register to register
     - 606
     - 939
     - Samples, path metrics and level banks pass between registers
       under separate clock gates. The gated trees part about 100 ps
       below the root, so the 5% derates on both clock paths cost about
       10 ps against the 18 ps of uncertainty and margin. This group is
       the data flow's; it was not reduced.
   * - total
     - 2,571
     - 1,314
     -

Hold repair after the tree may now use the kit's hold buffers (HB1 to HB4),
which the platform's list of cells kept out with every cell under one
drive strength: 881 of the 1,314 are such cells.

Tile utilization
----------------

The outline search started above the smallest die that holds the cells
at 54%, so the tile had a die one M6 track too large (53.2% at the
floorplan). It now takes 127.808 x 63.904 um: 53.99% at the floorplan,
54.04% on the outline one track lower, 57.9% routed
(``make targets``).

Top cells by purpose
--------------------

Counted by ``scripts/added_cells.tcl`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Purpose
     - top-route-1
     - top-route-2
   * - synthesized (with ties)
     - 23,944
     - 23,927
   * - port buffers
     - 313
     - 794
   * - scan enable tree
     - 959
     - 899
   * - clock tree
     - 747
     - 737
   * - repeaters for slew, load and length
     - 6,528
     - 14,559
   * - repeaters for setup
     - 8,691
     - 76
   * - hold cells
     - 7,795
     - 5,306
   * - total
     - 48,977
     - 46,298

- Scan enable and hold were caused by flow settings and constraints, and
  were reduced. The timing-driven placer's trial repairs had put 548
  BUFx12f on ``scan_en``; it now keeps none of them, and repair after
  placement buffers by the electrical limits. That moved most repeaters
  from the setup group to the slew group, and saved about 700 cells.
- The repeaters serve the spine's buses, whose sizes come from the data
  flow: the largest chains sit on the tiles' ``det_result`` outputs (932
  repeaters, 657 hold cells), the realigner's input (668), the
  equalizer's samples to four tiles (644) and the burst capture (553).
- The level bits go from one register a bit (``u_input.spine_level``) to
  all eight tiles. They take 6 repeaters and 4 hold cells here, against 5
  repeaters, 2 setup buffers and 55 hold cells (57 more behind
  ``u_input.level_value``) in top-route-1. An earlier estimate of about
  1,475 buffers on the level bits is not borne out by this count, so no
  per-column register was added.
- Sizing changes cells in place and adds none, so it has no row.

Results
-------

============================  ===============  ===============
Figure                        tile-route-2     top-route-2
============================  ===============  ===============
die (um)                      127.808 x 63.904 565.866 x 172.800
setup, flow, SS (ps)          +30.0            +67.8
hold, flow, FF (ps)           +5.9             +8.9
router DRC                    0                0
============================  ===============  ===============

Sign-off figures of the release run are in ``runs/signoff.csv`` and
``runs/release.rst``.
