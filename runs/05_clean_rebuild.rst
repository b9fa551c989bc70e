Sign-off from a clean checkout
==============================

``make signoff`` was run in a fresh clone of commit eb92f73, with an empty
build folder and its own HOME, to show that every result rebuilds from the
committed files. It ran every stage from synthesis to the GDS, the ECO
included (which first runs sign-off's timing groups on the routed layout,
as its record says), then the whole sign-off run and the project's own
checks. It took about 80 minutes on the shared machine.

::

    SIGNOFF PASS kirriemuir_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: 8 passed, 0 failed

``lock`` is not applicable there only because the clone has no locked set
beside it. The ``record`` check passed, so every main figure came within 2%
of ``runs/signoff.csv``.

================================== ==========================================
Own check                          Result on the rebuilt layout
================================== ==========================================
scan shift, final netlist          9 chains, 6,558 flops, every bit correct
unknowns after reset               none in 762 cycles
clock insertion and skew, clk      1.427 / 0.282 ns slow, 0.933 / 0.194
                                   typical, 0.638 / 0.137 fast
lattice region                     76.5% of its rows, peak 100% in a 20 um
                                   bin, register file paths +1.031 ns (the
                                   worst is a reset recovery path)
floorplan and scan targets         every item passes (utilization 51.84%,
                                   die 1.498:1)
equivalence, final netlist         equivalent to the RTL with scan_en low
hand-off views                     LEF and three timing views, 334 pins each
================================== ==========================================

The clock figures are identical to those of the earlier build, so the
flow repeats exactly with its pinned thread counts.
