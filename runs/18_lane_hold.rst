LANE_HOLD in metal, runs 21 and 22
==================================

Release 2.2 makes LANE_HOLD from release 2.1's spares by changing wiring
alone. Both runs start from 2.1's final database (run 19) and go through
the same stages: the connection map applied (``hold/connect.tcl``), the
changed nets' wires removed, an incremental global route and a detailed
route (``hold/route.tcl``), then the released final stage. All runs used
four threads, and a stage takes seconds: the route of run 22 took 29 s
from the connection to the GDS.

Run 21: the first connection map, before the review
---------------------------------------------------

The first map took 76 spares, with the long copies of the core's value
repeated by cluster buffers up to 330 um apart, and the terms of each lane
made in two clusters beside the SRAM's pins. It was routed once as a
trial, before the plan had been reviewed, and sign-off's timing and logic
checks ran on it (not a whole run):

* equivalence with the resynthesized 2.2 RTL passed, 57 s, with the taken
  flops matched by their logic;
* frozen (base layers, ports, pins, pin order, outline) passed;
* electrical failed on fanout: eight pins over the library's eight, the
  worst ``load_slew73191/X`` with 11, because the map had put three new
  resets and three load enables on single buffers of their trees;
* slack failed at the slow corner, -0.471 ns from
  ``u_ctrl.clear_active`` to ``u_lane[1].u_sram.u_macro/A_DIN[49]``: lane
  0's term had tapped the clear at its flop, a ``sg13g2_sdfrbpq_1``, and
  the 800 um stub slowed every path of the clear into the SRAM data pins.

The map then learned to keep every tapped net within the fanout limit and
to take the clear and the slot start from copies near the logic, never
from their flops. The plan was written from that map and reviewed, and
the review found five faults (Design review, section Release 2.2
LANE_HOLD). The map was reworked for all of them before run 22: antenna
budgets for every wire, the terms made by each lane's counter, idle and
clock checks on taken spares and a corrected track score.

Run 22: the reviewed map (release 2.2)
--------------------------------------

The map takes 97 spares (85 new nets, 291 connections, 251 nets with
changed pins). Before any routing:

* sign-off's equivalence, structure and crossing checks passed on the
  connection stage's netlist;
* the estimate on the placed cells gave the SRAM enable pins 2.5 to 3.6 ns
  of setup at the slow corner (2.1: 3.3 to 4.1 ns), and the worst tapped
  net a slew of 0.67 ns (``publish_start``, 0.33 ns in 2.1);
* the incremental global route of the 251 nets reported no overflow::

      [INFO GRT-0096] Final congestion report:
      Total          1476181          3399            0.23%             0 /  0 /  0
      [INFO GRT-9011] Tightest area (547.2, 1238.4) (576.0, 1267.2) um: 60% of what detailed routing can fill; 0.0% of the die is above 100%.
      [WARNING GRT-1279] This global route stored no congestion markers. The 2 markers in category "Global route" are from an earlier global route

The detailed route started from 36 violations and ended with none in
three passes. The router's antenna check found no violation. The ECO
check (``make hold-check``) on the final DEF::

    cells added: 0
    cells removed: 0
    cells resized: 0
    cells moved: 0
    supply wiring: unchanged
    nets with changed pins: 251 (connection stage: 251)
    nets rerouted: 277 (192 existing, 85 new), bound 400
    rerouted nets whose pins did not change: 26
    DRC markers: 0
    antenna net violations: 0
    grid edges whose wires exceed the adjusted capacity: 1705 before, 1742 after, 85 raised by the change
    grid edges pushed over the real capacity by the change: 0
    PASS eco check: wiring only, clean

Sign-off's ``nets_rerouted`` on the same layouts is 276. The ECO check
counts a net as rerouted when its routing text in the DEF differs, and
sign-off when its wires do: one net, ``net70136``, has the same wire
segments as in 2.1, written in another order, and only the ECO check
counts it.

The 26 neighbours that the router moved include one clock leaf,
``clknet_leaf_621_clk_tree84142``. The count of grid edges over the
adjusted capacity is taken from the detailed wires of both layouts on the
7.2 um grid. It is not the global router's view, in which the change
used no reserved track, but it shows where the new wires sit: 85 edges
carry more wire than the flow's adjustment leaves, none more than the
real capacity.

======================= ============== ==============
Figure                  Run 19 (2.1)   Run 22 (2.2)
======================= ============== ==============
Setup, slow (flow)      +0.587 ns      +0.56 ns
Hold, fast (flow)       +0.089 ns      +0.09 ns
SRAM enables, setup     3.3 to 4.1 ns  2.5 to 3.6 ns
(estimate, slow)
Cells                   unchanged      0 added, 0 moved
Nets rerouted           --             277
Global-route overflow   2 reserved     no new
                        tracks         overflow
======================= ============== ==============

What failed or went unchecked: run 21 routed before the review, which the
plan asked to come first. The picture ``kirriemuir_ec_3lane_hold_layout.png``
marks the 97 taken spares and the routed wires of the 85 new nets of run
22. Release 2.1's two reserved tracks above cluster 67 stay, since the
change did not touch their nets.
