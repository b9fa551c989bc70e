Release 2.0 from a clean checkout
=================================

``make signoff`` was run in a fresh clone of commit 0961744, placed where
the locked copy of the specification's files lies beside it, with an empty
build folder, its own HOME and the release bars::

    make signoff SIGNOFF_FLAGS=--release

It rebuilt release 1.0 from synthesis to its ECO, release 1.1 through the
FREEZE ECO on that layout, and release 2.0 from the synthesis of its own
patched copy to its antenna stage. It built the hand-off views of all
three, ran sign-off on each configuration and the project's own checks on
each layout. It took 61 minutes (3,672 s).

::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: 24 passed, 0 failed

``lock`` and ``record`` passed in every configuration, the latter on all 18
figures of each in ``runs/signoff.csv``. The final DEFs have the same
SHA-256 as those of the working build from which records 10, 12 and 14
come:

======== ================== ==========================================
Release  Final DEF          SHA-256, first 16 digits
======== ================== ==========================================
1.0      run 13             2e0ed64ed8709f90
1.1      run 15             2cd98beb6c28a4e2
2.0      run 17             404445545ad2e798
======== ================== ==========================================

Release 1.1's mutants check, now with the publish-start check of
``eco/freeze/test_publish.patch``, caught 28 of 30 and 20 of 20 in control
logic, with only mutants 12 and 20 surviving, as in 1.0 and 2.0.

Two earlier clean runs of the same command failed in their first step and
were stopped:

* At commit c843e96, release 1.1's hand-off step calls the 1.0
  rules with ``FLOW=build/freeze/flow``, and the derivative's make inside
  its copy inherited that value, so its stages went to the wrong folder.
  The derivative's make now starts without the caller's variables, and
  only the top make adds its views to ``make handoff`` (commit 264fa04).
* At commit 264fa04, the copy's Makefile lost the line that includes the
  antenna stage's rule, so the stage ran before the ECO stage had written
  its database. The working build had hidden this, because its ECO
  database already existed (commit 0961744).

A clean build of the derivative alone (``make 3lane-handoff`` in another
fresh clone of 0961744) took 7.2 minutes and gave the same final DEF.
CI (``.ci/run`` with an empty HOME) passed 14 of 14 steps at commit
0961744 in 8.8 minutes.
