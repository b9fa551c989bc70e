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

Release 1.1
-----------

The plan of the release 1.1 ECO (specification, section Release 1.1 ECO)
was reviewed against the requirements once the plan and the RTL patch were
written, and the plan was fixed before the ECO's layout runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - On an idle ring (PUBLISH reads 0) the frame ``0x95 0x0A 0x00
       0x05`` sets FREEZE to 5, but the interface set the pending flag only
       for a write during a publish, and the collision table had no row for
       it, so no publish would start and ACTIVE_FREEZE would never show 5.
     - medium-high
     - None in the design. Every write to STEP, FLOOR or FREEZE sets the
       pending flag, and ``publish_pending`` is on the changed-register
       list. The interface's Publish section is corrected and gains the row
       for a FREEZE write with no publish in flight. The list stays
       declared, and its completeness is proved by equivalence.
     - ``config`` (an idle FREEZE write and its read-back); ``rules`` and
       ``counters`` (idle writes in the register map); equivalence of the
       ECO netlist with the patched RTL, and sign-off's equivalence of the
       final netlist with the synthesized netlist and the RTL.
   * - 2
     - FREEZE is 5 in the ring and the core. Frame A writes 0 and starts a
       publish, frame B writes 5 and sets the pending flag, and frame C
       reads ACTIVE_FREEZE as 5 from a status copy about 12 ring cycles old
       while the core holds 0, so software sees carriers 0 and 2 frozen
       while they adapt.
     - medium-high
     - After the last write, software reads PUBLISH in a later frame until
       it reads 0x0000, and only then ACTIVE_FREEZE until it matches. From
       then on every accepted sample of a frozen carrier is frozen
       (interface, sections Publish and Freezing a carrier).
     - ``config``, three FREEZE writes back to back meeting a publish in
       flight, with read-back; ``ring_reset``, two writes back to back read
       back through PUBLISH and ACTIVE_FREEZE. Partial: the write-0-then-5
       sequence with ACTIVE_FREEZE read between the publishes is not a case
       of its own, so the stale read is never shown.
   * - 3
     - The plan took a new flop's reset from its module and its clock from
       the nearest leaf with fewer than 8 sinks. ``status_data[84:81]``
       would then clear on core reset and ``publish_data[29:26]`` on ring
       reset, against the handshake's rules, and a flop could land behind a
       clock gate and load only on another register's enable.
     - medium-high
     - Each new flop takes its cell from the synthesized 1.1 netlist, and
       its clock, reset and scan-enable nets from a 1.0 register with the
       same clock and reset nets in that netlist, so ``status_data[84:81]``
       and ``publish_data[29:26]`` stay without reset. It joins only a clock
       leaf with the same clock and clock gates as that register.
     - Equivalence of the ECO netlist with the patched RTL, which proves the
       clock gates as enables; the scan shift check on the ECO netlist.
   * - 4
     - Run 13's ``ring_clk`` tree has 24 leaves, 19 with 8 sinks and 5 with
       7, so only 5 of the 12 new ``ring_clk`` flops fit, and a ninth sink
       on a leaf fails sign-off's fanout check.
     - medium
     - Flops with no leaf with room within 100 um share new leaf buffers in
       groups of equal size, each the same cell as the nearest such leaf's
       and on its parent net. The ECO run added two ``ring_clk`` leaf
       buffers (six and five flops) and one ``clk`` leaf buffer (eight
       flops), and one ring flop joined an existing leaf.
     - The project's clock report on the ECO layout (insertion and skew
       against 2.7 and 0.6 ns, SRAM clock pins included); sign-off's clocks
       and electrical checks; the scan shift check. Partial: the scan shift
       check runs without delays, so hold between old and new leaves in
       shift rests on sign-off's timing of the shift mode.
   * - 5
     - A carrier frozen across a core reset or a BIST session keeps its bit
       (republished, or kept in the core) while the SRAM clear zeroes its
       coefficients, so it passes its echo uncancelled and no status shows
       why.
     - medium
     - None, by design. The requirement clears the core's FREEZE only
       until the next publish brings the ring's value back, and BIST exit
       keeps the configuration as in 1.0. A status bit would widen the ECO
       for a case that system software controls, since it starts every
       core reset and BIST session through the chip. The interface and the
       specification state the outcome, and that software must clear or
       rewrite FREEZE after either.
     - ``core_reset`` and ``bist``, each with a carrier frozen across the
       SRAM clear, bit-exact.
   * - 6
     - The plan had no step to verify FREEZE. The frozen bench never writes
       0x0A and its model has no FREEZE, so mutants of the freeze logic
       would survive and the new flops would have no coverage.
     - medium
     - The test patch adds FREEZE to the model, the cases and the testbench
       of the patched copy (specification, section Verification of
       FREEZE).
     - ``config``, ``ring_reset``, ``core_reset``, ``bist``, ``rules`` and
       ``counters``; mutants and coverage of the patched copy in sign-off's
       1.1 configuration (CI and the whole run). Partial: no run writes
       FREEZE during BIST or aims a write at the ring cycle in which a
       publish starts.
   * - 7
     - The plan's count of rerouted nets counted the new registers' outputs
       twice and left out kept 1.0 gates that lose sinks. A recount gave
       1,188, or 1,426 with its margin, above the bound of 1,300.
     - low
     - The bounds are derived from the counts measured in the ECO run, with
       about a fifth of margin, and every net with a pin added or removed
       after the import is counted once (specification, section Sign-off
       targets).
     - Sign-off's comparison of the ECO layout with the 1.0 layout, in the
       1.1 configuration.
   * - 8
     - A STEP write starts a publish carrying FREEZE 0, core reset comes
       while it is in flight, and FREEZE 0x1 written during the reset goes
       pending. After the reset the core captures the older publish, becomes
       ready, and carrier 0 adapts until the pending one lands, against the
       plan's claim that the ring's FREEZE holds from the first sample.
     - low
     - The core uses the first publish that it captures after the reset,
       which may be an older one in flight, and the ring's current FREEZE
       follows with the pending publish (interface, section Registers and
       the row for core reset with a carrier frozen).
     - ``core_reset``, whose FREEZE writes during the reset meet a publish in
       flight and a pending one. Partial: it takes no sample between the two
       publishes, so the samples with the older FREEZE are not checked.

