Verification
============

The block is verified against a bit-exact reference model written from the
specification (``model/kirriemuir_ec.py``). The model consumes cycle-stamped
beats, applies the input rules itself and returns the cancelled outputs in
order. ``make model`` runs its self-test and regenerates the cases in
``tests/cases/``, which hold each run's stimulus and expected outputs.

Testbench
---------

The top-level testbench (``tb/kirriemuir_ec_tb.sv``) drives the ports only.
Every run compares each cancelled beat bit-exactly with the model and checks
its latency against the 36-cycle bound. ``make sim`` runs all of them in
two-state simulation, and ``make sim-four-state`` in four-state simulation.

================ ==========================================================
Run              What it checks
================ ==========================================================
``workload``     four carriers, one sample every 28 cycles on each stream,
                 no drop; prints the sample interval and the latency, and
                 gives the activity for power
``converge``     synthetic 16-tap echo, cancellation depth of at least
                 30 dB (specification, section Cancellation depth)
``jitter``       spacings of 28 to 60 cycles and gaps, same-cycle and
                 missing references
``core_reset``   core reset alone in mid-traffic, beats at the first edges
                 after it, drop counts, ring registers kept, reset with
                 ``test_mode`` high, core reset while the ring is in reset
``ring_reset``   ring reset in mid-frame and in mid-traffic, a frame at
                 the first edge after it ends, defaults published, writes
                 during a publish
``bist``         BIST entry and exit in mid-traffic, accesses from exactly
                 192 cycles on, all four SRAMs and the empty selects
``floor``        FLOOR of 0 with a one-LSB reference
``rules``        drops by the 28- and 112-cycle rules on both streams,
                 stale flags, same-cycle pairs, SAT_COUNT, the whole
                 register map, frames for other nodes
``config``       STEP and FLOOR written in mid-traffic, accepted only as a
                 switch at one sample boundary
``stress``       saturation in the lattice, the coefficients and the output
================ ==========================================================

Unit tests for the register file, the reciprocal, the lanes, the ring node
and the control unit are described in ``tests/unit/README.rst``.

Results
-------

On the frozen RTL every run passes in both simulators, in about 1 s
(two-state) and 9 s (four-state) for all ten. The whole sign-off run of the
routed layout (recorded in ``runs/04_outline_and_routing.rst``) gave:

======================= ====================================================
Check                   Result
======================= ====================================================
bench                   every run passes
coverage                100% of lines, 99.8% of branches (479 of 480)
mutants                 27 of 30 caught, 20 of 20 in control logic
gatesim                 every run passes on the synthesized and the final
                        netlist, from random starts and from all ones
equiv, rtl              the final netlist equals the synthesized one and
                        the RTL (555 of 20,886 points by random cycles)
======================= ====================================================

Two checks of the project's own complete the picture. ``make scan-shift``
shifts patterns through all nine chains of the final netlist (6,558 flops,
each on exactly one chain, no chain mixing clocks) and asserts that
``scan_en`` is stable around the shift clock, which is the reason for the
multicycle exception on ``scan_en`` in the layout's constraints.
``make xcheck`` runs the RTL four-state from unknown registers and checks
that no control output is unknown after reset, over 762 cycles with samples
and a ring frame. Both pass on the signed-off design.

The missed branch is the clamp of the reciprocal's Newton step
(``refined[15]``), which only an input of zero could reach, and the lattice
floors every power at 1 first.

Three mutants survive, and each was traced to a change that no port can
see in zero-delay simulation:

* The lattice SRAM A clock inverted. Every input of that SRAM comes from
  rising-edge registers and its output is captured only after a read, so
  sampling half a cycle early stores and returns the same words. In silicon
  this is a timing fault, which timing sign-off covers.
* The reset of the lattice's per-carrier ``hi16(w0)`` register removed. Each
  sample's own hand-back writes it before the lattice reads it.
* The read enable of lane 1's SRAM stuck high during the writes. The words
  read back then are never used before the next slot replaces them.

Known limits of the testbench: each run uses one fixed seed and fixed
traffic, the drop and saturation counters are never driven to 0xFFFF, only
one node address is tried, and the register file's two-writes priority
cannot be reached from the ports (the register file's own assertion and
unit test cover it).
