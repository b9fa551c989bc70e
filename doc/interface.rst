Kirriemuir-EC interface
=======================

This page gives what can be seen at the ports of ``kirriemuir_ec`` and at
its ring registers, fully enough to verify the block from. The function is
in the specification (doc/specification.rst).

Ports
-----

================== ===== ====== ========= ===== =========================================
Port               Dir   Width  Clock     Edge  Use
================== ===== ====== ========= ===== =========================================
``clk``            in    1                south core clock, 7.142 ns
``rst_n``          in    1      async     south core reset, active low
``rx_tvalid``      in    1      clk       west  received sample valid
``rx_tdata``       in    24     clk       west  I in 23:12, Q in 11:0
``rx_tuser``       in    2      clk       west  carrier
``ref_tvalid``     in    1      clk       west  reference sample valid
``ref_tdata``      in    24     clk       west  I in 23:12, Q in 11:0
``ref_tuser``      in    2      clk       west  carrier
``out_tvalid``     out   1      clk       east  cancelled sample valid, one cycle
``out_tdata``      out   24     clk       east  I in 23:12, Q in 11:0
``out_tuser``      out   2      clk       east  carrier
``ring_clk``       in    1                north ring clock, 40 ns
``ring_rst_n``     in    1      async     north ring reset, active low
``ring_in_valid``  in    1      ring_clk  north ring byte valid
``ring_in_data``   in    8      ring_clk  north ring byte
``ring_out_valid`` out   1      ring_clk  north forwarded byte valid
``ring_out_data``  out   8      ring_clk  north forwarded byte
``ring_node_id``   in    6      static    north node address strap
``bist_en``        in    1      clk       north SRAM BIST session
``bist_sel``       in    3      clk       north SRAM select, lanes 0 to 1, lattice A 4, lattice B 5
``bist_men``       in    1      clk       north memory enable
``bist_wen``       in    1      clk       north write enable
``bist_ren``       in    1      clk       north read enable
``bist_addr``      in    6      clk       north word address
``bist_din``       in    64     clk       north write data
``bist_bm``        in    64     clk       north write bit mask
``bist_dout``      out   64     clk       north read data
``scan_en``        in    1      both      south scan shift enable, 0 in function
``test_mode``      in    1      static    south test mode, 0 in function
``scan_in``        in    9      both      south chain inputs, 0 to 7 on clk, 8 on ring_clk
``scan_out``       out   9      both      south chain outputs
================== ===== ====== ========= ===== =========================================

There is no TREADY. All inputs on ``clk`` are sampled on its rising edge and
all outputs change after it. A ``bist_sel`` value with no SRAM behind it
(2, 3, 6 and 7 with two lanes) sends BIST accesses nowhere, and
``bist_dout`` then reads zero.

Streams
-------

A beat is a cycle with ``*_tvalid`` high. The input rules of the
specification decide which beats are accepted. Every accepted received
beat produces exactly one cancelled beat with the same carrier, in the order
of acceptance, at most 36 cycles after it (27 in this design). Dropped
beats produce nothing.

Configuration ring
------------------

The ring carries bytes on ``ring_clk``. A frame is a burst of consecutive
cycles with ``ring_in_valid`` high, and its header is the first valid byte
after a cycle with ``ring_in_valid`` low. Every byte is forwarded to
``ring_out_*`` one cycle later, changed only as described below.

===== ===================================================================
Byte  Contents
===== ===================================================================
0     header: bit 7 write (1) or read (0), bit 6 taken, bits 5:0 node
1     register address
2     data bits 15:8
3     data bits 7:0
===== ===================================================================

A node takes a frame whose header has bit 6 clear and bits 5:0 equal to
``ring_node_id``. It forwards the header with bit 6 set. For a read it
replaces bytes 2 and 3 with the register's value, and for a write it writes
the register when byte 3 arrives. Bytes after byte 3 are forwarded unchanged
and ignored. A frame that ends before byte 3 writes nothing, and a read
frame cut short forwards what it has.

After ring reset the node forwards nothing and takes nothing until it has
seen a cycle with ``ring_in_valid`` low, so a burst whose header came before
or during the reset is dropped whole, never forwarded in part.

Registers
~~~~~~~~~

All registers are 16 bits. Unused bits read zero and unknown addresses read
zero and ignore writes.

