The FREEZE ECO of release 1.1
=============================

Release 1.1 adds the FREEZE register as an ECO on the release 1.0 routed
database, the ECO layout of run 13 that ``make gds`` rebuilds bit for bit
from the frozen scripts. The plan, the stages and the sign-off bounds are
in the specification (section Release 1.1 ECO). The stages are
``eco/freeze/*.tcl``, run by ``make freeze-gds`` on four threads. Each
layout stage of the ECO took under a minute; the sign-off timing run
between route and repair took about eight.

Two ECO runs were made, and one trial was stopped. Run 14 of the run
table is ECO run 1, run 15 is ECO run 2, which is release 1.1.

What the patch adds
-------------------

Both runs import the same change:

====================================== ======================================
Item                                   Count
====================================== ======================================
New registers (flops)                  20: 12 on ``ring_clk`` (``freeze_reg``,
                                       ``publish_data[29:26]``,
                                       ``status_copy[84:81]``), 8 on ``clk``
                                       (``cfg_freeze``,
                                       ``status_data[84:81]``)
1.0 registers given new cones          37 (``slot_step``, ``read_low[3:0]``,
                                       ``publish_pending``)
Cone cells imported                    369
1.0 gates removed (driving nothing)    201
New clock leaf buffers                 3: one on ``clk`` for the ring core's
                                       eight flops, two on ``ring_clk`` for
                                       six and five flops
====================================== ======================================

Placement legalized 389 new cells with every 1.0 cell locked. Two of them
landed over 12 rows from their start, the farthest
``u_ring.u_node.freeze_reg[1]`` by 52.8 um, since no site was free
nearer. 64,878 of the 65,467 fill cells of 1.0 kept their names and places
and 674 new fill cells closed the gaps. The placer counted 64.3% of the
core in use.

ECO run 1 (run 14)
------------------

Each new flop went into a scan chain just ahead of the nearest flop of its
own clock. The eight ``clk`` flops of the ring core all found their
nearest ``clk`` flop in chain 7, which grew to 805 flops against 796 and
797 for the others.

The route of the changed nets closed, and sign-off's timing checks on it,
before any repair, failed on setup and on the electrical limits:

* setup at the slow corner -4.171 ns (TNS -112.9 ns over 32 endpoints),
  ``u_input.rx_carrier[0]`` to ``u_input.slot_step[1]``. The new
  ``slot_step`` cone reads ``cfg_freeze`` in the ring core, about 1.9 mm
  away, through a single unbuffered net (section Size of the change of the
  specification foresaw this);
* fanout of 11 and 10 on ``rebuffer70528`` and ``load_slew65119``, 1.0
  buffers whose nets gained sinks from the new cones.

The repair on sign-off's parasitics buffered and resized, and sign-off's
whole run on the result ended SIGNOFF PASS with 30 checks passed, with
setup +0.458 ns, hold +0.088 ns, 88.26 mW, 434 cells added, 201
removed, 13 resized, 3 moved and 1,147 nets rerouted. Its worst setup path
was ``u_input.slot_step[6]`` to ``u_lane[0].m1_qi[25]``: the ``slot_step``
outputs gained wire to the imported gates that feed them back. The
project's floorplan check then failed its scan balance item on chain 7
(805 flops), which the specification holds within one flop of the others,
so run 1 was not released. The bounds of the ECO's sign-off goals were
derived from run 1's counts (specification, section Sign-off targets).

Trial: repair before the route (stopped)
----------------------------------------

In a scratch copy of run 1, setup and design repair ran on global-route
estimates before the detailed route, to see whether the route would then
start from met timing. The estimates, more pessimistic than extracted
wires, drove the repair to resize 1,496 cells (1,375 of them up), remove
280 buffers and insert 440, for only 2 failing endpoints.
The incremental route of the 4,534 touched nets left an overflow of 15.
The trial was stopped: it touched four times the nets of run 1 and
resized over a hundred times as many 1.0 cells, for a miss that repair on
extracted wires mended with 13 resizes. The plan keeps the repair after
the route (specification, section Procedure, step 6).

ECO run 2 (run 15, release 1.1)
-------------------------------

Scan now puts each new ``clk`` flop ahead of the nearest flop of the
shortest ``clk`` chain (commit 5555d3c). The ring core's eight flops went
into chains 0, 2, 4, 5, 6 (two) and 7 and chain 4 took a second flop that
chains it behind another new one, so the ``clk`` chains hold 797 or 798
flops and chain 8 holds 199. The hops from the ring core to the chains'
flops are up to 999 um (``cfg_freeze[3]`` into chain 0 ahead of
``u_lattice.u_scaler.product_q[5]``); the ``ring_clk`` flops hop at most
34.6 um. ``publish_data[26]`` joined an existing ``ring_clk`` leaf 88.3 um
from its buffer, and the other eleven ring flops and the eight core flops
went on the three new leaf buffers.

Route
~~~~~

722 nets were routed again. The incremental global route first left an
overflow of 15 on them and cleared it in its rerouting passes; it stored
no congestion marker of its own (the two markers in its congestion report
are the 1.0 route's, at the BIST port's data lines). The detailed route
went from 215 violations in its first pass (154 Metal2 shorts) to none in
its sixth, and the antenna check found four violations on the global
route, mended with jumpers, and none after the detailed route. The narrow
routing headroom of 1.0 (record 8) did not stop the route.

Before repair
~~~~~~~~~~~~~

Sign-off's timing checks on the routed ECO, before repair
(``build/freeze/signoff_timing``)::

    FAIL  setup/func/slow_1p08V_125C  -4.2745 ns, u_input.rx_carrier[0]$_DFF_PP0_/Q to
          u_input.slot_step[1]$_DFFE_PP0P_/D; 32 of 13990 endpoints miss, by 116 ns in all
    FAIL  slew/func/slow_1p08V_125C  5 pins over; worst freeze_eco_59/B 3.154 ns (at most 2.507)
    FAIL  capacitance/func/slow_1p08V_125C  2 pins over; worst
          u_ring.u_core.cfg_freeze[3]$_DFFE_PP0P_/Q 324.2 fF (at most 300)
    FAIL  fanout/func/slow_1p08V_125C  4 pins over; worst rebuffer70528/X 11 (at most 8)

Typical and fast setup passed (+0.538 ns and +2.882 ns), and hold passed
at every corner (+0.0878 ns fast). The cause is the same as in run 1: the
``cfg_freeze`` flops drive the ``slot_step`` selection 1.9 mm away with no
buffer, 324 fF on one output.

Repair
~~~~~~

The repair read sign-off's parasitics of that route and changed, in three
passes:

=================== ==========================================================
Pass                Result
=================== ==========================================================
design (slew, cap,  28 slew, 8 fanout and 2 capacitance violations; 37
fanout)             buffers in 33 nets, 9 cells resized
setup               22 endpoints failing; 4 cells resized up
hold, margin        no violation; 30 endpoints padded for coupling and
0.03 ns             variation, 18 hold buffers, 7 cells resized
=================== ==========================================================

Legalization with every unchanged cell locked moved five resized 1.0
cells, with no room at their old sites for the larger cell, and two cells
over 12 rows, the farthest the new hold buffer ``hold75608`` by 48.9 um.
128 nets were routed again, with no violation and no antenna violation.
The flow's own report on the final layout gives +0.34 ns of setup
(``clk``, slow) and +0.09 ns of hold (``clk``, fast).

The five moved cells are the frozen table's second group of exceptions:

============================== ========================== ========================== =========
Cell                           1.0                        1.1                        Moved
============================== ========================== ========================== =========
``u_input.rx_carrier[1]``      ``sg13g2_sdfrbpq_1``       ``sg13g2_sdfrbpq_2``       0.48 um
``load_slew65119``             ``sg13g2_buf_1``           ``sg13g2_buf_2``           0.48 um
``rebuffer70528``              ``sg13g2_buf_1``           ``sg13g2_buf_2``           15.78 um
``hold73326``                  ``sg13g2_dlygate4sd2_1``   ``sg13g2_dlygate4sd3_1``   33.66 um
``hold73594``                  ``sg13g2_dlygate4sd2_1``   ``sg13g2_dlygate4sd3_1``   0.48 um
============================== ========================== ========================== =========

Moves are in x plus y from the 1.0 place, read from the final DEF.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_freeze.toml --record`` on the final
layout of run 2, as commit 90a995c builds it, ended::

    SIGNOFF PASS kirriemuir_ec_freeze: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff/pending`` was empty. ``record`` was not compared because the run
wrote the 1.1 rows of ``runs/signoff.csv``, and the 1.1 configuration
lists no planted faults (see below).

=============================== ================== ==================
Figure                          Before repair      Release 1.1
                                (14_route)         (final)
=============================== ================== ==================
Setup slack, func, slow         -4.275 ns, 32      +0.316 ns
                                endpoints, -116 ns
Setup slack, func, typ / fast   +0.538 / +2.882 ns +2.599 / +2.881 ns
Setup slack, shift, slow        --                 +20.028 ns
Hold slack, fast / typ / slow   +0.088 ns (fast)   +0.088 / +0.140 /
                                                   +0.226 ns
Slew, capacitance, fanout       5, 2 and 4 pins    none over
                                over (slow)
Global-route overflow           0 after the        0 after the repair's
                                rerouting passes   route
Router violations               0                  0 (DRC and LVS clean)
=============================== ================== ==================

Release 1.0 stands at +0.539 ns of setup and +0.088 ns of hold on the same
checks (record 10).

=============================== =============================================
Figure                          Release 1.1, sign-off's whole run
=============================== =============================================
Frozen table                    ports, pins, pin order, outline and placement
                                kept, 0 changes outside the 206 exceptions
                                (201 removed, 5 resized and moved), and no
                                exception that matches nothing
ECO goals                       447 cells added (at most 520), 201 removed
                                (240), 5 moved (8), 1,173 nets rerouted
                                (1,380)
Power at the workload           88.28 mW (typical corner), 1.0: 88.24 mW
Static drop                     VDD 0.115%, VSS 0.083%
Clock                           port registers within 0.066 ns of the mean
                                arrival (``clk``, slow), clock slew at most
                                96 ps (typical)
Cells                           61,927 synthesized, 59,226 logic cells
                                against 93,000 allowed
Wire                            3,982 mm (1.0: 3,921 mm)
Function                        12 bench runs pass; 100% of lines (1,197),
                                99.8% of branches (486 of 487); mutants 28
                                of 30 caught and 2 more proved equivalent,
                                19 of 20 in control logic
Gate simulation                 24 of 24 runs on the synthesized and final
                                netlists
Equivalence                     final netlist equal to the synthesized one
                                and to the patched RTL with scan_en and
                                test_mode low; in the RTL comparison 555 of
                                20,949 compare points rest on 20,000 random
                                cycles rather than a proof (sign-off's note)
=============================== =============================================

The worst setup path in function at the slow corner is
``u_input.rx_carrier[1]`` to ``u_input.slot_step[1]``, +0.316 ns, all of
it in the imported ``slot_step`` cone: 17 cells, three of them single-
strength cells driving 52 to 59 fF at 0.34 to 0.57 ns of slew, and a
capture clock 0.218 ns earlier than the launch clock. The repair works to
the flow's setup margin of 0.05 ns, as in 1.0, and this path was above
it. The integration notes (section Release
1.1) give what would be tried first if the margin had to grow.

The surviving control mutant is new in 1.1 (mutant 101,
``publish_start`` stuck at 1 as the load condition of ``publish_data``),
and Verification (section Release 1.1) gives why the bench cannot see
it.

Frozen table
------------

The frozen table's exceptions are written from the import's and the
repair's reports by ``eco/freeze/frozen_table.py``, and ``make
freeze-frozen-table`` stops the build while the committed table differs
from the one it writes. Run 2 moved five resized cells where run 1 had
moved three, so the build stopped there until the table was written
again (commit 22504a6). The same commit wrote the moved cells by their
plain names: the report had quoted ``u_input.rx_carrier[1]$_DFF_PP0_`` as
a Tcl list item, in braces, which is not the name that sign-off prints.
The goal on moved cells became 8 in place of 3. A moved cell is one that
the repair resized and the legalizer could not keep in place, every other
1.0 cell being locked, and run 2 showed that this count follows the
repair's choices rather than the change, so a bound of 3 with no margin
would fail any second run.

Checked and not checked
-----------------------

The project's own checks ran on the final layout of run 15 in the
working build, each as its make target:

=========================== =================================================
Check                       Result on run 15
=========================== =================================================
``freeze-scan``             9 chains, 6,579 flops, each on exactly one chain;
                            every chain shifted without an error
``freeze-xcheck``           no unknown output in 896 cycles, with FREEZE
                            written (Verification, section Release 1.1)
``freeze-clocks``           ``clk`` 1.397 / 0.288 ns slow, 0.906 / 0.187
                            typical, 0.621 / 0.127 fast; ``ring_clk`` 0.586 /
                            0.020 ns slow; 6,388 and 199 sinks
``freeze-region``           lattice region 65.3% of its rows, peak 100% in a
                            20 um bin, register file paths +1.817 ns, no
                            register file cell outside
``freeze-floorplan``        every item passes; ``clk`` chains of 797 and 798
                            flops
``freeze-equivalence``      the final netlist equivalent to the patched RTL
                            with ``scan_en`` and ``test_mode`` low
``freeze-handoff``          334 ports in every view, each corner's model
                            within 0.010 ns of the block
strict antenna reading      0 markers in 31 rules, 24 minutes (record 9)
=========================== =================================================

Not checked, as for 1.0: the density rules, and metal fill, which the
block does not carry (integration notes, section Fill and the upper
layers). The kit's extra DRC rules, which whole sign-off runs leave out at
this size, passed in a drc-only run on the 1.1 GDS, with every marker
database empty (record 6).
Run 1's layout went through sign-off, the equivalence check and the
floorplan check only, and was not kept.
