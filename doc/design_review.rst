Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second review of the plan added cases
11 to 14. Case 15 came from a run record after sign-off, when the
floorplan changed, and was worked through the same way. Each row gives the
failing case, its severity, the fix in the design and the test or run that
covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With every per-stage product on the two complex multipliers, a
       carrier needed 58 multiplier slots against 56 in a 28-cycle frame,
       so no modulo schedule existed.
     - high
     - The real-by-complex products move to a coefficient-update scaler
       with two real multipliers. The complex multipliers carry 41 of 56
       operations, the scaler 17 of 28.
     - Lattice schedule table; ``workload`` and ``converge`` bit-exact
       against the model.
   * - 2
     - One register file write port carried the SRAM loads, E, the
       reciprocals and the lane hand-back, about 43 writes in 28 cycles.
     - high
     - E, reciprocals, new k, b and c bypass the file. SRAM loads and the
       hand-back use any free port, at most 28 writes a frame on each.
     - Lattice schedule table; register file assertion on two writes to
       one entry; ``workload``.
   * - 3
     - At the lane boundary, tap 8 of S(100) needs u(92), which lane 0
       kept and never passed on, so the first tap of every lane after lane
       0 (taps 8 and 16 in the plan's three lanes) was wrong in every
       sample.
     - medium-high
     - Lane L passes lane L+1 the u field of its word for local tap 7 with
       its oldest word.
     - ``converge`` and ``workload`` with all 16 taps active, checking
       every output bit-exactly; lane unit test, which builds three lanes
       so that taps 8 and 16 are both checked.
   * - 4
     - A received sample 29 cycles after the last one started the
       lattice's fixed schedule at an odd offset, so two carriers collided
       on the multipliers and SRAMs.
     - high
     - The lattice runs on a free-running 28-cycle frame and admits a
       sample at the next frame start. S(n) and hi16(w0) wait in
       per-carrier registers.
     - ``jitter`` (spacings of 28 to 60 cycles and gaps), bit-exact.
   * - 5
     - A ring frame whose header came in the first cycle after ring reset
       was missed, and a later byte was taken as a header.
     - high
     - A frame is a burst with its header after an idle cycle. After reset
       the node waits for an idle cycle and drops a headless burst whole.
     - ``ring_reset``; ring unit test.
   * - 6
     - A toggle request cleared by ring reset looked like a publish, and
       a write during a publish was lost.
     - medium
     - Publish register loaded only by a publish and kept over ring reset,
       four-phase request driven idle by reset, pending flag.
     - ``ring_reset``; ring unit test.
   * - 7
     - BIST entered with samples in flight fed BIST data into the lattice,
       and only the SRAMs were cleared on exit.
     - medium-high
     - SRAMs switch after the frames in flight finish. On exit every
       per-carrier register is cleared and the SRAM clear runs.
     - ``bist``, outputs compared with a model restarted from zero.
   * - 8
     - A floor register of 0 with a one-LSB reference gave a zero power and
       an out-of-range reciprocal.
     - medium
     - Floor at max(register, 1), and the reciprocal of zero is its largest
       code.
     - ``floor``; reciprocal unit test at 0, 1 and full scale.
   * - 9
     - With the lane SRAMs staggered against the lattice rows, lanes 1 and
       2 of the plan's three started at 73% utilization.
     - high
     - Lane SRAMs in their own bands facing their lanes, and region sizes
       set by area so that none starts above 60%. Lane 1's SRAM later
       moved to the bottom of its band (case 15).
     - Floorplan script's region report; peak density after global
       placement.
   * - 10
     - Tapping the SRAM clocks early used most of the skew limit, and SRAM
       input hold (up to 1.22 ns at the slow corner) had no delay cells
       budgeted.
     - medium-high
     - No planned offset on SRAM clock pins, and hold repair budgeted at
       about 1,500 delay cells.
     - Skew and insertion script over all sinks; hold at both corners in
       the first full sign-off run.
   * - 11
     - A two-cycle core reset during a status copy reloaded the core's
       status register while the ring side captured it, and the old
       acknowledge answered the new request.
     - medium
     - After core reset the status request stays low, and its register
       unchanged, until the SRAM clear has ended and the synchronized
       acknowledge is low.
     - Ring unit test with a short core reset in mid-copy; ``core_reset``.
   * - 12
     - The BIST controller could not tell when the SRAMs had reached its
       ports, so writes made during the drain were lost.
     - medium
     - The switch happens exactly 192 cycles after ``bist_en`` is seen
       high, which covers the longest drain and the SRAM clear. Earlier
       accesses are ignored.
     - ``bist`` accesses from cycle 192 on; control unit test.
   * - 13
     - The plan passed lane L+1 the u field of the newest word, not the
       second oldest (finding 3 in another form).
     - medium-high
     - As finding 3. The model is written from the equation for S(n), not
       from the lane structure.
     - As finding 3.
   * - 14
     - A configuration published in mid-traffic reached carriers in the
       middle of their stages, giving results that no per-sample model
       produces.
     - medium
     - The lattice latches the configuration when it admits a sample and
       carries it through every stage.
     - ``config``, which accepts only a switch at one sample boundary.
   * - 15
     - With lane 1's SRAM at half the height, pins down, every wire between
       lane 1 and the combine stage and lane 0 passed the SRAM's west end,
       beside a lattice region placed at 65% with scan flops, and the
       global route of the signed-off layout ended 56 tracks over.
     - medium
     - Lane 1's SRAM on the south edge with its pins up, lattice B at 0.86
       of the height so that every region starts near 52%, and the ring and
       BIST pins between lattice B and lane 0's SRAM.
     - Layout runs, records 8 and 10: no overflow after the repairs,
       ``make check-floorplan``.
