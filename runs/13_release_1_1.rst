Release 1.1 from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 65a1058, with an empty
build folder, its own HOME, and ``SIGNOFF_FLAGS=--release``, so that both
sign-off runs held the release bars::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to its ECO, then release 1.1 from
synthesis of the patched copy through the FREEZE ECO on that layout, built
the hand-off views of both (``make handoff`` builds both), ran sign-off on
each configuration and the project's own checks on each layout. It took
52 minutes on the shared machine.

The final DEFs of both releases have the same SHA-256 as those of the
working build from which records 10 and 12 come, so the clean build made
the same layouts.

::

    SIGNOFF PASS kirriemuir_ec: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: 16 passed, 0 failed

``record`` passed on all 18 figures of each configuration in
``runs/signoff.csv``, and ``goals`` on the ECO's bounds. ``lock`` was not
applicable, because the clone stood where no locked copy of the
specification's files lies beside it, as sign-off's note said.

The same command was therefore run again in a fresh clone of commit
61b2fd3, which differs from 65a1058 only in documents, placed where the
locked copy lies beside it. It took 44 minutes, made the same final DEFs,
and ended::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 31 passed; not applicable: rebuilt, levels, faults
    signoff: 16 passed, 0 failed

with ``lock`` passing in both configurations and every other figure as
below. CI (``.ci/run``) passed in a clone of the same commit with an empty
HOME, ``ci: 9 passed, 0 failed`` in 5.4 minutes, the 1.1 configuration's
function checks (lock, design, bench, coverage, mutants) among them. The 1.1 configuration lists no
planted faults (Verification, section Release 1.1). Both runs left out the
kit's extra DRC rules, as sign-off does at this size; drc-only runs with
them passed on both GDS (record 6).

================================== =================== ===================
Check                              Release 1.0         Release 1.1
================================== =================== ===================
sign-off, ``--release``            SIGNOFF PASS, 7 of  SIGNOFF PASS, frozen
                                   7 faults caught     table and goals met
setup, slow corner, func           +0.539 ns           +0.316 ns
hold, fast corner                  +0.088 ns           +0.088 ns
power at the workload              88.24 mW            88.28 mW
hand-off views                     334 ports in every  334 ports in every
                                   view, models within view, models within
                                   0.010 ns            0.010 ns
scan shift, final netlist          9 chains, 6,559     9 chains, 6,579
                                   flops               flops
unknowns after reset               none in 762 cycles  none in 896 cycles,
                                                       FREEZE written
clock insertion and skew, clk slow 1.395 / 0.290 ns    1.397 / 0.288 ns
lattice region                     register file       register file
                                   inside, 65.2%       inside, 65.3%
floorplan and scan targets         every item passes   every item passes
equivalence, final netlist         equivalent to the   equivalent to the
                                   RTL                 patched RTL
================================== =================== ===================
