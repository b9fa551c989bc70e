Integration notes
=================

Kirriemuir-EC is handed to the chip as one hard macro, ``kirriemuir_ec``,
with the views below. This page gives what the top level needs to place,
clock, supply and time it. The ports and registers are in the interface
description.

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
     - ``kirriemuir_ec.sdc``
     - functional mode, flat
   * - Ring register map
     - the interface description
     - section Registers

Each timing view is written in a session with only its own corner loaded,
because with several corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top. The views are written
from the block's constraints in functional mode with propagated clocks,
less the ``set_driving_cell`` line. The model writer would otherwise count
that buffer into every arc, and the top brings its own drivers.

The kit's extraction rules have a single process corner, so the three SPEF
files carry the same wires and differ only in name. They are extracted
from the same layout as the timing views and name their nets as the
netlist does. The constraints file gives the input and output delays
against a register clock pin inside the block (``-reference_pin``), so it
reads only with the block's netlist, for example when the block is timed
flat with its netlist and SPEF.

The check in ``make handoff`` compares the abstract and every timing view
with the ports of the RTL top, pin for pin and by direction, and the
abstract's size with the die. It then places the block in a wrapper with
propagated clocks and requires the clock-to-output of the stream outputs
(``out_*``) to fall from the slow to the typical to the fast view, for the
latest and the earliest output alike. The figures below are from that
check, at no output load.

===================== ============================================
Figure                Value
===================== ============================================
Size                  1874.40 x 1251.18 um
Signal pins           334 (253 on Metal2, 81 on Metal3)
Supply pins           ``VDD``, ``VSS`` on TopMetal1
===================== ============================================

======== ================ ================== ===================
Corner   ``clk`` latency  Clock-to-output,   Clock-to-output,
         (ns)             latest (ns)        earliest (ns)
======== ================ ================== ===================
slow     1.30             2.24               1.64
typical  0.85             1.42               1.05
fast     0.58             0.94               0.71
======== ================ ================== ===================

The latency is the model's longest clock tree path from ``clk`` at an
ideal input edge. The latest output is ``out_tuser[0]`` and the earliest
``out_tvalid`` at every corner.

Placement and pins
------------------

The received and reference streams enter on the west edge, the cancelled
stream leaves on the east edge, the ring and BIST ports are on the north
edge (west half), and clock, resets and scan are on the south edge. Place
the block with its west edge towards the channelizer and its east edge
towards the forward path.

Supply
------

The block's supply pins, ``VDD`` and ``VSS``, are TopMetal1 straps. The top
level joins them from TopMetal2 by vias at every crossing. The block uses
Metal1 to Metal5 for signals, so the top may route over it only on TopMetal2.
The block's share of the static drop is its own 3% per rail. The chip's
grid adds its own drop on top, so the top-level budget must allow for both.

Clocks and budgets
------------------

``clk`` (140 MHz) reaches the block's registers and SRAM clock pins with an
insertion delay of at most 2.7 ns, matching the channelizer and forward-path
blocks that close the same streams. ``ring_clk`` (25 MHz) is asynchronous to
it and is used only by the ring node. The port budgets the block was closed
to are the specification's limits.

================== =========== ============
Ports              Direction   Budget (ns)
================== =========== ============
``rx_*``           input       2.9
``ref_*``          input       3.6
``out_*``          output      3.2
``ring_in_*``      input       16
``ring_out_*``     output      16
================== =========== ============

Test
----

Scan has nine chains, 0 to 7 on ``clk`` and 8 on ``ring_clk``. Shift runs at
25 MHz on both clocks with ``test_mode`` and ``scan_en`` high. ``test_mode``
bypasses both reset synchronizers so that the resets are controlled from
their pins in test. The four SRAMs are tested through the BIST ports
described in the interface description.
