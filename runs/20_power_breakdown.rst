Power breakdown of releases 2.2 and 2.3
=======================================

``power/breakdown.py`` gives the power of a final layout by group and by
unit, on the activity of a gate-level run of the bench's ``workload`` run
on the final netlist (no cell delays, the whole run of 135,240 ns), at the
typical corner with the flow's extracted parasitics. ``make
power-breakdown-base`` makes 2.2's and ``make power-breakdown`` 2.3's, into
``build/power/breakdown_2_2`` and ``build/power/breakdown``. The tables
below are written by ``power/compare.py`` from the two reports'
``breakdown.json``, on run 22 (2.2) and run 24 (2.3).

The gate-level VCD (5.05 GB for 2.2, 4.2 GB for 2.3) is read once by the
script's own reader, ``power/activity.cpp``, which counts each pin's
transitions and time at 1, the edges at every flop's clock pin with the
changes of its output, and the SRAM enables at each SRAM edge. The counts
go to the timer as pin activities. The timer's own VCD reader gave the same
total on 2.2 but took 255 s and counts no edges. A whole breakdown takes
about two and a half minutes: 35 s of simulation and 90 s of report.

Agreement with sign-off
-----------------------

=========== ========= =========== ==========
Release     Breakdown Sign-off    Difference
=========== ========= =========== ==========
2.2, run 22 111.42 mW 111.06 mW   +0.36 mW (+0.3%)
2.3, run 24 88.08 mW  88.10 mW    -0.02 mW (-0.0%)
=========== ========= =========== ==========

On 2.2 the difference is in the switching power (+0.36 mW). The breakdown
reads the flow's extraction, 791.4 pF of wire, where sign-off extracts its
own at the typical corner, 779.2 pF. Both cover the whole run, and neither
sees glitches, since the run has no cell delays. The report fails on a
missing or an empty activity file, on a VCD with no change in the design,
on an instance that no unit claims and on a tool error; the first two were
run on purpose::

    breakdown: FAIL activity file .../missing.vcd does not exist
    breakdown: FAIL activity file .../empty.vcd is empty

The unit check failed once for real, on 2.3's first report: the timing
repair of 2.3 names the cells that it rebuilds ``remap*``, which the unit
table did not know. The table now counts them as the flow's cells.

By group
--------

=========================== ======== ======== ======
Group                       2.2 (mW) 2.3 (mW) Change
=========================== ======== ======== ======
clock buffers and inverters     7.75     4.92  -2.83
clock gates                     0.05     0.32  +0.26
clock wire                      9.62     5.85  -3.77
flops, clock pins              35.96    17.15 -18.81
flops, data and outputs         9.88    12.63  +2.75
combinational logic            31.24    30.30  -0.94
SRAM macros                    16.89    16.89  +0.00
leakage                         0.02     0.02  -0.00
total                         111.42    88.08 -23.34
=========================== ======== ======== ======

The flops' clock pins and the clock tree give 25.4 mW of the 23.3 mW cut,
and the gates cost 0.26 mW. The flops' other power rises by 2.75 mW: a
gated register has lost the multiplexer that held it, so its D pin now
follows the data in every cycle, which the flop's internal power counts.

By unit
-------

========================= ======== ======== ======
Unit                      2.2 (mW) 2.3 (mW) Change
========================= ======== ======== ======
lattice register file         0.81     0.81  +0.00
lattice multiplier 0          5.36     5.49  +0.13
lattice multiplier 1          4.27     4.35  +0.08
lattice power accumulator     3.63     3.60  -0.03
lattice reciprocal            2.48     2.54  +0.06
lattice scaler                4.16     4.16  +0.00
lattice SRAMs                 4.56     4.50  -0.05
lattice, rest                 8.83     6.89  -1.95
lane 0                       15.48    12.39  -3.09
lane 1                       15.45    12.56  -2.89
lane 2                       15.11    12.37  -2.74
input                         3.91     2.59  -1.33
combine                       1.48     1.46  -0.02
ring                          0.98     1.00  +0.03
BIST                          5.98     1.09  -4.89
control and resets            0.14     0.15  +0.00
spares                        1.43     1.43  +0.00
clock tree                   17.37    10.72  -6.65
========================= ======== ======== ======

Flow cells (repair buffers, hold buffers, the rebuilt logic and diodes)
take the unit of the cells that they drive. The clock tree row is the
tree's own buffers. BIST falls by 4.89 mW, as the plan's G2 row expected
(4.9 mW), the lanes by 2.7 to 3.1 mW each and the input stage by 1.33 mW.
The lattice's multipliers and reciprocal, which are not gated, rise by
0.06 to 0.13 mW each with their new repair cells.

Clock gating of the flops
-------------------------

A flop-cycle is clocked when an edge reaches the flop's clock pin, and
changed when its output differs after the edge.