Three-lane derivative
---------------------

The plan of the derivative (specification, section Three-lane derivative)
was written from its first synthesis, floorplan, placement and global
route, and reviewed against the requirements once it was written. The
first detailed route and the first whole sign-off run of the derivative
(Layout runs, record 14) ran while the review was under way, so the
review's cases were answered with the routed layout's figures, and the
plan was fixed afterwards. No case needed a change of the RTL beyond the
lane count.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 2 takes lane 1's oldest word straight from lane 1's read
       register into its tap-16 update multiplier in cycle 2. Lane 1's read
       register sits at its SRAM's pins, facing up, and lane 2 lies below
       that SRAM, so each bit runs round the SRAM's west end, 1.0 to 1.3 mm,
       into a 16 x 16 complex multiplier in one cycle. The plan gave no
       slack for it.
     - high
     - None in the RTL. On the routed layout (run 17) the worst path from
       lane 1 to lane 2 ends at lane 2's multiplier register
       ``m1_ii[27]`` with +0.55 ns at the slow corner, and sign-off's worst
       setup path over the whole block (+0.604 ns) lies in the lattice. The
       plan now names
       the path and its slack. A hand-in register with lane 2 one cycle
       late, as the case proposes, stays the first fix should a later
       change cost this path its margin.
     - Sign-off's slack check on run 17; ``make 3lane-paths``
       (``scripts/path_groups.tcl``, the worst path from lane 1 to lane 2
       on sign-off's parasitics).
   * - 2
     - The plan argued that the lane sums hold from edge ``t+22`` to the
       next slot, so three sums fit the cycle that forms ``v``. Timing
       knows nothing of the hold and times the path as one cycle, and the
       plan left out the tighter path, the three whitened sums to the
       hand-back ``hb_s``, loaded at ``t+23``.
     - medium
     - The plan now says that both paths are single-cycle paths, timed
       as such with no exception. On run 17 the worst path from the lanes
       into the combine stage ends at ``hb_s[5]`` with +1.04 ns at the slow
       corner, so no register was added.
     - Sign-off's slack and exceptions checks on run 17 (no exception
       added); ``make 3lane-paths``.
   * - 3
     - The lattice keeps its logic but gets a box 5% smaller (881,965
       against 929,519 um2), and lane 1's region takes the combine stage
       as well, 55.7% at the floorplan. The plan gave neither the register
       file's area, peak density and slack nor the global route's
       overflow.
     - medium
     - The combine stage stays in lane 1's region, beside the ``out_*``
       pins. Run 17's global route had no overflow, and on the final
       layout the lattice region's cells fill 70.7% of its rows (65.2% in
       release 1.0) with a peak of 100% in a 20 um bin, and the worst
       slack on paths into the register file is +1.372 ns (+1.823 ns in
       1.0). The specification gives these figures.
     - ``make 3lane-region``; run 17's global-route log; ``make
       3lane-floorplan-check`` in CI.
   * - 4
     - The interface description still said that ``bist_sel`` 2 reads
       zero, so a chip's memory test written from it would leave out lane
       2's SRAM, and the BIST paths to and from the fifth SRAM, about 2 mm
       long, had no figure.
     - medium
     - The interface description has a section for the derivative with
       the select table. The derivative's ``bist`` run writes and reads
       every word of selects 0, 1, 2, 4 and 5 and writes to and reads
       selects 3, 6 and 7, which must read zero. On run 17 the BIST paths
       into lane 2's SRAM have +5.72 ns and those from lane 2 to
       ``bist_dout`` +3.66 ns.
     - ``bist`` in the derivative's bench; ``make 3lane-paths``.
   * - 5
     - The outline was fixed from the first synthesis with no freeze of
       the derivative's RTL, and the plan named a die-area ceiling that no
       limit seemed to hold, with about 3.5% of cell area to spare.
     - medium
     - The derivative's limits are in the specification's lock
       (``signoff/kirriemuir_ec_3lane.limits.toml``: 75,000 planned cells,
       a die of at most 2,870,000 um2, and 1.0's clocks, modes, budgets
       and bench goals), and the plan cites them. The derivative's RTL is
       release 1.1's with ``LANES = 3`` and nothing else, since no case
       needed a change, and the outline derived from its netlist stays
       fixed in ``derivative/settings.tcl``.
     - Sign-off's lock check and its ``die_area_um2`` goal; ``make
       3lane-floorplan-check`` (utilization 51.85%, aspect, pin sides,
       SRAM places and orientations).

