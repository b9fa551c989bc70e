Sign-off of run 13
==================

Run 13 is the layout of commit 21edf93: lane 1's SRAM on the south edge,
lattice B at 0.86 of the height and the ring and BIST pins between lattice
B and lane 0's SRAM (record 8), on the RTL of commit 8741640, which keeps
SRAM accesses off the edges next to an ``A_BIST_EN`` change
(Verification, section SRAM access rules). The flow ran on four threads
from synthesis to the ECO.

Layout
------

The global route ended with no overflow after the repairs, and the
detailed route closed with no violation and no antenna violation. Sign-off's
timing groups on the routed layout passed before the ECO, at +0.539 ns of
setup and +0.053 ns of hold. The ECO added 125 hold buffers and resized 2
cells (191 cells added or resized in all), and its route closed in two
rounds with no violation. Setup stayed at +0.539 ns and the least hold
slack rose to +0.088 ns.

Sign-off
--------

The first whole run failed ``gatesim`` on all 24 runs, and with it
``power`` and ``ir``, which take their activity from the final netlist::

    fail synth/test=workload: fails from seed1, seed3, ones: %Error: RM_IHPSG13_1P_64x64_c2_bm_bist.sv:75:
      ... access next to the A_BIST_EN change to 0 at word 0

The bench's SRAM model judged its access rules from the first edge, where
a netlist started from random or all-ones registers shows an
``A_BIST_EN`` that reset has not yet cleared. The model now waits for the
first edge at which the macro is idle in functional mode. A gatesim-only
run then passed 24 of 24, and the first whole run was stopped. The second,
with ``--record``, ended::

    SIGNOFF PASS kirriemuir_ec: 30 passed; not applicable: frozen, rebuilt, levels, record

``signoff/pending`` was empty. ``record`` was not compared because the run
wrote ``runs/signoff.csv``.

========================== =============================================
Figure                     Value
========================== =============================================
Setup slack, func          +0.539 ns slow, +2.599 typical, +2.880 fast
Setup slack, shift         +20.070 ns slow
Hold slack                 +0.088 ns fast, +0.140 typical, +0.226 slow
Clock latency, skew        1.34 ns, 0.15 ns (slow); port registers within
                           0.063 ns of the mean arrival
Power at the workload      88.2 mW (typical corner)
Static drop                VDD 0.115% (1.38 mV), VSS 0.083% (0.99 mV)
Cells                      61,620 synthesized, 58,914 logic cells against
                           93,000 allowed, 72,760 placed
Utilization                63.5% of the core
Wire                       3,921 mm, 563,178 vias
Router violations, DRC     0, clean (main rules), LVS clean
Function                   12 bench runs, 100% lines, 99.8% branches,
                           28 of 30 mutants and 20 of 20 in control
Planted faults             7 of 7 caught
========================== =============================================

Own checks
----------

The project's own checks ran on the same layout (``make signoff``'s steps
one by one) and all passed.

=========================== ============================================
Check                       Result
=========================== ============================================
scan shift, final netlist   9 chains, 6,559 flops, every bit correct
unknowns after reset        none in 762 cycles
clock insertion and skew,   1.395 / 0.290 ns slow, 0.904 / 0.188
clk                         typical, 0.614 / 0.122 fast
lattice region              929,519 um2 (854,469 um2 of rows), 65.2% of
                            its rows, peak 100% in a 20 um bin at
                            (730, 167), register file paths +1.823 ns
                            at the slow corner
floorplan and scan targets  every item passes (utilization 51.73%, die
                            1.498:1)
equivalence, final netlist  equivalent to the RTL with scan_en low
hand-off views              334 pins in every view, models within 2 ps
                            of the block (record 7)
=========================== ============================================

Not run here: the kit's extra DRC rules and its density rules (see the
README's open items), and the strict antenna reading, which is in
record 9.