========================= =========== ========= =========== =========
Unit                      2.2 clocked changed % 2.3 clocked changed %
========================= =========== ========= =========== =========
lattice register file       1,355,584      38.7   1,355,584      38.7
lattice multiplier 0        2,688,912      43.7   2,688,912      43.7
lattice multiplier 1        2,688,912      35.5   2,688,912      35.5
lattice power accumulator   3,389,544      36.7   3,389,544      36.7
lattice reciprocal          3,844,008      23.7   3,844,008      23.7
lattice scaler              5,074,848      25.4   5,074,848      25.4
lattice, rest              21,435,552       6.7  14,901,408       9.6
lane 0                     19,276,848      12.1   5,176,488      41.0
lane 1                     19,276,848      11.6   5,176,488      39.3
lane 2                     19,276,848      11.0   5,176,488      37.1
input                      12,156,912       7.4   3,407,128      26.3
combine                     3,465,288       2.5   3,465,288       2.5
ring                        3,014,121       0.3   3,091,215       0.3
BIST                       17,193,888       0.0   1,969,344       0.0
control and resets            442,290       0.0     442,290       0.0
spares                      4,391,790       0.0   4,385,028       0.0
total                     138,972,193      10.9  66,232,973      22.1
========================= =========== ========= =========== =========

Overall 10.9% of the clocked flop-cycles of 2.2 changed anything, and
22.1% of 2.3's. The clocked flop-cycles fell from 139.0 to 66.2 million.
BIST's flops still change in no cycle of the workload, and are now clocked
in one cycle in nine (the per-SRAM and port registers are gated, the
control and read-back registers are not).

SRAMs
-----

Per 28-cycle sample period, counted at each SRAM's clock edges from the
first to the last cycle with any SRAM enabled (666 periods):

============================== ======= ===== ====== ===========
SRAM                           enabled reads writes 2.3 enabled
============================== ======= ===== ====== ===========
u_lane[0].u_sram.u_macro         24.18 15.38   8.81       24.18
u_lane[1].u_sram.u_macro         24.18 15.38   8.81       24.18
u_lane[2].u_sram.u_macro         24.18 15.38   8.81       24.18
u_lattice.u_lat_sram_a.u_macro   17.39  8.65   8.75       17.39
u_lattice.u_lat_sram_b.u_macro   15.47  7.69   7.78       15.47
============================== ======= ===== ====== ===========

2.3 leaves the SRAMs as they are, and their figures are equal. No cycle
reads and writes at once, and the BIST port is idle in the workload. Of
each lane's 15.38 reads a period, the slot's oldest history word (one read
a slot, 640 in the run) is used in the lane only to be handed on to the
next lane. Lane 2's hand-off goes nowhere, so its 640 oldest-word reads
serve nothing:

================================== ====== ======== ========
SRAM reads                         reads  2.2 used 2.3 used
================================== ====== ======== ========
u_lane[0] in the lane              10,240    9,600    9,600
u_lane[0] in the lane or handed on 10,240   10,240   10,240
u_lane[1] in the lane              10,240    9,600    9,600
u_lane[1] in the lane or handed on 10,240   10,240   10,240
u_lane[2] in the lane              10,240    9,600    9,600
================================== ====== ======== ========

The timer prices an SRAM's clock pin by the state of its three enables as
if they were independent, which gives a share of cycles to a read with a
write, which never occurs. Priced cycle by cycle at each state's energy,
the five SRAM clock pins draw 22.69 mW where the timer, and sign-off's
macro figure with it, give 15.07 mW. The same figure stands for both
releases, so the cut of 2.3 is not changed by it, but the absolute power
of both is higher by about 7.6 mW on that reckoning.

Operands in untaken cycles
--------------------------

From an RTL run of the same bench, the share of operand bit toggles in
cycles whose result no register takes (``power/operands.txt``):

====================== ============ ===================== =====================
Operands               cycles taken 2.2 untaken toggles % 2.3 untaken toggles %
====================== ============ ===================== =====================
u_lane[0] m1                 10,240                  11.3                  11.3
u_lane[0] m2                 10,240                  22.7                  22.7
u_lane[1] m1                 10,240                  11.2                  11.2
u_lane[1] m2                 10,240                  22.9                  22.9
u_lane[2] m1                 10,240                  11.3                  11.3
u_lane[2] m2                 10,240                  22.9                  22.9
u_lattice multiplier 0       16,868                  11.8                  11.8
u_lattice multiplier 1       10,795                  34.5                  34.5
u_lattice reciprocal          6,072                  52.5                  52.5
====================== ============ ===================== =====================

No operand isolation was added (specification, section Release 2.3
power), so 2.3's figures equal 2.2's. The lanes' full-rate multipliers
waste about 11% of their operand toggles and the output multipliers 23%.
The lattice's second multiplier (34.5%) and the reciprocal (52.5%) would
gain most from isolation, which was not needed to meet the bound.