Release 2.1 spare cells
-----------------------

The spare plan (specification, section Release 2.1 spare cells) was
reviewed against the requirements before the first placement with spares,
by working cases through it, and the review stopped at five faults. The
plan was then fixed as below, and the first placement ran from the fixed
plan. The figures in the last column come from runs of the fixed plan
(Layout runs, record 16).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan put the lattice region at 62.9% with spares, from the
       first floorplan's estimate. The final layout of release 2.0 already
       fills 70.7% of it, and the 38 clusters bring it to about 72%. A
       cluster needs about 80 um of row, and dropped into a full bin it
       would push the register file's cells aside by 14 to 28 um, in the
       block's hardest timing area.
     - high
     - The plan now starts from the final density. Spares are fixed where
       they are packed, and the design's cells are legalized around them.
       Against release 2.0, whose global placement is the same, the mean
       move in detailed placement went from 2.3 to 2.4 um and the total
       by 8.6%. A cluster stays inside the register file, because the
       file's middle is more than 150 um from anything outside it. The
       alternative of placing the spares before global placement was not
       taken, so that 2.1 keeps 2.0's global placement as its start and
       the spares are created after it.
     - Detailed placement's displacement report; ``make spares-region``
       (the register file's slack on the final layout); sign-off's slack
       and route checks.
   * - 2
     - Each register bit needs a flop and two multiplexers, and each
       cluster held two multiplexers, so the six ring clusters could not
       build the 8-bit field that the plan claimed. The worked decode
       needed nine gates, not seven.
     - high
     - A register group beside the ring node holds one 8-bit field: eight
       ``ring_clk`` flops, eight ``clk`` flops for the copy in the core,
       24 multiplexers and twelve decode gates, 1,655 um2. The worked
       example now counts nine decode gates. The plan states the field a
       general cluster can serve.
     - The spare check's counts of the group's kinds; the worked change
       in the plan. No trial change was made on the routed database.
   * - 3
     - The worked example let a ``ring_clk`` flop drive a control net on
       ``clk`` directly, an unsynchronized crossing, and ignored the
       830 um or more from the ring strip to lane 2.
     - high
     - The new bit crosses like STEP and FLOOR: its copy in a ``clk`` flop
       of the group loads on the publish's existing enable. The long wire
       runs on ``clk`` from that copy, buffered by the clusters along its
       path, which now hold two buffers each. The plan names the channel
       it takes and that the next release must list the crossing.
     - The worked change in the plan. The channel's free tracks were not
       measured for such a wire.
   * - 4
     - The spare clock gate's recipe left its scan enable tied low, so a
       flop moved behind it would stop its chain in shift mode, and its
       delay and the hold it costs were guessed.
     - medium
     - The spare clock gate was dropped. Every new enable is a hold
       multiplexer in front of D, and no change touches the clock tree.
     - The spare check's counts (no clock gate in the mix).
   * - 5
     - Coverage was shown only from the planned places, in straight-line
       distance through the SRAMs, with about 10 um left for a kind's
       offset inside the cluster and for legalization. A cell beside the
       middle of lane 1's SRAM was counted as covered by a cluster on the
       other side, 875 um away by wire.
     - medium
     - The plan and the spare check both measure on a 5 um grid round the
       SRAMs, with 10 um added for the grid. Every row point, the channel
       blockages included, lies within 130 um of a cluster, and fixed
       spares add no legalization, so each kind lies within about
       149 um. The check measures every standard cell against every kind
       on the final layout and fails above 150 um.
     - ``make spares-check`` on the final layout, and in CI on the placed
       one; its planted faults.

Release 2.2 LANE_HOLD
---------------------

The plan of the change in metal (specification, section Release 2.2
LANE_HOLD) was reviewed against the requirements by working cases through
it, and the review stopped at five faults. The plan was fixed as below,
and the release's route ran from the fixed plan. One trial route of an
earlier connection map had run before the review (Layout runs, record 18,
run 21). The figures in the last column come from the fixed plan's runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan argued that a hop of at most 360 um kept every new wire
       short against the input it ends on. With the kit's ratio of 200, a
       buffer input allows about 190 um of minimum-width wire on its side,
       and 26 of the 100 measured wires were longer than their input
       allowed. Lane 2's last hop crossed lane 1's SRAM, where no layer
       change could help, and one tap ran 392 um.
     - high
     - ``hold/map.py`` now holds every wire that it makes or joins to the
       antenna budget of the input it ends on, as if all of the wire sat
       on that side: 90% of 200 times the gate area over a 0.2 um wire.
       Every wire between clusters therefore ends on a multiplexer's
       select input (366 um), a multiplexer with A1 on its tie-high serves
       as repeater, and the map stops on any wire over budget. The worst
       wire comes to 180.
     - The map's own check; the router's antenna check, sign-off's
       antenna check and the strict reading of the GDS on the routed
       change.
   * - 2
     - The routing claims did not follow from the track report. Five
       wires had no free track within the adjusted capacity, not one, the
       detours that the plan fell back on were never measured, 27 ways
       crossed edges whose 2.1 wiring already exceeded that capacity, and
       the score column did not match the layer figures, because it
       compared real before adjusted tracks.
     - medium
     - The score now takes each direction's best layer by adjusted
       tracks, and the map prefers hops with a free adjusted track. The
       decision on capacity comes from the incremental global route of
       the change, run before any detailed routing: it reported no
       overflow and stored no congestion marker of its own. The track
       report stays as a preview, and the plan names the three wires that
       it scores at or below zero.
     - The incremental global route's report in ``hold/route.tcl``'s log;
       the ECO check's count of grid edges over capacity before and after.
   * - 3
     - The old write enable gained a 392 um stub at the decode, and the
       clear and the enable of other lanes 250 to 273 um stubs, with no
       check of the slew, fanout or slack of any tapped net, and the old
       enable paths' slack was not given.
     - medium
     - The clear, the slot start and the counter terms are made in the
       decode cluster, within 60 um of copies of those nets, and only the
       enable multiplexers sit by the SRAM pins, where the old enables
       run. The map keeps every tapped net within the fanout of eight and
       every stub within its input's antenna budget. ``hold/paths.tcl``
       gives each tapped net's slew (worst 0.67 ns) and the slack of the
       six SRAM enable pins before and after the change.
     - ``hold/paths.tcl`` on the connection stage and on the final
       layout; sign-off's slack, slew, capacitance and fanout checks.
   * - 4
     - The spare tables did not add up (1,616 left against 2,182 claimed,
       with no row for lane 0 or the ring strip), the repeater counts
       disagreed with the map, and nothing checked that a spare to be
       taken was idle.
     - medium
     - The spare-use report now gives the taken spares by use and the
       spares left by region with totals (97 and 2,185, tie cells
       included), and the plan quotes it. Lane 0 and the ring strip count
       in the rest of the core, which the plan says. The map stops on a
       spare whose inputs are not on ties or whose output reaches more
       than the next scan input.
     - ``make hold-use`` and its planted faults (an input left floating,
       a spare taken twice); the map's idle check.
   * - 5
     - The hand-built logic was first proven only after routing, which a
       polarity mistake on a tapped net (lane 2's clear) would have cost a
       whole turn. The plan gave no match for the twelve taken flops, its
       two statements on scan contradicted each other, and the clock-gate
       leaf of each taken flop was not stated.
     - medium
     - The connection stage's netlist is proved equal to the
       resynthesized 2.2 RTL before routing (sign-off's equivalence check
       matched the twelve flops by their logic and passed). The scan
       statement is corrected: a taken flop keeps its clock, scan input,
       scan enable and output. The map checks that every taken flop is
       reached through buffers alone, with no clock gate, and lists each
       flop's clock. BIST drives the SRAMs' own BIST pins, so the new
       terms on the functional enables do not reach it.
     - The pre-route equivalence run (Layout runs, record 18); sign-off's
       equivalence and gate-level checks on the final layout;
       ``make hold-scan``.

Release 2.3 power
-----------------

The plan of the power release (specification, section Release 2.3 power)
was reviewed against the requirements by working cases through it before
the RTL changed, and the review stopped at five faults. The plan was fixed
as below. A draft of the RTL patch was written while the review ran and
was changed to the fixed plan before it was committed (fault 4). The last
column names the test or run that covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The savings used a per-flop figure (6.0 uW idle, 2 uW of clock
       tree) that, over all 7,700 flops, exceeded the flop and clock
       groups of the same 111.1 mW, so the 15% rested on an inconsistent
       basis, and no check measured 2.3's power.
     - high
     - Each group's saving is now its flop power in the 2.2 breakdown
       (same corner and workload as the 111.1 mW) times the share of
       cycles its gate is closed. The gates' cost is a line of its own,
       and the balance and hold buffers are named as unestimated costs
       that the margin must cover. 2.3 is measured by the breakdown at
       global route and on the final layout, and by sign-off's power check
       with a goal of 94.4 mW.
     - The breakdown of 2.3 (runs, record 20); sign-off's ``power_mw``
       goal in 2.3's configuration.
   * - 2
     - The plan said the BIST per-SRAM registers load with ``men_p``, so
       written as stated, they would load at the edge at which the SRAM
       samples them. Two back-to-back writes would then write a stale word
       and lose the first, and every BIST read would return the previous
       access's address.
     - high as worded
     - The enable is ``hit``, the D input of ``men_p``, so the registers
       and ``men_p`` load at the same edge and the SRAM samples them one
       edge later, as in 2.2. The plan lists every reader of the BIST
       registers and states that the SRAM clear does not use them.
     - The locked bench's BIST run (writes, reads back and the clear);
       the lockstep comparison of 2.2 and 2.3, which compares the BIST
       registers in the cycles in which an SRAM takes them.
   * - 3
     - The planned assertion that no gated register misses a 2.2 load was
       a tautology for the exact groups and inapplicable to the taken
       ones, and it could not see an extra load, such as a shared gate
       that loads another carrier's register with the wrong word. The
       taken groups' readers were not listed, and nothing compared 2.2 and
       2.3.
     - medium
     - Registers that load on different conditions get different gates,
       and a register keeps its 2.2 multiplexer wherever its gate is wider
       than its own load. A lockstep comparison of the 2.2 and 2.3 RTL on
       the bench's stimuli compares the exact groups in every cycle, the
       taken groups when read, and every output. The plan lists the
       readers of each taken group and why each read follows a load.
     - ``make power-lockstep``; mutants of the new lines, which add and
       drop enable terms.
   * - 4
     - The gate on ``k_value`` and ``p_value`` would have put its
       insertion delay on the launch side of the register file to
       multiplier paths, the mission's main timing risk, with no bound
       but the 0.6 ns skew limit, for 1.3 mW.
     - medium
     - ``k_value`` and ``p_value`` stay on the free clock. No gate is on
       the data path or the launch clock of the register file's read or a
       multiplier operand. The draft RTL had gated them, and this was
       removed before the patch was committed.
     - Sign-off's setup check at the slow corner, against 2.2's: the
       worst path, from the sequencer through the register file's read
       into multiplier 0's operand, has +0.353 ns on run 24 (record 21).
   * - 5
     - The enables driven by ports were not named. ``bist_en`` comes from
       its port with 2.857 ns of arrival, and the stream accepts could
       have been port-driven, each with 0.5 ns less than a flop once the
       gate's early clock is counted.
     - medium if pin-driven
     - The plan states where each enable starts. ``rx_accept`` and
       ``ref_accept`` come from the input stage's registered beats and
       counters. ``bist_en`` is the one port-driven enable, with about
       3.4 ns of its period left after its budget.
     - ``make power-gates``, which times every gate's enable (worst
       +1.759 ns on run 24); sign-off's setup check.

Release 2.4 160 MHz
-------------------

The plan of the 160 MHz release (specification, section Release 2.4
160 MHz) was reviewed against the requirements by working cases through
it, after the first trial layout (run 27) and before the layout that was
released. The review stopped at five faults, and the plan was fixed as
below. A sixth fault was found afterwards by the comparison of output
samples, and is listed last. The RTL does not change in 2.4, so no RTL
was written before or during the review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The released build (synthesis at high effort, a new placement)
       had never been laid out. The choice of effort rested on
       synthesis' estimate, which was 0.3 to 0.6 ns away from sign-off on
       both 2.3 and run 27, and run 27's hold figure named no corner.
     - high
     - Each candidate that is routed is judged by sign-off's timing, at
       every corner in both modes, and the candidate that is released is
       the one with the best sign-off setup at a clean global route.
       Ideas are judged at global route first, and a candidate that
       overflows there is not routed.
     - Records 24 and 25, with sign-off's setup and hold at every corner
       for runs 27 and 29, and the global route of run 28.
   * - 2
     - ``out_*`` has 6.25 - 3.2 - 0.2 = 2.85 ns. Counted from the block's
       clock pin, about 1.6 ns of it is insertion delay, and the path
       would miss by about 0.4 ns, where at 7.142 ns it passed either
       way.
     - high
     - The limits count port budgets from the mean clock arrival at the
       block's registers, which is sign-off's port check, as in every
       release. The integration guide now says plainly that at 160 MHz
       the chip must deliver its clock to the neighbour's registers with
       the block's insertion delay, and gives that delay and the slack
       from the clock pin.
     - Sign-off's port checks on 2.4; the slack of ``out_*`` from the
       clock pin in record 25.
   * - 3
     - The first congestion fix (routability-driven placement) swelled
       the cluster around the register file's read and the multiplier
       operands, the paths that wire decides, and had no demonstrated
       effect: run 28 still overflowed on seven edges, and setup at
       global route fell from +0.18 to +0.09 ns. The early capture clock
       of the read was given to synthesis, which can't move the tree.
     - high
     - Routability-driven placement is dropped. One site of padding goes
       on the cells of the two multipliers and the power accumulator
       only, and the register file's read multiplexers stay packed. The
       skew of the read path is reported in the path split of each class.
     - Global route of run 29 (no edge over capacity); the region report
       (area, peak density, register-file worst slack); the class report
       of 2.4 with launch and capture latencies.
   * - 4
     - The 2.4 targets seemed to sit in files that the project writes:
       its own constraints at 6.25 ns, the BIST and scan budgets at
       2.5 ns, no check of 111.1 mW, and a static drop that grows with
       the current.
     - medium
     - The plan names the locked limits of the 160 MHz block (core clock
       6.25 ns, ``power_mw`` at most 111.1 on the sustained workload at
       6.25 ns, drop within 3% on each rail, every stream and ring port
       budget in ns). Sign-off checks the constraints against them. The
       BIST and core scan budgets are the project's, at 40% of the
       period, and the integration guide gives 2.5 ns. 2.3's drop was
       0.09%, so the growth with current is far inside 3%.
     - Sign-off's sdc, power and ir checks on 2.4.
   * - 5
     - The function checks could not see what changed: the RTL lockstep
       compared 2.3 with itself, the faster netlist might merge or drop
       registers, and only the 28-cycle cadence ran.
     - medium
     - Synthesis keeps every register under its own name, as for 2.3 (the
       register count is 7,747 in both), and equivalence is proved on the
       final netlist. The RTL lockstep is replaced by a comparison of the
       output samples of 2.3 at 7.142 ns and 2.4 at 6.25 ns. Scan shift
       runs through all nine chains. The bench's ``jitter`` run has gaps
       between beats. No netlist run with delays was made, since sign-off
       times every path at every corner, and this is listed.
     - ``make speed-samples``; sign-off's equivalence and gate-level
       bench; ``make speed-equivalence``; ``make speed-scan``.
   * - 6
     - Found by the comparison of output samples, after the review: the
       locked bench's ``config`` run fails at 6.25 ns on 2.3's RTL as on
       2.4's. Its ``hold_phase`` case expects the LANE_HOLD publish
       request 31 to 36 clk cycles after the ring write starts, which is
       5.5 to 6.5 ring periods at 7.142 ns only. At 6.25 ns the request
       comes 36 to 41 cycles after it.
     - high
     - ``speed/test.patch`` gives the case generator the clk period and
       derives the window from the ring period (31 to 36 at 7.142 ns, as
       locked, and 36 to 41 at 6.25 ns). 2.4's copy writes its ``config``
       case for 6.25 ns. The locked case at 6.25 ns stays a listed miss.
     - Sign-off's bench on 2.4; ``make speed-locked-config``, which runs
       the locked case at 6.25 ns and shows the miss.

Release 2.5 compact outline
---------------------------

The plan of the compact release (specification, section Release 2.5
compact outline) was reviewed against the requirements by working cases
through it, after the floorplan trials (runs, record 27) and before the
layout that was routed. The review stopped at five faults, and the plan
was fixed as below. The RTL and the netlist do not change in 2.5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan said the rows stay nearly as they were. Of the 421,645
       um2 that the die loses, 213,611 come from the margins and 63,031
       from the halos, and 145,003 (34%) from the rows, which fall by
       7.7%. With 2.4's final cells the lattice region ends near 77% and
       lane 1 near 83%, while the floorplan check sees only the start
       (55.3%, regions under 60%).
     - high
     - The plan states where the area comes from, margins, halos and
       rows, and gives each region's expected final density from 2.4's
       growth beside the start. The region report gives the lattice's
       final area, density and peak bin, and the release records give
       every region's final density. No outline within 2,384,000 um2
       that the trials found keeps the rows whole: 40 um halos leave lane
       1 over the floorplan's limit (trial J).
     - Record 27 (trials with each region's start); the region report
       and ``compact/area_budget.py`` on 2.5's final layout (record 28).
   * - 2
     - The lattice region ends past the density (74% on Metal3, 77% on
       Metal2) at which 2.4's densest read-multiplexer bins fill, so the
       multipliers' cluster overflows. The +1.148 ns quoted for the
       register-file read is the region report's figure for paths into
       the file, and the read into a multiplier operand had only +0.30 to
       +0.55 ns in 2.4.
     - high
     - The plan gives the read-into-operand class slack from sign-off's
       timing (``speed/classes.py``) and holds it to at least +0.30 ns.
       The overflow over the multiplier cluster is stated as expected,
       and the trials that aimed at it (padding, strap positions, less
       repair area) are recorded. What remains is a listed miss.
     - ``make compact-classes`` on sign-off's timing; the global route's
       congestion report (record 28).
   * - 3
     - The plan said that with sign-off's library the slack at global
       route is what sign-off reads. The match was shown only on a routed
       layout with sign-off's parasitics. At global route the parasitics
       are estimates, and the ECO's setup margin of 0.05 ns would leave a
       routed slack between 0 and +0.1 ns unrepaired, under the floor.
     - medium
     - Figures at global route are marked as the flow's estimates, and
       the release is judged by sign-off on the routed layout. The ECO
       stage of 2.5, which times with sign-off's libraries and
       parasitics, repairs setup with a margin of 0.3 ns, the slack that
       the register-file read kept in 2.4, on the functional mode's
       constraints. On the routed layout sign-off read +0.096 ns before
       the ECO and +0.204 ns after it.
     - Sign-off's timing of the routed layout before the ECO and of the
       final layout, at every corner in both modes (record 28).
   * - 4
     - The lanes' SRAM read into ``dout_q`` had 25 ps over the floor in
       2.4, and 2.5 moves every lane SRAM and rebuilds the tree. A 25 ps
       shift of an SRAM's clock pin against its ``dout_q`` flops would
       put it under the floor, and the plan did nothing about it.
     - medium
     - The plan names the class and its remedy: if it falls under +0.1
       ns, the ``dout_q`` flops are clocked later as their own leaf
       group (useful skew), since their onward paths keep 0.3 ns. The
       ECO's setup margin (fault 3) also sizes its two buffers.
     - The SRAM-pins class from ``make compact-classes`` and the clock
       report at every corner (record 28).
   * - 5
     - The spare lattice is drawn at 110 um to keep 2.1's share of cell
       area. At 2.1's 120 um the reach rule alone needs 97 clusters, so
       15 clusters (4,355 um2, 30 flops) serve no reach.
     - low
     - The count stays, for the reason the plan now gives: the spares
       serve changes of the logic, whose size does not change, so the
       release keeps the number of spare cells per cell of logic, as 2.1
       set it. The reach is checked as before, and the share is reported
       as a result.
     - ``spares/plan.py`` count and the spare check on the final layout.

Release 2.6 reset mends
-----------------------

The RTL change of release 2.6 (specification, section Release 2.6 reset
mends) was reviewed against the interface description, the integration
notes, the SRAM model's rule and the constraints, with directed
simulations of every reset phase and length around the BIST switch, the
end of a session, the clear, and back-to-back resets, before the released
layout was built. No fault was found in either mend. The review found
faults 1 to 8 below in what surrounds them, and fault 9 was found in the
RTL's assertions after the first layout. Each was fixed before the layout
that was signed off.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bench could not tell 2.5's RTL from 2.6's: every run passed on
       both, and so did a mutant that leaves the SRAMs in BIST mode after
       a core reset. The unit tests of the control and the ring failed on
       2.6, since they expect the clear at the first edge after reset and
       no request during the clear, and the ring test leaves the new
       reset port open.
     - medium
     - The bench gains core resets in BIST sessions at its ports, and
       unit benches check the status copy, the enables and the mode under
       reset. They fail on 2.5 and pass on 2.6, and the unit tests follow
       the new timing and port (``reset/test.patch``).
     - ``make reset-sim``, ``make reset-unit``, ``make
       reset-bench-on-2-5``, the mutants of the mended lines
       (verification, section Release 2.6).
   * - 2
     - The documents said that a core reset returns all core state to
       reset, that the status request stays until the clear has ended,
       that each reset has one synchronizer, and the constraints' comment
       that each reset is bounded to one period of the clock it resets,
       none of which holds for 2.6.
     - medium
     - The interface description, the integration notes and the
       specification state 2.6's behaviour, and 2.6 has its own
       constraints, which bound ``ring_rst_n`` into ``clk`` registers to
       one ``clk`` period.
     - Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks on
       2.6's constraints.
   * - 3
     - In test mode the reset synchronizers pass the pin, and a pulse on
       ``rst_n`` that meets no clock edge gave no ``reset_exit``, since
       its register sampled ``rst_n``. The clear was then skipped, and
       after a session the SRAMs stayed in BIST mode with the core ready.
     - medium
     - ``reset_exit`` comes from registers that core reset clears and
       that then load 1, so any pulse gives the exit and the clear.
     - ``ctrl_tb`` and ``core_reset_tb``, with pulses that meet no edge.
   * - 4
     - The OR of ``rst_n`` and ``ring_rst_n`` can give a runt where one
       reset is asserted as the other is released, which clears the
       status request.
     - low
     - The runt is harmless, since the ring side is then entering or
       leaving reset and the core holds every load through its clear. The
       argument is written in the specification and beside the wire.
     - Analysis only, since simulation without delays cannot show a runt.
   * - 5
     - A core reset asserted within the setup window of an edge at which
       an ``A_BIST_EN`` register or the status request would change can
       leave that register either way at that edge.
     - low
     - No access meets such an edge, because every enable is in reset,
       and the request passes a two-flop synchronizer. Written in the
       specification.
     - Analysis only.
   * - 6
     - After power-up the ``A_BIST_EN`` registers are unknown until the
       second cycle after core reset, and the SRAM model starts its checks
       only at the first edge with ``A_BIST_EN`` low.
     - low
     - No access is made under reset. Written in the specification.
     - Sign-off's gate-level runs from random values and from all ones.
   * - 7
     - The readiness term ``~reset_exit`` could never matter, since no
       configuration is held in that cycle, so no test could kill its
       mutant.
     - low
     - Removed.
     - --
   * - 8
     - Comments still said that the request is held until the clear is
       over, and the exit port was named for BIST.
     - low
     - The comments say what the RTL does, and the port is
       ``reset_exit``.
     - --
   * - 9
     - The assertions that look back with ``$past`` read reset at the
       current edge only. The lanes' schedule assertion fired after every
       core reset that ended within 27 edges of a slot start, in traffic,
       once 2.6's clear no longer began at the reset, and the BIST
       pipeline's after a test-mode pulse that met no edge. The design's
       behaviour was right, but a simulation with assertions on stopped,
       and the unit benches had held their resets long to avoid it.
     - low
     - Each module counts its core resets in an assertion's pass action,
       and an attempt whose history spans a change of the count is left
       out (specification, section Release 2.6 reset mends). The netlist
       is unchanged.
     - The ``core_reset`` run's 756 short resets in traffic and the
       ``bist`` run's test-mode pulse with every SRAM in use, the unit
       benches' short resets, and two planted faults that stop the count.
