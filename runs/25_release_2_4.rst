Release 2.4 sign-off
====================

Run 29 is release 2.4 (record 24). After its first sign-off run, two of
the project's own checks failed on it, so the layout was built once more
before the run that is recorded here.

The first run
-------------

``signoff run signoff/kirriemuir_ec_3lane_160.toml --record`` on the
first build of run 29 ended::

    ERROR faults       10 of 12 items passed, 204 s
          error output_pin_on_west_edge: the command fails without the fault: ... speed-floorplan-check
          error register_file_flop_outside_region: the command fails without the fault: ... speed-region
    SIGNOFF FAIL kirriemuir_ec_3lane_160 (not signed off): 30 passed; failed: faults

Both own checks failed on the good layout:

* The floorplan check held the layout to 2.3's 49.5% at the floorplan,
  and 2.4's netlist fills 50.48% of the same core. 2.4's settings now give
  its own figure, 50.5% (``speed/settings.tcl``). The figure only sets
  the check, since the outline is fixed.
* The region report found one of the register file's 1,118 cells,
  the inverter ``u_lattice.u_rf._0635_``, at (1052.64, 892.08), 82 um
  east of the lattice region. Synthesis shares it with the top level: its
  loads are three top-level AND gates beside lane 1. It stayed in the
  region through detailed placement, and the repairs of the tree stage,
  which run after the regions are removed, moved it to its loads.
  ``speed/region_return.tcl`` now moves such a cell back into the region,
  10 um inside its nearest edge, and destroys its nets' wires for the
  router to make again. Run at the end of the tree stage, the move changed
  the later repairs, and the global route left two edges one track over
  the adjusted capacity (x = 634 to 641 um, y = 641 to 670 um), where run
  29 had none, so it runs in the ECO stage instead, after the global and
  detailed routes. The global route is then run 29's, byte for byte.

The recorded run
----------------

With both fixes, ``signoff run signoff/kirriemuir_ec_3lane_160.toml
--record`` on the final layout (DEF SHA-256 33cb75c9) ended::

    PASS  faults       12 of 12 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=68729 ... power_mw=101.84 period_ns=6.25 setup_slack_ns=0.12494 hold_slack_ns=0.086349
    SIGNOFF PASS kirriemuir_ec_3lane_160: 31 passed; not applicable: rebuilt, levels, record

The figures equal those of the first run, since the inverter's return
changed no path that limits them. Static drop is 0.093% on VDD and 0.092%
on VSS, the frozen table keeps ports, pins, pin order and outline against
2.3, equivalence and the register-level check pass (718 of 24,731 compare
points rest on random cycles, as 715 did in 2.3), and sign-off's mutants
catch 29 of 30 and 20 of 20 in control logic.

The project's own checks on the final layout all pass:

=========================== =================================================
Check                       Result
=========================== =================================================
``make speed-check``        SPARES PASS
``make speed-scan``         SCAN SHIFT PASS, nine chains
``make speed-xcheck``       XCHECK PASS
``make speed-clocks``       clk insertion 1.610, 1.039, 0.704 ns and skew
                            0.294, 0.193, 0.129 ns (slow, typical, fast),
                            7,780 sinks with 10 SRAM clock pins
``make speed-region``       900,978 um2 (832,484 um2 of rows), 70.9% full,
                            peak 100% in a 20 um bin, 1,118 register-file
                            cells inside, worst register-file slack +1.148 ns
floorplan check             every item passes, 50.48% at the floorplan
                            (``make speed-floorplan-check``)
``make speed-equivalence``  the final netlist equals the RTL
``make speed-paths``        lane 1 to lane 2 +0.317 ns, lanes to the combine
                            stage +0.376 ns, BIST to lane 2 +4.481 ns, lane 2
                            to BIST +3.175 ns
``make speed-gates``        94 enables, worst setup slack +1.425 ns
``make speed-handoff``      views within 0.010 ns of the block at each
                            corner, 13 register rows agree with the RTL
=========================== =================================================

Slack by class, 2.3 and 2.4
---------------------------

Both at 6.25 ns, the slow corner in func, on sign-off's timing (``make
speed-base-classes`` on 2.3's run 24, ``make speed-classes`` on run 29).

