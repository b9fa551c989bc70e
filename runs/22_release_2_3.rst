Release 2.3 from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 12ea055, placed where
the locked copy of the specification's files lies beside it, with an empty
build folder, its own HOME and the release bars::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt releases 1.0 to 2.2 as in record 19, and release 2.3 from its
own synthesis through its layout with spares, its ECO and antenna stages
and the final stage. It built the hand-off views of all six, with the ring
register map of 2.2 and 2.3, ran sign-off on each configuration and the
project's own checks on each layout, and ended with 2.3's power
breakdown. It took 158 minutes (9,499 s). An earlier clean run of the
same files, from a commit that is not in this history, took 159 minutes
and gave the same results and the same final DEFs.

::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane_spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_3lane_hold: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_3lane_power: 32 passed; not applicable: rebuilt, levels
    signoff: 63 passed, 0 failed

Every step passed, the new-path report of 2.2 among them, whose make
rule record 19 had found loading the database in the wrong reader. The
final DEFs have the same SHA-256 as those of the working build from which
records 10 to 21 come:

======== ================== ==========================================
Release  Final DEF          SHA-256, first 16 digits
======== ================== ==========================================
1.0      run 13             2e0ed64ed8709f90
1.1      run 15             2cd98beb6c28a4e2
2.0      run 17             404445545ad2e798
2.1      run 19             378461ad00ea7796
2.2      run 22             e531e2cef503569a
2.3      run 24             516094d8d9d25a72
======== ================== ==========================================

In release 2.3's run, ``lock`` and ``record`` passed (20 of 20 figures
within their bars), ``frozen`` found no change of ports, pins, pin order
or outline against 2.2's final layout, the goals held (power 88.10 mW
against at most 94.4 mW), and ``faults`` caught 13 of 13::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       13 of 13 items passed, 158 s
    PASS  record       20 of 20 items passed, 0 s

The project's checks on 2.3 in this run printed, among others::

    SCAN SHIFT PASS
    XCHECK PASS
    PASS slow: insertion within 2.7 ns and skew within 0.6 ns
    PASS registers: 13 rows agree with build/power/src/rtl/kirriemuir_ec_ring_node.v, written to build/power/handoff/kirriemuir_ec_registers.csv
    UNIT PASS
    LOCKSTEP PASS: 12 runs, 432 registers (36 taken) and 7 outputs, 26 s
    PASS gates: 94 enables, worst setup slack 1.759 ns, 0 under 0.2 ns
    breakdown: 88.08 mW, sign-off 88.10 mW (-0.0%)

CI (``.ci/run`` with an empty HOME) passed 25 of 25 steps in a clean
checkout of commit 12ea055 in 22.4 minutes, beside this run; release
2.3's five steps took 7.0 minutes of it::

    ci: 25 passed, 0 failed

The CI run beside the earlier clean run, the extra-rule DRC and the
strict antenna reading of 2.3 took 30.1 minutes. Later commits change
documents only.
