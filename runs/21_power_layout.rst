Release 2.3, runs 23 to 26
==========================

Release 2.3 is a new synthesis of the 2.2 RTL with clock gates
(``power/rtl.patch``), laid out on 2.0's floorplan and outline with 2.1's
spare stage and spare plan, by the released flow and the derivative's
floorplan, ECO and antenna stages in the copy under ``build/power/src``
(``make power-gds``). All runs used four threads.

Synthesis
---------

============================== ============== ==============
Figure                         2.2 (resynth.) 2.3
============================== ============== ==============
Cells (synthesis' count)       74,589         67,293
Registers                      7,747          7,747
Cell area (um2)                1,261,554      1,199,398
Clock gates                    16             94
Slack by synthesis' estimate   +0.15 ns       +0.15 ns
============================== ============== ==============

The gated registers lose the multiplexers that held them, about 7,300
cells. Sign-off counts 67,917 cells in the synthesized netlist (it counts
differently from synthesis). The assertions of ``power/test.patch`` add
nothing: the netlist is byte for byte the same with and without them.

Run 23: pins placed by the pin placer
-------------------------------------

The first layout took 2.0's floorplan script as it stands, whose pin
placer assigns the pins by the netlist's connections. With the new netlist
it moved 329 of the 334 signal pins. Everything else in sign-off passed,
and its power check read 87.08 mW, but the frozen check failed::

    FAIL  frozen       2 of 4 items passed
        fail pins: 329 changes: bist_addr[0] (was Metal2 845.18 1367.64 ..., is Metal4 872.06 1367.64 ...) and 324 more
        fail pin_order: 293 changes: ...

The floorplan check failed too, on the utilization (49.46% against the
52% that the outline was derived at). The outline is 2.0's by the
release's terms, so the check now holds 2.3 to the 49.5% that its netlist
fills (``power/settings.tcl``). The floorplan now places every signal pin
where 2.2's final layout has it, from ``power/pins.txt``, which
``power/pins.py`` writes from 2.2's final DEF and ``make power-pins-check``
compares. The run was stopped before its DRC and LVS.

Run 24: pins of 2.2 (release 2.3)
---------------------------------

The same flow with 2.2's pins. The tree builder reached 7,780 ``clk``
sinks through 94 gates, with 1.34 to 1.58 ns of latency. Global route
after the repairs:

::

    [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.

The eight edges lie in the lattice region between x = 482 and 605 um, over
the lattice's multipliers and power accumulator, one track each over the
capacity that the flow's adjustment leaves, none over the real capacity.
The detailed route ended with no violation, and the router's and the
kit's antenna checks found none. Sign-off before the ECO found one hold
miss of 5.8 ps into lane 2's SRAM data pin at the fast corner, which the
ECO stage repaired on sign-off's parasitics.

The first measure of the idea came before the breakdown script existed:
a gate-level workload run on run 23's routed netlist before its ECO, read
by the timer with the flow's parasitics in the same way, gave 87.0 mW,
already under the bound, so no layout change was tried for power. The
power breakdown of run 24 is in record 20. Sign-off's figures:

=============================== ================ ================
Figure                          2.2 (run 22)     2.3 (run 24)
=============================== ================ ================
Power, workload, typical        111.06 mW        88.10 mW
Setup, slow corner, func        +0.585 ns        +0.353 ns
Hold, fast corner               +0.089 ns        +0.089 ns
Static drop, VDD and VSS        0.12%, 0.11%     0.09%, 0.07%
clk insertion, skew (slow)      1.452, 0.255 ns  1.675, 0.357 ns
Wire length                     4,850,232 um     4,608,299 um
Clock gate enables, worst setup --               +1.759 ns
Register file, worst slack      +1.581 ns        +1.768 ns
Lattice region fill             72.5%            70.0%
=============================== ================ ================

The worst setup path runs from the lattice sequencer's ``hand_carrier``
through the register file's read multiplexer into multiplier 0's operand
register, the path that the mission names as its main risk, with no gate
on it. Its capture clock arrives 0.16 ns before its launch clock, which
costs part of the 0.23 ns lost against 2.2. The release keeps more than the
+0.2 ns that the plan asks.

Runs 25 and 26: global-route trials
-----------------------------------

Two trials took run 24 to global route with a lower placement density, to
see whether the eight edges over the adjusted capacity came from cells
packed at the density target of 0.62 while the whole core is filled to
49.5%:

====== ================= ==============================================
Run    Place density     Global route, after the repairs
====== ================= ==============================================
24     0.62              8 edges over the adjusted capacity by 8 tracks
25     0.58              3 edges by 3 tracks
26     0.55              4 edges by 5 tracks
====== ================= ==============================================

Neither cleared them, and both moved the edges within the same area over
the multipliers, so the density is not the cause. Run 24 stays the
release, with its eight edges listed as not met by the project's own
definition of overflow, as 2.1's two were. No edge is over the real
capacity, and the detailed route is clean.

Sign-off
--------

``signoff run signoff/kirriemuir_ec_3lane_power.toml --record`` on run 24::

    PASS  frozen       4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       12 of 12 items passed
    SIGNOFF PASS kirriemuir_ec_3lane_power: 31 passed; not applicable: rebuilt, levels, record

The goals are the specification's sample interval and latency, the die
area and the release's power of at most 94.4 mW. The project's own checks
on run 24 passed: the spare check, scan shift over every chain, xcheck,
the clock report at every corner, the region report, the floorplan and
scan check, the pin list, equivalence of the final netlist with the RTL,
the path report, the gate-enable report, the hand-off views with their
check and the register map, the lane's LANE_HOLD timing, the lockstep
comparison and the breakdown.

What failed or went unchecked: run 23's pins, above. Two sign-off runs of
run 24 before the final configuration failed planted faults. In the
first, the hand-off views had not been built, the fault of the LANE_HOLD
timing bench did not list the files that its build needs, and the scan
fault's bench build failed while the mutants of the new lines ran beside
it (it passed alone and in the next run). In the second, the assertions
of ``power/test.patch`` stopped the LANE_HOLD bench before its own
failure line, so the fault now expects the assertion's line.
