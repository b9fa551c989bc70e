Release 2.1 from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 12935dd, placed where
the locked copy of the specification's files lies beside it, with an empty
build folder, its own HOME and the release bars::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to its ECO, release 1.1 through the
FREEZE ECO on that layout, release 2.0 from the synthesis of its own
patched copy to its antenna stage, and release 2.1 from 2.0's netlist with
its spare stage to its antenna stage. It built the hand-off views of all
four, ran sign-off on each configuration and the project's own checks on
each layout, the spare check and the path report of 2.1 included. It took
105 minutes (6,313 s). For its first quarter of an hour CI, the strict
antenna reading and the extra-rule DRC of 2.1 ran beside it.

::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane_spares: 32 passed; not applicable: rebuilt, levels
    signoff: 34 passed, 0 failed

In release 2.1's run, ``lock`` and ``record`` passed (18 of 18 figures
within their bars), ``frozen`` found no change of ports, pins, pin order
or outline against 2.0's final layout, and ``faults`` caught 11 of 11::

    PASS  frozen       4 of 4 items passed, 297 s
    PASS  faults       11 of 11 items passed, 183 s
    PASS  record       18 of 18 items passed, 0 s

The final DEFs have the same SHA-256 as those of the working build from
which records 10, 12, 14 and 16 come, and those of 1.0, 1.1 and 2.0 are
the ones of record 15:

======== ================== ==========================================
Release  Final DEF          SHA-256, first 16 digits
======== ================== ==========================================
1.0      run 13             2e0ed64ed8709f90
1.1      run 15             2cd98beb6c28a4e2
2.0      run 17             404445545ad2e798
2.1      run 19             378461ad00ea7796
======== ================== ==========================================

The project's checks on 2.1 in this run printed, among others::

    SPARES PASS
    SCAN SHIFT PASS
    XCHECK PASS
    slow     clk        7774 sinks (10 SRAM clock pins)  insertion 1.452 ns  skew 0.255 ns
    PASS slow: insertion within 2.7 ns and skew within 0.6 ns
    Verdict: EQUIVALENT (exit 0)
    PASS hand-off views
    PASS lane1_to_lane2    worst slack 0.469 ns to u_lane[2].m1_ii[27]$_DFF_PP0_/D

CI (``.ci/run`` with an empty HOME) passed 17 of 17 steps at commit
12935dd in 14.0 minutes, beside this run.
