Integration notes
=================

Kirriemuir-EC is handed to the chip as one hard macro, ``kirriemuir_ec``,
with the views below. This page gives what the top level needs to place,
clock, supply and time it. The ports and registers are in the interface
description.

Every figure measured on a layout names its run in a column Run. A number
is a row of the table in Layout runs, and run 13 is the signed-off
layout. "13, own checks" marks a figure from the project's own checks
on that layout (scan shift, clock report and floorplan check), and
"13, hand-off" one from the check of the hand-off views built from it.
These figures are read again after every new layout run.

Views
-----

``make handoff`` builds the views in ``build/handoff/`` from the final
layout and checks them. Each view is rebuilt when the layout, the
constraints or the scripts that write it change.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``kirriemuir_ec.gds``
     - SRAMs included
   * - Abstract
     - ``kirriemuir_ec.lef``
     - pins, and Metal1 to TopMetal1 blocked over the whole block
   * - Timing, slow
     - ``kirriemuir_ec_slow.lib``
     - 1.08 V, 125 C
   * - Timing, typical
     - ``kirriemuir_ec_typical.lib``
     - 1.20 V, 25 C
   * - Timing, fast
     - ``kirriemuir_ec_fast.lib``
     - 1.32 V, -40 C (the SRAMs' view is at -55 C)
   * - Netlist
     - ``kirriemuir_ec.v``
     - with scan, without fill cells
   * - Parasitics
     - ``kirriemuir_ec_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - the kit's nominal RC in all three
   * - Constraints
     - ``kirriemuir_ec_func.sdc``, ``kirriemuir_ec_shift.sdc``
     - functional and shift mode, flat
   * - Ring register map
     - the interface description
     - section Registers

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written
from the block's constraints in functional mode with propagated clocks,
less the ``set_driving_cell`` line. The model writer would otherwise count
that buffer into every arc, and the top brings its own drivers. The
models' setup and hold include the block's 5% derates, and their
clock-to-output does not, so the top must apply its own derates to the
block's arcs. Clock uncertainty is left out of the models.

The kit's extraction rules have a single process corner, so the three SPEF
files carry the same wires and differ only in name. They are extracted
from the same layout as the timing views and name their nets as the
netlist does. The constraints of each mode are written in a session of
their own on the slow corner's SPEF, from the block's constraints as
signed off, drivers included. They give the input and output delays
against a register clock pin inside the block (``-reference_pin``), so they
read only with the block's netlist, for example when the block is timed
flat with its netlist and SPEF.

Check
~~~~~

The check in ``make handoff`` (``make handoff-check`` on views already
built) first reads every view against the ports of the RTL top. The
abstract, the netlist, each timing view and each SPEF's port section must
have exactly the RTL's 334 port bits, with the RTL's directions where the
view gives them, and the abstract must be the size of the die. The
constraints of each mode must name every port and no other, with input
delays, drivers and clocks only on inputs and output delays and loads only
on outputs.

Each timing view is then read alone, in a session of its own, and placed in
a wrapper as the top would place it: the clock's edge at ``clk``, the
stream inputs arriving on that edge, and the 10 fF loads and the derates of
the constraints that the models were written from. Its setup and hold at
every stream input (``rx_*``, ``ref_*``) and its latest and earliest
clock-to-output at every stream output (``out_*``) must lie within 10 ps of
the block's own figures at that corner. Those come from the session that
wrote the model, on the same SPEF, with the stream inputs arriving on the
clock's edge at ``clk`` and without clock uncertainty. The model is made
from the block's own paths, so the two differ only by the interpolation of
the model's load tables, under 2 ps on this layout. Another
corner's hold and clock-to-output differ by 80 ps or more at every port,
so a view of the wrong corner fails, as does a view that lost an arc.

======== ========== ========== =================== ============ ============
Corner   Setup,     Hold,      Clock-to-output     Largest      Run
         most (ns)  most (ns)  (ns)                difference
                                                   (ps)
======== ========== ========== =================== ============ ============
slow     -0.030     0.706      1.601 to 2.397      1.8          13, hand-off
typical  -0.045     0.465      1.020 to 1.523      0.9          13, hand-off
fast     -0.043     0.327      0.687 to 1.015      0.5          13, hand-off
======== ========== ========== =================== ============ ============

The setup and hold are the largest over the stream inputs, from ``clk``
at an ideal edge. The clock-to-output runs from the earliest to the latest
stream output at 10 fF, with the derates applied. The earliest output is
``out_tdata[12]`` at every corner. The latest is ``out_tdata[23]`` at the
slow corner and ``out_tuser[0]`` at the other two, and the two lie within
6 ps of each other at every corner.

Outline and pins
----------------

Coordinates are in microns from the die's south-west corner. The core sits
inside the die with margins of 60.48 um on the west, 100.80 um on the east
and 52.92 um north and south, which are routing channels round the outer
ends of the SRAMs.

=================== ======================================== ===========
Figure              Value                                    Run
=================== ======================================== ===========
Die                 1874.40 x 1251.18 um                     13
Core                (60.48, 52.92) to (1773.60, 1198.26)     13
Signal pins         334                                      13
=================== ======================================== ===========

The floorplan gives each group of ports a span on one edge, and pin
placement spreads the pins within it. The exact positions are in the
abstract.

====== ================================================ ===== ================ ===================== =====
Edge   Ports                                            Pins  Layers           Span (um)             Run
====== ================================================ ===== ================ ===================== =====
west   ``rx_*``, ``ref_*``                              54    Metal3           y = 157.28 to 965.48  13
east   ``out_*``                                        27    Metal3           y = 625.59 to 1093.90 13
north  ``ring_*`` (``ring_node_id`` too), ``bist_*``    231   Metal2, Metal4   x = 844.96 to 989.12  13
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_*``    22    Metal2, Metal4   x = 884.96 to 949.12  13
====== ================================================ ===== ================ ===================== =====

The west span is the gap between the two lattice SRAMs less their 40 um
halos, next to the input stage. The east span lies in lane 0's band, from
the top of lane 1's band up to the halo below lane 0's SRAM, where the
combine stage sits. The north span is the 144 um of the north edge between
lattice B and lane 0's SRAM, so the BIST bus runs straight down the
channel between the two. With two 0.48 um tracks between pins one layer
holds about 150 pins in that span, so the 231 pins take Metal2 and
Metal4. The south span lies between the halos of lattice A and lane 1's
SRAM, both on the south edge, which puts the clock's root near the middle
of the core.

Place the block with its west edge towards the channelizer and its east
edge towards the forward path.

Supply
------

The block's supply pins, ``VDD`` and ``VSS``, are its TopMetal1 straps.
They run north to south over the core's full height and are placed by the
grid script: 2.2 um wide, 75.6 um apart on each net, the first VSS strap
centred 13.6 um east of the core's west edge, and each VDD strap half a
pitch (37.8 um) east of a VSS strap.

===== ====== ============================== ====== ================ =====
Net   Straps Centre lines (x, um)           Width  Span (y, um)     Run
===== ====== ============================== ====== ================ =====
VSS   23     74.08 to 1737.28, every 75.6   2.2    52.3 to 1198.5   13
VDD   22     111.88 to 1699.48, every 75.6  2.2    52.7 to 1198.9   13
===== ====== ============================== ====== ================ =====

The chip's grid lands on these straps from TopMetal2, whose straps run
east to west across the block and are joined by TopVia2 to every VDD and
VSS strap they cross. Every strap of the block must be crossed by the
chip's grid of its own net, because the drop below assumes that every
strap is fed. The block's Metal5 straps and the Metal5 grid over the SRAMs
lie below TopMetal1 and are not pins.

The static drop was measured at the workload's power, 88.2 mW at the
typical corner (1.20 V), with each rail fed along the whole length of its
TopMetal1 straps. The current is the same on both rails. The 3% per rail
is shared between the block and the chip, so the chip's grid may take the
rest, and that includes the drop along the block's straps between two of
the chip's crossings, which the block's figure leaves out.

===== ================ ========================= ==================== ======
Rail  Block's drop     Current                   Left to the chip     Run
===== ================ ========================= ==================== ======
VDD   0.12% (1.4 mV)   73.5 mA, 3.3 mA a strap   2.88% (34.6 mV)      13
VSS   0.08% (1.0 mV)   73.5 mA, 3.2 mA a strap   2.92% (35.0 mV)      13
===== ================ ========================= ==================== ======

The current is the power divided by the supply. The power and both drops
are from the whole sign-off run of run 13, whose static analysis feeds
each rail at all its TopMetal1 pin shapes.

Clocks
------

``clk`` (140 MHz) enters on the south edge and feeds one tree, from a root
buffer at the core's centre to every register and both clock pins of each
SRAM. ``ring_clk`` (25 MHz) is asynchronous to it and has a small tree of
its own for the ring node. The top level must balance its clock tree
against the insertion delays below. The limit is 2.7 ns of insertion and
0.6 ns of skew for ``clk``, the same as for the channelizer and
forward-path blocks that close the same streams.

============ ======== ================ =========== ================
Clock        Corner   Insertion (ns)   Skew (ns)   Run
============ ======== ================ =========== ================
``clk``      slow     1.395            0.290       13, own checks
``clk``      typical  0.904            0.188       13, own checks
``clk``      fast     0.614            0.122       13, own checks
``ring_clk`` slow     0.568            0.007       13, own checks
``ring_clk`` typical  0.366            0.005       13, own checks
``ring_clk`` fast     0.248            0.005       13, own checks
============ ======== ================ =========== ================

The figures are the latest arrival, derates included, over every register
and SRAM clock pin of the clock, on the extracted wires of the final
layout. ``clk`` reaches 6,380 pins, eight of them on the SRAMs, and
``ring_clk`` 187. Sign-off counts the clock in its own way and gives
1.34 ns of latency at the slow corner and 0.15 ns of skew for run 13.

Port budgets
------------

A budget is the share of the clock period left to the outside. An input
must reach its pin within its budget after the clock edge reaches the
block's registers (at their mean arrival). An output is valid at its pin
at least its budget before the next edge, and that budget is the time the
top has to bring it to its register. The earliest arrival is 0 ns for
every port, which the top must keep for hold. In shift mode every clock
runs at 40 ns, and the BIST and scan budgets grow with it.

============================================= ============ ====== ========== ==========
Ports                                         Clock        Dir    Func (ns)  Shift (ns)
============================================= ============ ====== ========== ==========
``rx_*``                                      ``clk``      in     2.9        2.9
``ref_*``                                     ``clk``      in     3.6        3.6
``out_*``                                     ``clk``      out    3.2        3.2
``bist_*``                                    ``clk``      both   2.857      16
``scan_in``, ``scan_out`` 0 to 7, ``scan_en`` ``clk``      both   2.857      16
``ring_in_*``                                 ``ring_clk`` in     16         16
``ring_out_*``                                ``ring_clk`` out    16         16
``scan_in[8]``, ``scan_out[8]``               ``ring_clk`` both   16         16
============================================= ============ ====== ========== ==========

The stream and ring budgets are the specification's limits, and the BIST
and scan budgets are 40% of their clock's period. The block was timed with
a ``sg13g2_buf_4`` driving every input and 10 fF on every output, and run 13
meets every budget in both modes at all three corners. The table gives
sign-off's worst slacks, over every path for setup and hold and over the
paths to output ports for the output columns.

====== ======== ========== ========== =========== =========== =====
Mode   Corner   Setup      Hold       Output      Output      Run
                (ns)       (ns)       setup (ns)  hold (ns)
====== ======== ========== ========== =========== =========== =====
func   slow     0.539      0.226      2.089       0.444       13
func   typical  2.599      0.140      2.901       0.260       13
func   fast     2.880      0.088      3.305       0.156       13
shift  slow     20.070     0.226      21.804      0.444       13
shift  typical  21.583     0.140      22.616      0.260       13
shift  fast     22.429     0.088      23.076      0.156       13
====== ======== ========== ========== =========== =========== =====

The worst setup in function at the typical and fast corners is a
``ref_tdata`` input, and the worst output setup is ``scan_out[7]``, except
at the fast corner in function, where it is ``out_tuser[0]``. The port
registers of ``clk`` see their clock within 0.063 ns of the mean arrival
that the budgets count from.

The resets and the node address strap are not timed against a clock. The
path from ``rst_n`` is bounded to one ``clk`` period (7.142 ns), and the
paths from ``ring_rst_n`` and ``ring_node_id`` to one ``ring_clk`` period
(40 ns), with hold cut on all three.

Resets and node address
-----------------------

``rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in the block,
at the second rising edge of its own clock after the pin rises, so the top
needs no synchronizer of its own. Either reset may be asserted alone or
with the other, and the interface description gives the outcome of each
case and the time until the core is ready. ``test_mode`` bypasses the
synchronizers so that scan controls the resets, and it must be low in
function. Release 2.6 has a third synchronizer on ``clk``, asserted only
when both resets are (section Release 2.6 with the reset mends).

``ring_node_id`` sets the node's address on the ring. Every node on one
ring needs its own value from 0 to 63, because a frame is taken by the
first node whose address matches, and a node that shares its address with
an earlier one is never reached. The strap is compared with every header
and timed only as a 40 ns path, so tie it to a constant at the top, or
change it only while ``ring_rst_n`` is low.

BIST
----

The chip's BIST controller drives the ``bist_*`` ports on ``clk``. The
SRAMs reach the BIST ports exactly 192 cycles after the first rising edge
of ``clk`` at which ``bist_en`` is seen high, and accesses before then are
ignored, so the controller counts 192 cycles before its first access. The
block stops taking samples as soon as it sees ``bist_en`` and lets the
frames in flight finish within those cycles. FLAGS bit 6 shows the switch.

When ``bist_en`` is seen low the SRAMs return to functional mode two
cycles later, and the block starts to clear them one cycle after that,
because the SRAMs allow no access at the edge after their BIST enable
falls. ``bist_en`` may fall before the switch, and the clear then starts
once the frames in flight have finished. The block is ready again within
80 cycles of ``bist_en`` being seen low, or within 140 cycles of its first
being seen high if that is later.
The interface description, section BIST, gives the access and read-back
timing.

Scan
----

Scan has nine chains, each from ``scan_in[i]`` to ``scan_out[i]``. Shift
runs at 25 MHz on both clocks with ``test_mode`` and ``scan_en`` high.
``test_mode`` changes only while the clocks are stopped.

======== ============ =================================== ================
Chain    Clock        Flops                               Run
======== ============ =================================== ================
0 to 7   ``clk``      796 or 797 each, 6,372 in all       13, own checks
8        ``ring_clk`` 187                                 13, own checks
all                   6,559                               13, own checks
======== ============ =================================== ================

Scan stitching cuts the flops of each clock into chains of equal length, so
a full load takes 797 shift cycles, 31.9 us at 25 MHz. The lengths are
those that the scan shift check traced and shifted without an error on the
final netlist, and the floorplan check finds the same chains in the placed
layout.

Fill and the upper layers
-------------------------

The layout has filler cells in its rows but no metal fill on any layer, and
the density rules have not been run on it. The chip's fill step fills the
block's area with the rest of the die, and the chip's density check covers
it. The block uses Metal1 to Metal5 for signals and TopMetal1 for its
supply, and its abstract blocks Metal1 to TopMetal1 over the whole block.
TopMetal2 belongs to the chip, which may route across the block on it.

Release 1.1
-----------

Release 1.1 adds the FREEZE register (interface description, section
Freezing a carrier) by an ECO on the 1.0 layout. Run numbers in this
section are rows of the table in Layout runs: run 15 is the 1.1 layout,
ECO run 2 of record 12.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No pin changes. Sign-off's frozen table kept the ports, the pin shapes,
the pin order and the outline of 1.0 with no change and no exception
(run 15). The block keeps its supply, its clocks and their budgets, its
resets and its BIST and scan ports. The top level takes the views of 1.1,
which ``make handoff`` builds into ``build/handoff_freeze`` beside those of
1.0, because the arcs at some ports change a little: the port register of
``rx_tuser[1]`` (``u_input.rx_carrier[1]``) became a larger cell in the
ECO's repair. Their check passed: 334 ports in every view and each
corner's model within 0.010 ns of the block (15, hand-off).

Software sees two new registers, FREEZE at 0x0A and ACTIVE_FREEZE at 0x0B,
and 0x0C still reads zero.

Figures of 1.1
~~~~~~~~~~~~~~

============ ======== ================ =========== ================
Clock        Corner   Insertion (ns)   Skew (ns)   Run
============ ======== ================ =========== ================
``clk``      slow     1.397            0.288       15, own checks
``clk``      typical  0.906            0.187       15, own checks
``clk``      fast     0.621            0.127       15, own checks
``ring_clk`` slow     0.586            0.020       15, own checks
``ring_clk`` typical  0.376            0.012       15, own checks
``ring_clk`` fast     0.253            0.008       15, own checks
============ ======== ================ =========== ================

``clk`` reaches 6,388 pins, eight of them on the SRAMs, and ``ring_clk``
199. The port registers of ``clk`` see their clock within 0.066 ns of the
mean arrival (sign-off, run 15).

====== ======== ========== ========== =========== =========== =====
Mode   Corner   Setup      Hold       Output      Output      Run
                (ns)       (ns)       setup (ns)  hold (ns)
====== ======== ========== ========== =========== =========== =====
func   slow     0.316      0.226      2.052       0.442       15
func   typical  2.599      0.140      2.879       0.259       15
func   fast     2.881      0.088      3.306       0.156       15
shift  slow     20.028     0.226      21.767      0.442       15
shift  typical  21.570     0.140      22.594      0.259       15
shift  fast     22.428     0.088      23.062      0.156       15
====== ======== ========== ========== =========== =========== =====

Scan keeps its nine chains. Chains 0 to 7 hold 797 or 798 flops each
(6,380 in all) and chain 8 holds 199, 6,579 in all, so a full load takes
798 shift cycles, 31.9 us at 25 MHz. The scan shift check traced and
shifted every chain of the 1.1 netlist without an error (15, own checks).
Power at the workload is 88.3 mW at the typical corner, and the static
drop stays at VDD 0.115% and VSS 0.083% (15).

Worst setup paths
~~~~~~~~~~~~~~~~~

The slow corner's worst setup path in function, from sign-off's reports:

======= ====================================== ========================================== ======== =====
Release Start                                  End                                        Slack    Run
======= ====================================== ========================================== ======== =====
1.0     ``u_lattice.u_cmul_0.a_reg[21]``       ``u_lattice.u_cmul_0.real_part[28]``       +0.539   13
1.1     ``u_input.rx_carrier[1]``              ``u_input.slot_step[1]``                   +0.316   15
======= ====================================== ========================================== ======== =====

In 1.0 the path is a complex multiplier's product in one cycle, 31 cells
from an operand register to the real part, and its capture clock arrives
0.165 ns before its launch clock. The operand's single-strength inverters
and fanout buffers carry 0.18 to 0.27 ns of slew. What would be tried
first, if the margin had to grow, is a repair round on sign-off's
parasitics with a setup margin above the flow's 0.05 ns, which sizes
those buffers and the adder's weakest cells, and then a delay on the
capture registers' leaf net to give back the 0.165 ns, if the paths that
start there can spare it (not measured).

In 1.1 the path lies wholly in the ECO's new ``slot_step`` logic: the
carrier number selects that carrier's FREEZE bit, which forces the step
that the slot registers take to zero. It has 17 cells, three of them
single-strength cells that drive 52 to 59 fF at 0.34 to 0.57 ns of slew,
and buffers on long wires between the cone's cells; the capture clock
arrives 0.218 ns before the launch clock. Before the repair this path
missed by 4.3 ns. The ECO's repair works to the 1.0 flow's setup margin of
0.05 ns and stops once every path has it in its own timing, whose worst
``clk`` path ended at +0.34 ns. What would be tried first is the same repair round
with a larger setup margin, limited to the ECO's own cells, which sizes
those three drivers (``freeze_eco_9``, ``freeze_eco_57``,
``freeze_eco_89``) with every 1.0 cell locked as before. If that were not
enough, the RTL could register the carrier's FREEZE bit beside
``rx_carrier``, selected by the port's ``rx_tuser``, so that the zero
force starts at a flop of its own; that is a change to the ECO's logic
and a new ECO run.

Three-lane derivative
---------------------

Release 2.0 is the block with three lanes and five SRAMs, laid out anew
from its own synthesis (specification, section Three-lane derivative).
Run numbers in this section are rows of the table in Layout runs: run 17
is the derivative's signed-off layout.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports, their widths, edges, layers and budgets are those of release
1.0, and so are the clocks, resets, supply nets and modes. The block is
larger, 2,049.60 x 1,368.36 um against 1,874.40 x 1,251.18 um, and every
pin span moves with the larger core, so the chip's floorplan must be
redrawn round it. It draws 108.9 mW at the workload against 88.3 mW. The
chip's memory test must add BIST select 2, lane 2's SRAM, which reads
zero in releases 1.0 and 1.1.

The three releases share the cell name ``kirriemuir_ec``, since each is
the same block, and a chip holds one of them. ``make handoff`` builds the
views of each in a folder of its own: ``build/handoff/`` for 1.0,
``build/handoff_freeze/`` for 1.1 and ``build/3lane/handoff/`` for the
derivative. The LEF's ``SIZE`` tells the derivative apart from the others
(2049.6 by 1368.36), and the netlist's ``u_lane[2]`` too. Between 1.0 and
1.1 only the netlist tells, by the FREEZE registers of the ring node
(``u_ring.u_node.freeze_reg``). A chip that needs two of them at once
must rename one cell in all its views.

Figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======================================== ===========
Figure              Value                                    Run
=================== ======================================== ===========
Die                 2049.60 x 1368.36 um (2,804,591 um2)     17
Core                (60.48, 52.92) to (1948.80, 1315.44)     17
Signal pins         334                                      17
=================== ======================================== ===========

====== ================================================ ===== ================ ===================== =====
Edge   Ports                                            Pins  Layers           Span (um)             Run
====== ================================================ ===== ================ ===================== =====
west   ``rx_*``, ``ref_*``                              54    Metal3           y = 628.74 to 1032.78 17
east   ``out_*``                                        27    Metal3           y = 613.62 to 646.38  17
north  ``ring_*`` (``ring_node_id`` too), ``bist_*``    231   Metal2, Metal4   x = 845.28 to 1164.00 17
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_*``    22    Metal2, Metal4   x = 885.60 to 1107.36 17
====== ================================================ ===== ================ ===================== =====

The east span lies in lane 1's band above its SRAM, beside the combine
stage. The north span is the 319 um between lattice B and lane 0's SRAM,
and the south one lies between lattice A and lane 2's SRAM.

The supply is built as in 1.0, with 25 TopMetal1 straps on each net over
the wider core, and sign-off fed each net over its 25 pin shapes. At the
workload's 108.9 mW (90.7 mA at 1.20 V) the block's static drop is 0.10%
(1.24 mV) on VDD and 0.11% (1.34 mV) on VSS, which leaves about 2.9% of
each rail to the chip (17).

============ ======== ================ =========== ================
Clock        Corner   Insertion (ns)   Skew (ns)   Run
============ ======== ================ =========== ================
``clk``      slow     1.444            0.347       17, own checks
``clk``      typical  0.934            0.218       17, own checks
``clk``      fast     0.633            0.137       17, own checks
``ring_clk`` slow     0.498            0.008       17, own checks
``ring_clk`` typical  0.319            0.006       17, own checks
``ring_clk`` fast     0.218            0.004       17, own checks
============ ======== ================ =========== ================

``clk`` reaches 7,546 pins, ten of them on the SRAMs, and ``ring_clk``
199. The port registers of ``clk`` see their clock within 0.056 ns of the
mean arrival (sign-off, run 17).

====== ======== ========== ========== =========== =========== =====
Mode   Corner   Setup      Hold       Output      Output      Run
                (ns)       (ns)       setup (ns)  hold (ns)
====== ======== ========== ========== =========== =========== =====
func   slow     0.604      0.194      2.297       0.483       17
func   typical  2.628      0.130      2.898       0.275       17
func   fast     2.904      0.084      3.213       0.160       17
shift  slow     19.745     0.194      22.012      0.483       17
shift  typical  21.351     0.130      22.720      0.275       17
shift  fast     22.243     0.084      23.119      0.160       17
====== ======== ========== ========== =========== =========== =====

Scan keeps nine chains. Chains 0 to 7 hold 942 flops each and chain 8
holds 199, 7,735 in all, so a full load takes 942 shift cycles, 37.7 us at
25 MHz. The scan shift check traced and shifted every chain of the final
netlist (17, own checks).

The worst setup path at the slow corner in function runs from
``u_lattice.write_addr[4]`` to ``u_lattice.u_cmul_0.b_reg[2]`` with
+0.604 ns, in the lattice as in release 1.0. The longest path that the
third lane adds, lane 1's oldest word into lane 2's update multiplier round
lane 1's SRAM, has +0.547 ns in the project's path report with sign-off's
derate applied (17, ``make 3lane-paths``). What would be tried first if
that margin had to grow is a hand-in register in lane 2, with lane 2's
slot one cycle behind the others (specification, section Lane schedule
and hand-off).

Release 2.1 with spare cells
----------------------------

Release 2.1 is a drop-in for release 2.0: the same RTL and function, the
same outline, pins, pin order, layers, clocks, budgets, resets and modes,
laid out again with 2,282 spare cells for later changes in metal only
(specification, section Release 2.1 spare cells). Run numbers in this
section are rows of the table in Layout runs: run 19 is release 2.1.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. Sign-off's frozen check holds the ports, the pin
shapes, the pin order and the outline of the final layout against release
2.0's, so the LEF's pins and size are 2.0's, and a chip floorplanned round
2.0 takes 2.1 without a change. Inside, the standard-cell area grows by
the spares, and the clocks and supply see more load:

=================================== ============== ============== =====
Figure                              Release 2.0    Release 2.1    Run
=================================== ============== ============== =====
``clk`` sinks (SRAM clock pins)     7,546 (10)     7,774 (10)     19
``ring_clk`` sinks                  199            221            19
``clk`` insertion, slow/typ/fast    1.444, 0.934,  1.452, 0.940,  19
(ns)                                0.633          0.639
``clk`` skew, slow/typ/fast (ns)    0.347, 0.218,  0.255, 0.166,  19
                                    0.137          0.104
Power at the workload               108.9 mW       111.0 mW       19
Static drop, VDD and VSS            0.10%, 0.11%   0.12%, 0.11%   19
Scan chains                         8 x 942 + 199  8 x 970 or 971 19
                                                   + 221
Setup, func, slow                   +0.604 ns      +0.587 ns      19
Hold, fast                          +0.084 ns      +0.089 ns      19
=================================== ============== ============== =====

A full scan load takes 971 shift cycles, 38.8 us at 25 MHz. The hand-off
views are built by ``make spares-handoff`` into ``build/spares/handoff/``
and checked as those of the other releases. The timing views differ from
2.0's only by what the new tree and routing give at the ports. The cell
name is ``kirriemuir_ec`` as in every release, and the netlist's
``spare_*`` instances tell 2.1 apart.

Making a change in metal only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on 2.1 starts from its routed database (``final.odb`` of the
build in ``build/spares/flow``) and goes into a release of its own, as a
scripted stage like the FREEZE ECO of release 1.1:

1. Pick the spares from the spare check's report
   (``build/spares/flow/reports/spares.txt``) and the plan
   (``spare_plan.txt`` beside it). Clusters are named ``spare_cNNN_``, the
   register group ``spare_g0_``, and a cell by its kind and number, such as
   ``spare_c067_mux1``. A datapath or control change takes one to three
   clusters next to its logic, a ring field the register group.
2. Clear dont_touch on the cells taken and on the tie nets that they
   leave, move each taken input from its tie net to its new net, and
   connect the outputs. A taken flop keeps its clock and its scan wiring.
   Its RESET_B moves from the tie to the unit's reset net, and its D to
   the new logic.
3. Route in an incremental session: ``global_route -start_incremental``,
   the edits, ``odb::dbWire_destroy`` on every net whose pins changed,
   ``global_route -end_incremental`` and ``detailed_route``. Run no
   placement and insert no cell, not even a buffer or a diode: a long new
   wire takes a spare buffer of a cluster on its way, and an antenna is
   mended by a jump to a higher layer near the gate.
4. Sign it off with a configuration whose ``[frozen]`` table keeps
   ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``
   against 2.1's final layout. ``base_layers`` fails on any cell added,
   removed or moved, so that the change is proved to need masks in metal
   and vias alone.
5. List any new crossing between ``ring_clk`` and ``clk`` in that
   configuration's crossing table, beside the publish's.

The spares leave the clock tree alone: there is no spare clock gate, and
every new enable is a multiplexer in front of a flop's D. A new flop that
must be gated or reset differently from the spares needs new base layers.

Release 2.2 with LANE_HOLD
--------------------------

Release 2.2 is a drop-in for release 2.1 and release 2.0: the same outline,
pins, pin order, layers, clocks, budgets, resets, modes and scan chains,
with one more ring register, LANE_HOLD at 0x0C (interface description,
section Release 2.2). It was made on 2.1's routed database by wiring 97 of
its spare cells, with every cell in its place (specification, section
Release 2.2 LANE_HOLD). Run numbers in this section are rows of the table
in Layout runs: run 22 is release 2.2.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins, and nothing in the base layers. Sign-off's frozen
check holds the cells and their places (base layers), the ports, the pin
shapes, the pin order and the outline against release 2.1's final layout,
so a chip that holds 2.1 takes 2.2 with new masks in metal and vias only,
and a chip that holds 2.0 takes it as it takes 2.1. Software sees the new
register, and a controller written for 2.1 that writes 0x0C expecting no
effect would hold lanes on 2.2. The hand-off adds the ring register map,
``kirriemuir_ec_registers.csv``, which ``make hold-handoff`` checks
against the ring node's RTL.

=================================== ============== ============== =====
Figure                              Release 2.1    Release 2.2    Run
=================================== ============== ============== =====
``clk`` sinks (SRAM clock pins)     7,774 (10)     7,774 (10)     22
``clk`` insertion, slow/typ/fast    1.452, 0.940,  1.452, 0.940,  22
(ns)                                0.639          0.639
``clk`` skew, slow/typ/fast (ns)    0.255, 0.166,  0.255, 0.166,  22
                                    0.104          0.104
Scan chains                         8 x 970 or 971 unchanged      22
                                    + 221
Cells                               2.1's          no cell added, 22
                                                   removed, moved
                                                   or resized
Nets rerouted                       --             277            22
=================================== ============== ============== =====

The hand-off views are built by ``make hold-handoff`` into
``build/hold/handoff/`` and checked as those of the other releases. The
cell name is ``kirriemuir_ec`` as in every release. The netlist of 2.2
differs from 2.1's in its connections only, and the spare instances that
the change took keep their names.

The change in metal as it was made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure of section Release 2.1 with spare cells was followed, with
these steps as scripts in ``hold/``:

1. ``hold/map.py`` wrote the connection map from 2.1's final netlist and
   DEF, rather than picking spares from the spare check's report by hand.
   It takes each lane's logic from the clusters nearest to the lane's
   counter and SRAM pins, repeats long wires on cluster buffers and
   multiplexers, and stops on a spare that is not idle, a tapped net over
   the fanout limit, a wire over its input's antenna budget or a flop on
   a gated clock.
2. ``hold/connect.tcl`` applied the map to 2.1's database, lifting
   dont_touch for each edit and setting it again, and wrote the list of
   changed nets.
3. ``hold/route.tcl`` removed those nets' wires in an incremental session,
   routed them globally and then in detail. No placement ran and no cell
   was inserted. The router moved 26 neighbouring nets as well.
4. The released final stage wrote the database, DEF, netlist and GDS, and
   ``hold/eco_check.py`` checked that only wiring changed.
5. The configuration ``signoff/kirriemuir_ec_3lane_hold.toml`` holds the
   base layers by its ``[frozen]`` table, bounds the rerouted nets at 400
   and lists the new crossing beside the publish's.

What differed from the plan in the 2.1 notes: the antenna rule, not the
distance between clusters, sets where a long wire is repeated, so a wire
between clusters ends on a multiplexer's select input rather than a
buffer's; antennas were kept within the rule by the map's budgets rather
than mended after the route, and none was found; and the proof of the
hand-built logic ran on the connected netlist before routing. The first
connection map had failed sign-off's fanout and setup checks on a trial
route, by taking resets and the clear from single points of their trees
(Layout runs, record 18).

Release 2.3 with clock gates
----------------------------

Release 2.3 is a drop-in for release 2.2: the same ports, pin shapes, pin
order, outline, layers, clocks, budgets, resets, modes, scan chains and
ring register map, with release 2.2's function. Its RTL adds clock gates
(specification, section Release 2.3 power), so it is a new synthesis and
a new layout, and its netlist, timing views and parasitics are new. Run
numbers in this section are rows of the table in Layout runs: run 24 is
release 2.3.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing at the pins. Sign-off's frozen check holds the ports, the pin
shapes, the pin order and the outline against 2.2's final layout, so a
chip that holds 2.2 takes 2.3 in the same place. The base layers are new,
so the masks are all new. The hand-off views are those of a new block and
must replace 2.2's wholly: the timing views give new arcs at every port,
and the register map (``kirriemuir_ec_registers.csv``) is 2.2's, checked
against 2.3's ring node by ``make power-handoff``.

The power at the sustained workload falls from 111.1 mW to 88.1 mW at the
typical corner (sign-off's power check), and the static drop with it.
The clock tree now runs through 94 clock gates, which the chip's clock
planning need not know of, since the block's clock ports stay those of
2.2 with their insertion delays within the specification's limits.

=================================== ============== ============== =====
Figure                              Release 2.2    Release 2.3    Run
=================================== ============== ============== =====
``clk`` sinks (SRAM clock pins)     7,774 (10)     7,780 (10)     24
``clk`` insertion, slow/typ/fast    1.452, 0.940,  1.675, 1.075,  24
(ns)                                0.639          0.729
``clk`` skew, slow/typ/fast (ns)    0.255, 0.166,  0.357, 0.215,  24
                                    0.104          0.146
Clock gates                         16             94             24
Scan chains                         8 x 970 or 971 8 x 971 or 972 24
                                    + 221          + 225
Power, workload, typical corner     111.1 mW       88.1 mW        24
Cells after synthesis (sign-off)    74,584         67,917         24
=================================== ============== ============== =====

The insertion delay grows by 0.22 ns at the slow corner, because the
gated registers sit one gate deeper in the tree, and the skew by 0.10 ns,
as the tree builder balances gated branches against free ones. Both stay
within the specification's 2.7 ns and 0.6 ns. The hand-off views are
built by ``make power-handoff`` into ``build/power/handoff/`` and checked
as those of the other releases. The cell name is ``kirriemuir_ec`` as in
every release.

Release 2.4 at 160 MHz
----------------------

Release 2.4 is release 2.3 for a chip whose core clock runs at 160 MHz
(6.25 ns). It has the same ports, pin shapes, pin order, outline, layers,
resets, modes, scan chains and ring register map as 2.3, and 2.3's RTL
and function, so it is a drop-in for 2.3. It is a new synthesis and a new
layout (specification, section Release 2.4 160 MHz), so its netlist,
timing views and parasitics are new, and 2.3's views must not be used
with it. Run numbers in this section are rows of the table in Layout
runs: run 29 is release 2.4.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip changes three things:

* The clock. ``clk`` runs at 160 MHz. ``ring_clk`` stays at 25 MHz and
  scan shift at 40 ns on every clock.
* The sample rate. The block still takes one carrier sample every 28
  cycles and each carrier at most every 112 cycles, which at 160 MHz is
  four carriers at up to 1.43 Msps each. The latency stays 27 cycles,
  which is 169 ns from a beat at ``rx_*`` to its output.
* The budgets. The stream and ring port budgets stay the same in ns
  (``rx_*`` 2.9 ns, ``ref_*`` 3.6 ns and ``out_*`` 3.2 ns of input or
  output delay, the ring 16 ns on ``ring_clk``), so the chip's paths to
  and from the block have 0.89 ns less of the cycle. The BIST and core
  scan ports keep 40% of the period, 2.5 ns in func mode (2.857 ns at
  140 MHz), and the BIST controller must meet that.

Port budgets count from the mean clock arrival at the block's registers,
as in every release. At 160 MHz that matters more than before: counted
from the block's ``clk`` pin, ``out_*`` would miss by about 0.4 ns at the
slow corner, because the block's insertion delay (1.61 ns) is on the
launch side. The chip's clock tree must therefore reach the registers
that exchange data with the block's stream ports with the block's
insertion delay, as the views give it at each corner.

=================================== ============== ============== =====
Figure                              Release 2.3    Release 2.4    Run
=================================== ============== ============== =====
Core clock                          7.142 ns       6.25 ns        29
``clk`` sinks (SRAM clock pins)     7,780 (10)     7,780 (10)     29
``clk`` insertion, slow/typ/fast    1.675, 1.075,  1.610, 1.039,  29
(ns)                                0.729          0.704
``clk`` skew, slow/typ/fast (ns)    0.357, 0.215,  0.294, 0.193,  29
                                    0.146          0.129
Scan chains                         8 x 971 or 972 8 x 971 or 972 29
                                    + 225          + 225
Setup, slow corner, func            +0.353 ns      +0.125 ns      29
Hold, fast corner                   +0.089 ns      +0.086 ns      29
Power, workload, typical corner     88.1 mW        101.8 mW       29
Cells after synthesis (sign-off)    67,917         68,729         29
=================================== ============== ============== =====

The power rises by 15.6%, of which the clock accounts for 14.3% and the
faster netlist the rest. The chip's budget for the block stays 2.2's
111.1 mW at the same corner and workload. The hand-off views are built by
``make speed-handoff`` into ``build/speed/handoff/``: Liberty at the slow,
typical and fast corners, parasitics, the abstract, the netlist, the
constraints of both modes at 6.25 ns and the ring register map. The cell
name is ``kirriemuir_ec`` as in every release, so a chip holds either 2.3
or 2.4, never both.

Release 2.5 in a compact outline
--------------------------------

Release 2.5 is release 2.4 in a die 15% smaller, for the chip that uses
the 160 MHz grade and needs the block's area back. It has 2.4's ports,
function, RTL, netlist, clocks, modes, resets, scan chains, ring register
map and port budgets in ns, and the pins stay on the same sides, on the
same layers and in the same order along each side. The outline and the
pin positions change, so the chip moves the block and its pin routes. It
is a new layout (specification, section Release 2.5 compact outline), so
its abstract, timing views and parasitics are new, and 2.4's views must
not be used with it. Run numbers in this section are rows of the table in
Layout runs: run 34 is release 2.5.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline. The die is 1893.12 x 1258.74 um (2,382,946 um2) against
  2.4's 2049.60 x 1368.36 um (2,804,591 um2), 15.0% smaller. The supply
  pins stay on TopMetal1 and TopMetal2 is left to the chip, as before.
* The pin positions. Each side's pins lie in a shorter window between the
  same SRAM ends as in 2.4, in 2.4's order. The table below gives each
  port's side, layers and span, and ``compact/pins.txt`` gives every pin's
  box. The north pins, which were 319 um wide, now take 213 um.
* The insertion delay, to which the chip clocks the neighbours of the
  stream ports, as in 2.4: 1.550, 0.993 and 0.689 ns at the slow,
  typical and fast corners, against 2.4's 1.610, 1.039 and 0.704 ns.

Every other figure of the integration of 2.4 holds: the 160 MHz clock,
the sample rate, the stream and ring budgets in ns, and the BIST and core
scan budgets of 2.5 ns.

============== ==== ===== ============== =================
Port           Pins Side  Layers         Position (um)
============== ==== ===== ============== =================
rx_tdata       24   west  Metal3         575.40 to 728.70
rx_tuser       2    west  Metal3         910.56 to 911.40
ref_tdata      24   west  Metal3         921.90 to 959.70
ref_tuser      2    west  Metal3         923.58 to 929.04
rx_tvalid      1    west  Metal3         950.04
ref_tvalid     1    west  Metal3         963.90
out_tdata      24   east  Metal3         564.90 to 596.40
out_tvalid     1    east  Metal3         569.10
out_tuser      2    east  Metal3         582.96 to 584.64
bist_addr      6    north Metal2         815.04 to 849.60
bist_bm        64   north Metal2, Metal4 815.04 to 900.48
bist_din       64   north Metal2, Metal4 816.96 to 911.52
bist_en        1    north Metal2         820.80
bist_men       1    north Metal4         820.80
bist_ren       1    north Metal2         821.76
bist_sel       3    north Metal2, Metal4 821.76 to 822.72
bist_wen       1    north Metal4         824.64
ring_clk       1    north Metal2         825.60
ring_in_data   8    north Metal2, Metal4 825.60 to 833.28
ring_in_valid  1    north Metal4         834.24
ring_node_id   6    north Metal2, Metal4 835.20 to 840.00
ring_out_data  8    north Metal2, Metal4 842.88 to 849.60
ring_out_valid 1    north Metal4         850.56
ring_rst_n     1    north Metal2         852.48
bist_dout      64   north Metal2, Metal4 961.92 to 1027.68
scan_en        1    south Metal2         841.92
test_mode      1    south Metal4         841.92
rst_n          1    south Metal2         842.88
scan_in        9    south Metal2, Metal4 843.84 to 989.76
clk            1    south Metal2         904.80
scan_out       9    south Metal2, Metal4 904.80 to 908.64
============== ==== ===== ============== =================

The table is written by ``compact/pin_table.py`` from ``compact/pins.txt``.
Positions are the pin centres along the side, from the die's south-west
corner, and a port whose bits share a position on two layers has pins on
both.

=================================== ============== ============== =====
Figure                              Release 2.4    Release 2.5    Run
=================================== ============== ============== =====
Die (um)                            2049.60 x      1893.12 x      34
                                    1368.36        1258.74
Die area (um2)                      2,804,591      2,382,946      34
``clk`` sinks (SRAM clock pins)     7,780 (10)     7,784 (10)     34
``clk`` insertion, slow/typ/fast    1.610, 1.039,  1.550, 0.993,  34
(ns)                                0.704          0.689
``clk`` skew, slow/typ/fast (ns)    0.294, 0.193,  0.323, 0.206,  34
                                    0.129          0.153
Setup, slow corner, func            +0.125 ns      +0.204 ns      34
Hold, fast corner                   +0.086 ns      +0.075 ns      34
``out_*``, ``ref_*`` at the slow    +1.270 ns,     +1.194 ns,     34
corner                              +0.967 ns      +1.165 ns
Power, workload, typical corner     101.8 mW       101.8 mW       34
Static drop, VDD and VSS            0.09%, 0.09%   0.15%, 0.10%   34
=================================== ============== ============== =====

The hand-off views are built by ``make compact-handoff`` into
``build/compact/handoff/``: Liberty at the slow, typical and fast
corners, parasitics, the abstract with the new outline and pins, the
netlist, the constraints of both modes at 6.25 ns and the ring register
map. The cell name is ``kirriemuir_ec`` as in every release, so a chip
holds one of 2.4 and 2.5, never both.

Release 2.6 with the reset mends
--------------------------------

Release 2.6 is a drop-in for release 2.5: the same ports, outline, pins,
pin order, layers, clocks, modes, budgets and ring register map, with two
faults of core reset mended (specification, section Release 2.6 reset
mends). It is a new synthesis and a new layout, so its abstract, timing
views and parasitics are new, and 2.5's views must not be used with it.
Run numbers in this section are rows of the table in Layout runs: run 38
is release 2.6.

What changes for the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After core reset the core is ready three cycles later than 2.5, well
  within the 200 cycles of the interface description, section Timing of
  readiness.
* A core reset during a BIST session may be applied at any time. The
  SRAMs stay on the BIST ports until the second cycle after the reset,
  accesses presented during the reset are ignored, and the clear follows.
  The BIST controller need not hold the reset off a session.
* ``ring_rst_n`` now also reaches ``clk`` registers, through a
  synchronizer that both resets together assert. 2.6's constraints
  (``constraints/kirriemuir_ec_160_reset.sdc``) bound that path to one
  ``clk`` period, and the hand-off constraints carry the bound.
* Scan has 8,011 flops in its nine chains against 2.5's 8,003: the four
  new registers (the new synchronizer and the two that mark the end of
  core reset) on ``clk``, and four more spare flops on ``ring_clk``, whose
  chain holds 233. The ``clk`` chains hold 972 or 973 flops.

Every other figure of the integration of 2.5 holds.