=================================== ========= ======== ======= ======== ======= ============
Class                               2.3 worst 2.3 TNS  2.3     2.4      2.4     2.4 under
                                    (ns)      (ns)     failing worst    failing +0.3 ns
=================================== ========= ======== ======= ======== ======= ============
register-file read into operands    -0.539    -6.316   26      +0.639   0       0
multipliers, product and accumulate -0.152    -3.253   42      +0.470   0       0
power, reciprocal, scaler           -0.145    -0.532   8       +0.371   0       0
lanes' MACs and updates             -0.380    -19.634  136     +0.301   0       0
lane 1's hand-in to lane 2          -0.106    -0.210   3       +0.436   0       0
SRAM pins                           -0.152    -0.924   11      +0.125   0       92
combine and rounding                -0.180    -0.882   15      +0.342   0       0
input and output ports              +1.259    0.000    0       +0.967   0       0
clock-gate enables                  +0.925    0.000    0       +1.514   0       0
ring, BIST and control              -0.109    -0.245   3       +0.785   0       0
lattice schedule and input stage    +0.057    0.000    0       +0.591   0       0
total                               -0.539    -31.995  244     +0.125   0       92
=================================== ========= ======== ======= ======== ======= ============

The 92 endpoints under +0.3 ns are all the lanes' SRAM read data into
``dout_q``. Their worst path is the macro's 5.487 ns clock-to-output at
the slow corner, two inverters (0.13 ns), the flop's 0.33 ns setup and
the 0.2 ns uncertainty, with the SRAM's clock 0.05 ns after the flop's.
The register-file read, 2.3's worst, now has +0.639 ns, with 4.91 ns of
cells in place of 6.02. The ports keep about 1 ns: ``ref_*`` +0.967 ns,
``out_*`` +1.270 ns and ``rx_*`` +1.613 ns, from the mean clock
arrival.

Power, 2.3 and 2.4
------------------

``make speed-breakdown`` on run 29, at 6.25 ns with the clocks of the
160 MHz constraints, beside 2.3's breakdown at 7.142 ns (record 20), by
``power/compare.py``. The breakdown gives 101.87 mW against
sign-off's 101.84 mW.

=========================== ======== ======== ======
Group                       2.3 (mW) 2.4 (mW) Change
=========================== ======== ======== ======
clock buffers and inverters     4.92     5.96  +1.04
clock gates                     0.32     0.36  +0.04
clock wire                      5.85     6.81  +0.95
flops, clock pins              17.15    19.56  +2.41
flops, data and outputs        12.63    14.18  +1.55
combinational logic            30.30    35.81  +5.50
SRAM macros                    16.89    19.18  +2.29
leakage                         0.02     0.02  +0.00
total                          88.08   101.87 +13.79
=========================== ======== ======== ======

========================= ======== ======== ======
Unit                      2.3 (mW) 2.4 (mW) Change
========================= ======== ======== ======
lattice register file         0.81     0.93  +0.12
lattice multiplier 0          5.49     6.59  +1.10
lattice multiplier 1          4.35     5.23  +0.88
lattice power accumulator     3.60     4.06  +0.47
lattice reciprocal            2.54     2.85  +0.31
lattice scaler                4.16     4.73  +0.57
lattice SRAMs                 4.50     5.18  +0.67
lattice, rest                 6.89     7.83  +0.94
lane 0                       12.39    14.24  +1.85
lane 1                       12.56    14.65  +2.08
lane 2                       12.37    13.99  +1.63
input                         2.59     3.02  +0.44
combine                       1.46     1.62  +0.15
ring                          1.00     1.11  +0.11
BIST                          1.09     1.35  +0.26
control and resets            0.15     0.16  +0.02
spares                        1.43     1.64  +0.21
clock tree                   10.72    12.70  +1.98
========================= ======== ======== ======

The clock alone raises every group by 14.3% (7.142 / 6.25), which is
12.6 mW of the 13.8 mW. The rest is the faster netlist's logic, 5.5 mW
more in combinational cells where the clock accounts for 4.3.

