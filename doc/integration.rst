Integration notes
=================

Kirriemuir-EC is handed to the chip as one hard macro, ``kirriemuir_ec``,
with the views below. This page gives what the top level needs to place,
clock, supply and time it. The ports and registers are in the interface
description.

Views
-----

``make handoff`` builds the views in ``build/handoff/``.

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
     - pins and obstructions
   * - Timing, slow
     - ``kirriemuir_ec_slow.lib``
     - 1.08 V, 125 C
   * - Timing, fast
     - ``kirriemuir_ec_fast.lib``
     - 1.32 V, -40 C
   * - Netlist
     - ``kirriemuir_ec.v``
     - with scan
   * - Parasitics
     - ``kirriemuir_ec.spef``
     - slow corner RC
   * - Constraints
     - ``kirriemuir_ec.sdc``
     - functional mode
   * - Ring register map
     - the interface description
     - section Registers

Each timing view is written in a session with only its own corner loaded,
because with both corners loaded the fast view takes the slow
clock-to-output and hides hold misses at the top.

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
