Release 1.0 from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 02e550d, with an empty
build folder and its own HOME, and with ``SIGNOFF_FLAGS=--release``, so
that the sign-off run held the release bars::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt every stage from synthesis to the ECO on four threads, then the
hand-off views, ran sign-off and the project's own checks. It took 40
minutes on the shared machine, of which the layout took about 13 (the
clock tree stage 156 s) and the sign-off run about 22.

The rebuilt layout is the layout of run 13 bit for bit: the detailed
route's DEF of the clean build has the same SHA-256 as that of the working
build, and every figure below equals record 10's.

::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    signoff: 8 passed, 0 failed

``lock`` passed, so the project's limits equal the locked ones, and
``record`` passed on all 18 figures of ``runs/signoff.csv``. The release
left out the kit's extra DRC rules, as sign-off does for a release of over
10,000 cells, and printed so (``note: the kit's extra rules were not run``).

================================== ==========================================
Check                              Result on the rebuilt layout
================================== ==========================================
sign-off, ``--release``            SIGNOFF PASS, 31 passed, 7 of 7 faults
                                   caught
setup, hold                        +0.539 ns (slow), +0.088 ns (fast)
power, static drop                 88.24 mW, VDD 0.115%
hand-off views                     334 ports in every view, models within
                                   the 10 ps of the block
scan shift, final netlist          9 chains, 6,559 flops, every bit correct
unknowns after reset               none in 762 cycles
clock insertion and skew, clk      1.395 / 0.290 ns slow, 0.904 / 0.188
                                   typical, 0.614 / 0.122 fast
lattice region                     65.2% of its rows, peak 100% in a 20 um
                                   bin, register file paths +1.823 ns
floorplan and scan targets         every item passes
equivalence, final netlist         equivalent to the RTL with scan_en low
================================== ==========================================

CI (``.ci/run``) passed in a clone of commit 5a670e5, which differs from
02e550d only in documents, with an empty HOME: ``ci: 8 passed, 0 failed``.