The breakdown's SRAM table counts each SRAM cycle by its state: the five
SRAMs' clock pins draw 25.84 mW counted that way, against the timer's
17.10 mW, which the group table and sign-off keep. Counted cycle by
cycle, 2.4 would draw about 110.6 mW, within 0.5 mW of the 111.1 mW
budget, which is itself the timer's figure for 2.2 (record 20 counts
about 7.6 mW more for 2.2 the same way).

The first version of the breakdown script read release 1.0's constraints
for the clocks, and gave 96.60 mW on 2.4, 5.2 mW under sign-off, because
the timer prices clock pins by the constraints' period whatever their
annotated activity. It now reads the release's own constraints
(``--sdc``), and 2.3's breakdown is unchanged.

Other readings
--------------

The kit's extra DRC rules, run as for the other releases from a copy of
the configuration without ``[decks]`` and without faults, on run 29's GDS
(final DEF 33cb75c9), passed in 1,804 s, and every marker database (front
end, back end, wells and the six parts of the extra rules) is empty::

    PASS  drc          3 of 3 items passed, 1804 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The kit's antenna deck read strictly (``make antenna-strict
ANTENNA_GDS=build/speed/flow/final.gds``) found no marker::

    PASS strict antenna: 0 markers in 31 rules

CI (``.ci/run`` with an empty HOME, from a clean checkout of commit
7c1ff53) passed its 28 steps in 1,662 s (27.7 minutes), beside the first
clean sign-off run of that commit (cut off later, see below), the extra
DRC rules and the strict antenna reading.
2.4's three steps are sign-off's function checks of the 2.4 copy (bench,
coverage and mutants at 6.25 ns), the bench in four-state simulation at
6.25 ns (all twelve runs in 7.9 s) and the comparison of output samples
(9 runs, 9,166 samples, all equal).

On a newly set up machine, CI passed its 28 steps again from a clean
checkout of commit 647094e with an empty HOME, in 1,412 s (23.5
minutes), with nothing beside it.

The clean build
---------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
259fba5, whose files other than documents are those of 7c1ff53, with an
empty build folder and an empty HOME on a newly set up machine. It rebuilt
releases 1.0 to 2.3 as in record 22, and release 2.4 from its synthesis
at 6.25 ns through its layout, ECO and final stages. It timed 2.3's
layout at 6.25 ns for record 23, built the hand-off views of all seven
releases, ran sign-off on each configuration and the project's own checks
on each layout, and ended with 2.4's power breakdown. It took 180 minutes
(10,773 s). An earlier clean run of commit 7c1ff53 was cut off during
2.4's sign-off when its machine was shut down. Releases 1.0 to 2.3 had
given SIGNOFF PASS in it, and it is counted here as unfinished.

::

    SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_freeze: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kirriemuir_ec_3lane_spares: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_3lane_hold: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_3lane_power: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS kirriemuir_ec_3lane_160: 32 passed; not applicable: rebuilt, levels
    signoff: 78 passed, 0 failed

All 78 steps passed. The run's log also has three SIGNOFF FAIL lines, and
the make rules expect each one. Two are the timing-only runs on 1.1's and
2.3's routed databases before their ECO stages (records 12 and 21). In
2.3's run, one hold miss of 0.006 ns at the fast corner is repaired by
the ECO stage on sign-off's parasitics. The third
is 2.3's layout timed at 6.25 ns (``speed-base-timing``). It again reads
-0.539 ns of setup slack, as in record 23. In 2.4's run, ``record``
passed with 20 of 20 figures and ``faults`` with 12 of 12. Its figures
equal those of the ``--record`` run of run 29: setup +0.125 ns, hold
+0.086 ns, 101.84 mW and 68,729 cells. The final DEFs have the same
SHA-256 as those of the working build from which records 23 to 25 come:

======== ================== ==========================================
Release  Final DEF          SHA-256, first 16 digits
======== ================== ==========================================
1.0      run 13             2e0ed64ed8709f90
1.1      run 15             2cd98beb6c28a4e2
2.0      run 17             404445545ad2e798
2.1      run 19             378461ad00ea7796
2.2      run 22             e531e2cef503569a
2.3      run 24             516094d8d9d25a72
2.4      run 29             33cb75c96edee6c8
======== ================== ==========================================
