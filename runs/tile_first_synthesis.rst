Tile first synthesis: OVERLAP
=============================

The tile was synthesized at each OVERLAP from 4 to 8 to choose the value
that brings it nearest the planned 24,000 cells. Synthesis read the SS
libraries, LVT and SLVT, with a 1000 ps clock, 30 ps of uncertainty,
400 ps input and 500 ps output budgets. Flops are counted before the scan
swap, which replaces each by its scan twin and does not change the count.

=======  ======  =====  ===========  ==========
OVERLAP  Cells   Flops  Clock gates  Area (um2)
=======  ======  =====  ===========  ==========
4        19,975  4,093  16           2,857
5        22,313  4,515  17           3,190
6        24,784  4,949  18           3,525
7        27,106  5,395  19           3,864
8        29,354  5,853  20           4,194
=======  ======  =====  ===========  ==========

Each step of OVERLAP adds about 2,350 cells: one forward and one backward
add-compare-select stage with their branch metrics, and the carried
samples. OVERLAP stays at 6, 3% above the plan. The flow's own synthesis
of the same RTL (``make synth-tile``, with the scan-less flops barred)
gives 24,453 cells, 4,985 flops, 18 clock gates and 5.0% SLVT.

All five met 1000 ps by synthesis's own layout estimate, with +2 ps at
OVERLAP 6 on a forward step (``g_group[4].alpha_q`` to
``g_group[5].alpha_q``). Before repair the netlist's own timing was
-137 ps on the first forward step, whose minimum-size drivers see a
fan-out of 9, so the estimate relies on the placer's repair. Against a
900 ps clock the RTL still met by the estimate, so about 100 ps of margin
was left for wires.

Design review row R2 (branch metrics carried through the pipeline) is
covered by this run: carrying samples gives 4,949 flops at OVERLAP 6,
against about 9,600 for the metrics alone.
