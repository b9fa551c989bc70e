First synthesis and the lane count
==================================

The whole design was synthesized at the slow corner (1.08 V, 125 C,
7.142 ns), with every register of the RTL kept under its own name, before
scan insertion, by ``make synth``. The counts below come from the synthesis
report ``units.txt``, buffers included.

======================= ============== ==============
Unit                    LANES = 3      LANES = 2
======================= ============== ==============
``u_lane[0]``           11,813         11,747
``u_lane[1]``           11,692         11,770
``u_lane[2]``           11,671
``u_lattice``           31,841         31,713
``u_input``             2,523          2,530
``u_combine``           2,417          1,713
``u_ring``              1,092          1,085
``u_bist``              1,264          1,105
``u_ctrl``, top, resets 321            251
Total cells             74,634         61,914
Registers               7,890          6,558
Cell area (um2)         1,267,238      1,043,007
======================= ============== ==============

The plan's 33,000 cells assumed about 5,500 cells a lane and 15,500 for the
lattice. The IHP library has no full-adder cell, so a 16 x 16 multiplier
takes about 900 cells, and the lanes (six multipliers each) and the lattice
(sixteen multipliers and squarers) come out at about twice the plan. The
lane count was then set to the value nearest 33,000 cells, two lanes, since
four would give about 86,000. The specification's Size section records the
result.

The synthesis estimate at this point (ideal clocks, wires by fan-out) gave
a worst slack of -0.77 ns with two lanes, before any repair. The placed
design is in its own record.