======== ============== ===== ========= ==========================================================
Address  Name           Type  Reset     Fields
======== ============== ===== ========= ==========================================================
0x00     ID             RO    0x4B45    block identifier
0x01     STEP           RW    0x04A5    [3:0] MU, [7:4] MU_K, [10:8] BETA
0x02     FLOOR          RW    0x0004    [14:0] FLOOR
0x03     FLAGS          RO    0x0000    [3:0] stale reference of carriers 3..0, [4] core holds a
                                        configuration, [5] core ready, [6] SRAMs on the BIST ports
0x04     RX_DROPS       RO    0x0000    dropped received beats, saturating at 0xFFFF
0x05     REF_DROPS      RO    0x0000    dropped reference beats, saturating at 0xFFFF
0x06     SAT_COUNT      RO    0x0000    cancelled beats with a clamped part, saturating at 0xFFFF
0x07     ACTIVE_STEP    RO    0x0000    STEP as the core holds it
0x08     ACTIVE_FLOOR   RO    0x0000    FLOOR as the core holds it
0x09     PUBLISH        RO    0x0000    [0] publish in flight, [1] publish pending
======== ============== ===== ========= ==========================================================

Registers 0x03 to 0x08 are the ring side's copy of the core's status. The
core refreshes the copy continuously, one handshake after another, so a
read returns a value at most about 12 ring cycles old. The status counters
and flags are cleared by core reset only.

Publish
~~~~~~~

The ring registers STEP and FLOOR reach the core through a publish register
and a four-phase request and acknowledge. A publish starts

* after every write to STEP or FLOOR,
* when ring reset ends (the defaults are then published),
* when the core asks for one at the end of core reset.

A write made while a publish is in flight sets the pending flag, and one
more publish follows when the current one completes. The publish register
is loaded only when a publish starts, and ring reset does not clear it, so
the core never captures changing or default data by accident.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Reference and received sample of one carrier in one cycle
     - The reference is accepted first and used by the received sample.
   * - Received sample with no new reference
     - The previous reference (zero after reset) is used and the carrier's stale flag is set.
   * - Beat less than 28 cycles after the last accepted beat of its stream
     - Dropped and counted on its stream.
   * - Beat less than 112 cycles after the last accepted beat of its carrier and stream
     - Dropped and counted on its stream.
   * - Two register file writes to one entry in one cycle
     - The higher-numbered write port wins, in the bypass and in the array. The sequencer never does this.
   * - Ring write during a publish
     - The publish in flight completes with the old data, then the new value is published.
   * - Configuration published while samples are in the lattice
     - A sample uses the configuration held when the lattice admits it, in every stage.
   * - BIST access before the switch
     - Ignored.
   * - Beats while ``bist_en`` is high, or until the clear after BIST has finished
     - Dropped and counted.
   * - Core reset alone
     - All core state returns to reset. The ring registers keep their values and are published again.
   * - Ring reset alone
     - The ring registers return to their defaults. The core keeps its configuration until the defaults are published.
   * - First cycle after core reset
     - Beats are dropped and counted until the core is ready.
   * - First ring cycle after ring reset
     - A frame that starts there is dropped whole, since the node has not seen an idle cycle. The next frame is taken.

Timing of readiness
-------------------

Both resets are asserted at once and released through two-flop
synchronizers. Core reset ends at the second rising edge of ``clk`` after
``rst_n`` rises, and ring reset at the second rising edge of ``ring_clk``
after ``ring_rst_n`` rises. Beats and bytes at those first two edges are
ignored, neither accepted nor counted, since the logic behind the port is
still in reset.

From the third edge on, beats are dropped and counted until the core is
ready. With ``ring_clk`` running and ``ring_rst_n`` high, the core is ready
within 200 cycles of ``rst_n`` rising, and beats in the first 64 cycles
after core reset ends are always dropped. FLAGS bit 5 shows readiness.

BIST
----

The SRAMs reach the BIST ports exactly 192 cycles after the first rising
edge of ``clk`` at which ``bist_en`` is seen high. From then on an access
presented at the port at edge ``k`` reaches the selected SRAM at edge
``k+2``, and the data of a read presented at edge ``k`` is on ``bist_dout``
after edge ``k+4``, until the next read's data replaces it. When
``bist_en`` is seen low the SRAMs return to functional mode two cycles
later, the SRAM clear starts, and the core is ready again within 80 cycles.
