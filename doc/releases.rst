Releases
========

Release 1.0
-----------

Release 1.0 is the two-lane block as laid out in run 13 (Layout runs),
built from commit 02e550d. It contains:

* the RTL (``rtl/``), with the SRAM access change of commit 8741640 that
  keeps every access off the edges next to an ``A_BIST_EN`` change;
* the testbench with its twelve runs, the reference model and its cases,
  the unit tests and the project's own checks;
* the constraints of both modes, the flow from synthesis to the ECO, and
  the sign-off configuration with its planted faults;
* the hand-off views that ``make handoff`` builds from the signed-off
  layout: GDS, abstract, netlist, Liberty at the slow, typical and fast
  corners, SPEF for each corner, and the constraints of both modes
  (integration notes, section Views). None of them is committed.

Sign-off
~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
02e550d rebuilt the layout from synthesis to the ECO, built the hand-off
views and ran the sign-off command with the release bars, which ended
``SIGNOFF PASS kirriemuir_ec: 31 passed; not applicable: frozen, rebuilt,
levels`` with nothing pending. The project's own checks all passed (Layout
runs, record 11), and the kit's antenna deck read strictly found no marker
on the GDS (record 9).

================================ ============================================
Figure                           Release 1.0
================================ ============================================
Setup slack, slow corner         +0.539 ns (func), +20.07 ns (shift)
Hold slack, fast corner          +0.088 ns
Clock insertion and skew, clk    1.395 ns and 0.290 ns at the slow corner
Power at the workload            88.2 mW (typical corner)
Static drop                      VDD 0.12%, VSS 0.08%
Latency, sample interval         27 cycles, 28 cycles
Die                              1874.40 x 1251.18 um
Cells                            61,620 synthesized, 58,914 logic cells
================================ ============================================

Known limits
~~~~~~~~~~~~

* A core reset while the SRAMs are on the BIST ports clears their
  ``A_BIST_EN`` between two clock edges, next to the access at the last
  edge, and while core reset is asserted every lane SRAM is written at word
  0 at each edge. The macro allows no access at the edge before or after an
  ``A_BIST_EN`` change, and what it does with one is undefined. The clear
  after the reset rewrites every word, so no wrong data has been seen at a
  port. Release 2.6 mends this (section Release 2.6).
* A core reset drops a status request that the ring side has not yet
  seen, so the status word in flight is lost and the copy keeps the older
  word until the first one after the SRAM clear (interface description,
  section Collisions on the ring, row Core reset during a status copy).
  About one core reset in six to twelve meets that window. No hang or
  wrong sample follows. Release 2.6 mends this too.
* Two mutants of sign-off's draw survive, the lattice SRAM A clock
  inverted and the reset of the per-carrier ``hi16(w0)`` register removed.
  Neither changes anything at a port or register that the specification
  defines (Verification, section Mutants).
* The testbench cannot reach a SAT_COUNT of 65,535 in its time budget, so
  its top is checked by the combine stage's unit test alone. Only two node
  addresses are tried, each run draws from fixed seeds, and the register
  file's two-writes priority is reached only by its unit test.
* The global route ends with no overflow, but narrowly. With lattice B at
  0.84 of the height instead of 0.86 the same pins left 341 tracks, and a
  change to the netlist can move it again (Layout runs, record 8).
* Whole sign-off runs leave out the kit's extra DRC rules, as a release of
  this size does. A drc-only run with them passed on the run 13 GDS
  (record 6).
* The block carries no metal fill, and the kit's density rules were not
  run. Density and TopMetal2 are the chip's (integration notes).
* The SRAMs' timing is that of the kit's Liberty, whose fast view is at
  -55 C where the cells' is at -40 C.

Release 1.1
-----------

Release 1.1 adds FREEZE, a per-carrier adaptation freeze (interface
description, sections Register map and Freezing a carrier), as a
functional ECO on the routed database of release 1.0. It is ECO run 2,
run 15 of Layout runs (record 12). Release 1.0's files stay as released,
and ``make gds`` still rebuilds its layout bit for bit. Release 1.1
consists of:

* ``eco/freeze/``: the RTL patch and the test patch (bench, cases and
  model) that the build applies to a copy of the sources under
  ``build/freeze/src``, the patch of the unknowns-after-reset bench, the
  list of changed registers, and the ECO's stages from synthesis of the
  copy to the repaired layout, with their make rules;
* the 1.1 sign-off configuration, ``signoff/kirriemuir_ec_freeze.toml``,
  with the same locked limits as 1.0, its frozen table
  (``signoff/kirriemuir_ec_freeze_frozen.toml``, written by the ECO) and
  its own goals;
* the hand-off views that ``make handoff`` builds into
  ``build/handoff_freeze``, beside 1.0's. None of them is committed.

No pin changes, and the clocks, supply, budgets, latency (27 cycles) and
sample interval (28 cycles) stay those of 1.0 (integration notes, section
Release 1.1).

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_freeze.toml --record`` on run 15 ended
``SIGNOFF PASS kirriemuir_ec_freeze: 30 passed; not applicable: rebuilt,
levels, faults, record`` with nothing pending, and every project check on
the 1.1 layout passed (record 12).

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
65a1058 rebuilt both releases, with the same final DEFs, and ended
``SIGNOFF PASS kirriemuir_ec_freeze: 30 passed; not applicable: lock,
rebuilt, levels, faults`` for 1.1 and ``SIGNOFF PASS kirriemuir_ec: 30
passed; not applicable: lock, frozen, rebuilt, levels`` for 1.0, with
``signoff: 16 passed, 0 failed`` (Layout runs, record 13). ``lock`` had no
locked copy beside that clone to compare. The same command in a clean
checkout of commit 61b2fd3, which differs only in documents, stood beside
the locked copy and ended ``SIGNOFF PASS`` with 31 checks passed on each
configuration, ``lock`` included.

================================ ==================== ====================
Figure                           Release 1.0          Release 1.1
================================ ==================== ====================
Setup slack, slow corner, func   +0.539 ns            +0.316 ns
Setup slack, slow corner, shift  +20.07 ns            +20.03 ns
Hold slack, fast corner          +0.088 ns            +0.088 ns
Clock insertion and skew, clk,   1.395 / 0.290 ns     1.397 / 0.288 ns
slow corner
Power at the workload (typical)  88.24 mW             88.28 mW
Static drop                      VDD 0.115%, VSS      VDD 0.115%, VSS
                                 0.083%               0.083%
Cells                            61,620 synthesized,  61,927 synthesized,
                                 58,914 logic cells   59,226 logic cells
ECO, against 1.0                 --                   447 cells added, 201
                                                      removed, 5 moved, 1,173
                                                      nets rerouted
Scan                             6,559 flops in 9     6,579 flops in 9
                                 chains               chains
================================ ==================== ====================

Known limits
~~~~~~~~~~~~

Every limit of release 1.0 stands for 1.1; the drc-only run with the
kit's extra rules and the strict antenna reading passed on the 1.1 GDS as
they did on 1.0's (records 6 and 9). These limits are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* At its release, mutant 101 of sign-off's draw survived: the publish
  register loading in every ring cycle instead of when a publish starts.
  The bench has since gained ``eco/freeze/test_publish.patch`` (commit
  0f44c51), whose ``rules`` run times a FLOOR write to the ring cycle of a
  publish start and catches it (Verification, section Mutants of 1.1). No
  run times a FREEZE or STEP write to a start.
* The worst setup path lies in the ECO's own logic, at +0.316 ns against
  1.0's +0.539 ns: the repair works only to the flow's setup margin of
  0.05 ns (integration notes, section Release 1.1, gives what would be tried
  first).
* Five 1.0 cells that the repair resized were moved, three by one site
  (0.48 um), one by 15.8 um and one by 33.7 um, because their old sites had
  no room for the larger cell; the frozen table excepts them by name.
* The ring core's four ``cfg_freeze`` and four ``status_data`` flops were
  stitched into the shortest ``clk`` chains to keep the chains balanced,
  which gives scan hops of up to about 1 mm. Shift meets timing with
  +20.03 ns of setup slack at 25 MHz.
* A carrier that is frozen through core reset or BIST keeps the zero
  coefficients of the SRAM clear until it is released, as the
  specification defines.
* The interface description's example of a stale ACTIVE_FREEZE read
  became a check of the ``rules`` run with the same patch. It checks what
  the reads return, not the outputs of the carriers that adapt meanwhile.
* The 1.1 configuration plants no faults of its own; the project's checks
  that run on 1.1 are 1.0's scripts, shown to fail by 1.0's faults, and
  the patched unknowns-after-reset bench was seen to fail once on RTL with
  ``freeze_reg``'s reset removed.

Release 2.0
-----------

Release 2.0 is the three-lane derivative: ``LANES = 3``, 24 taps and five
SRAMs, with release 1.1's function, FREEZE included (specification,
section Three-lane derivative). It is laid out as a design of its own,
from its own synthesis, as run 17 of Layout runs (record 14). Releases 1.0
and 1.1 keep their files, and their layouts rebuild as before. Release 2.0
consists of:

* ``derivative/``: the RTL patch (the lane count), the test patch (the
  lane count in the bench and the model, the cases at 24 taps, the far
  echo in ``jitter`` and the BIST writes to absent selects), the settings
  that follow the released ones (outline and soft blockages), its
  floorplan script, its antenna stage and its make rules. The build
  applies release 1.1's patches and then these to a copy of the sources
  under ``build/3lane/src``, and runs the released flow scripts there;
* the sign-off configuration ``signoff/kirriemuir_ec_3lane.toml``, which
  includes the specification's limits for the derivative and the settings
  shared with 1.0;
* the hand-off views that ``make handoff`` builds into
  ``build/3lane/handoff``. None of them is committed.

The ports, clocks, supply nets, budgets, latency (27 cycles) and sample
interval (28 cycles) are those of 1.0. The die grows to 2049.60 x 1368.36
um, BIST select 2 reaches lane 2's SRAM, and the power at the workload is
108.9 mW (integration notes, section Three-lane derivative).

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane.toml --record`` on run 17 ended
``SIGNOFF PASS kirriemuir_ec_3lane: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`` with nothing pending, and every project
check on its layout passed (record 14). The first whole run with the
release bars on run 17 before its antenna stage had failed antenna on one
net into lattice B's SRAM, which the antenna stage repaired.

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
0961744, beside the locked copy of the specification's files, rebuilt the
three releases with the same final DEFs as the working build and ended
``SIGNOFF PASS kirriemuir_ec_3lane: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, with 1.0 and 1.1 at SIGNOFF PASS too and
``signoff: 24 passed, 0 failed`` (Layout runs, record 15).

================================ ============================================
Figure                           Release 2.0
================================ ============================================
Setup slack, slow corner         +0.604 ns (func), +19.74 ns (shift)
Hold slack, fast corner          +0.084 ns
Clock insertion and skew, clk    1.444 ns and 0.347 ns at the slow corner
Power at the workload            108.9 mW (typical corner)
Static drop                      VDD 0.10%, VSS 0.11%
Latency, sample interval         27 cycles, 28 cycles
Die                              2049.60 x 1368.36 um (2,804,591 um2)
Cells                            75,141 synthesized, 71,664 logic cells
Scan                             7,735 flops in 9 chains
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 1.1 that concerns the function stands for 2.0, and
so do the two surviving mutants of 1.0. These are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* The lattice region holds the same logic in a box 5% smaller than in
  1.0, at 70.7% of its rows, and the register file's worst slack is
  +1.372 ns against +1.823 ns.
* Lane 2's hand-in from lane 1 runs round lane 1's SRAM in one cycle, with
  +0.547 ns in the project's path report. A hand-in register, with lane 2
  one cycle late, is planned should a later change cost it.
* Whole sign-off runs leave out the kit's extra DRC rules, as for 1.0. A
  drc-only run with them passed on the derivative's GDS (record 6), and
  the strict antenna reading found no marker (record 9). The density rules
  were not run, and the block has no fill.
* The cases are 1.1's at 24 taps, and only ``jitter`` aims an echo at
  lane 2's taps alone. The ``bist`` run's writes to absent selects were not
  tried on a faulty copy.
* The three releases share the cell name ``kirriemuir_ec``, so a chip
  holds one of them (integration notes, section Three-lane derivative).
* The derivative's configuration plants no faults of its own. The
  project's checks that run on it are 1.0's scripts, shown to fail by
  1.0's faults.
* The cancellation depth of ``converge`` is 30.8 dB, 0.8 dB above the
  requirement, and rests on the draw of its echo: the 24-tap filter's
  larger misadjustment costs about 1.3 dB against 16 taps, and the
  derivative's echo, 1.8 dB stronger, gives 0.7 dB back. Over 40 seeds,
  10 cases fall below 30 dB (Verification, section Results of the
  derivative). Whether the default step or the requirement should change
  for 24 taps is not settled.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells, so that a fix
after tape-out can be made in metal and vias alone (specification,
section Release 2.1 spare cells). Its RTL, bench, function, outline, pins
and pin order, clocks and budgets are release 2.0's, and it starts from
2.0's synthesized netlist and floorplan. It is run 19 of Layout runs
(record 16). Releases 1.0, 1.1 and 2.0 keep their files, and their
layouts rebuild as before. Release 2.1 consists of:

* ``spares/``: the cluster planner, the spare stage that the flow runs
  after global placement, the spare check with its reader of dont_touch
  marks, and the make rules that build its copy under
  ``build/spares/src`` from the derivative's;
* the sign-off configuration ``signoff/kirriemuir_ec_3lane_spares.toml``,
  which includes the specification's three-lane limits, holds the ports,
  pins, pin order and outline against 2.0's final layout by its
  ``[frozen]`` table, and plants the faults of
  ``signoff/faults_spares.toml``;
* the hand-off views that ``make handoff`` builds into
  ``build/spares/handoff``. None of them is committed.

The spares are 110 clusters of 20 cells, seven of them with two ring
flops, and a register group for one 8-bit ring field beside the ring
node: 2,282 cells and 34,477 um2, 2.65% of the standard-cell area. They
serve no function of this release, the one exception to the rule that
every cell serves the function.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane_spares.toml --record`` on run 19
ended ``SIGNOFF PASS kirriemuir_ec_3lane_spares: 31 passed; not applicable:
rebuilt, levels, record`` with nothing pending. Its frozen check found no
change of ports, pins, pin order or outline against 2.0's final layout,
its planted faults were caught 11 of 11, and every project check on its
layout passed (record 16).

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
12935dd, beside the locked copy of the specification's files, rebuilt the
four releases with the same final DEFs as the working build and ended
``SIGNOFF PASS kirriemuir_ec_3lane_spares: 32 passed; not applicable:
rebuilt, levels``, with 1.0, 1.1 and 2.0 at SIGNOFF PASS too and
``signoff: 34 passed, 0 failed`` (Layout runs, record 17).

================================ ============================================
Figure                           Release 2.1
================================ ============================================
Setup slack, slow corner         +0.587 ns (func), +20.01 ns (shift)
Hold slack, fast corner          +0.089 ns
Clock insertion and skew, clk    1.452 ns and 0.255 ns at the slow corner,
                                 7,774 sinks
Power at the workload            111.0 mW (typical corner)
Static drop                      VDD 0.12%, VSS 0.11%
Latency, sample interval         27 cycles, 28 cycles
Die                              2049.60 x 1368.36 um (2,804,591 um2)
Cells                            75,141 synthesized, 71,664 logic cells,
                                 2,282 spare cells
Scan                             7,985 flops in 9 chains (8 x 970 or 971,
                                 and 221)
Spares                           every kind within 140 um of every
                                 standard cell, 250 spare flops in chains
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.0 stands for 2.1. These are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* The global route leaves two gcell edges in the lattice region, above
  cluster 67, one track each over the capacity that the flow keeps in
  reserve, with free tracks under the real capacity. Release 2.0 used none
  of the reserve. The detailed route has no violation. A trial that spread
  the design's cells round the spares made it three tracks and cost
  0.12 ns (run 20).
* No change was made on the routed database yet. The worked change and
  the procedure in the integration notes are on paper, and the free tracks
  in the channels that a long new wire would take were not measured.
* The general clusters serve a field of a bit or two each. A wider field
  away from the ring node needs the register group's cells carried over
  the core, or new base layers.
* A new flop can take only the spares' reset and clock: there is no spare
  clock gate and no flop without reset.
* The lattice region fills 72.5% of its rows, against 70.7% in 2.0. The
  register file's worst slack is +1.582 ns against +1.372 ns.
* Only the spares' own configuration plants faults: 2.0's plants none.
* Whole sign-off runs leave out the kit's extra DRC rules, as for 1.0. A
  drc-only run with them passed on 2.1's GDS (record 6), and the strict
  antenna reading found no marker (record 9). The density rules were not
  run, and the block has no fill.

Release 2.2
-----------

Release 2.2 adds LANE_HOLD, a ring register at 0x0C with one bit for each
lane, which keeps a lane's coefficients from being written back while the
other lanes adapt (interface description, section Release 2.2). It is
release 2.1's routed layout with 97 of its spare cells wired into the new
logic, in metal and vias alone (specification, section Release 2.2
LANE_HOLD). It is run 22 of Layout runs (record 18). Releases 1.0, 1.1,
2.0 and 2.1 keep their files, and their layouts rebuild as before.
Release 2.2 consists of:

* ``hold/``: the RTL, model and test patches, the connection map and its
  generator, the track report and its generator, the connection and route
  stages, the ECO check, the spare-use report, the ring register map and
  its check, the path report of the new logic, and the make rules that
  build its copy under ``build/hold/src`` from 2.1's;
* the sign-off configuration ``signoff/kirriemuir_ec_3lane_hold.toml``,
  which includes the specification's three-lane limits, holds the base
  layers, ports, pins, pin order and outline against 2.1's final layout by
  its ``[frozen]`` table, sets goals of no cell added, removed, moved or
  resized and at most 400 nets rerouted, lists the new crossing, and
  plants the faults of ``signoff/faults_hold.toml``;
* the hand-off views and the ring register map that ``make handoff``
  builds into ``build/hold/handoff``. None of them is committed.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane_hold.toml --record`` on run 22
ended ``SIGNOFF PASS kirriemuir_ec_3lane_hold: 31 passed; not applicable:
rebuilt, levels, record`` with nothing pending and its planted faults
caught 13 of 13, and the project's own checks on its layout passed (record
18).

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
4818add, beside the locked copy of the specification's files, rebuilt the
five releases with the same final DEFs as the working build and ended
``SIGNOFF PASS kirriemuir_ec_3lane_hold: 32 passed; not applicable:
rebuilt, levels``, with 1.0, 1.1, 2.0 and 2.1 at SIGNOFF PASS too. One own
step of the 48 failed, the new-path report, on a make rule that loaded the
database in the wrong reader. It passed in the same clone after the fix of
commit fda3ab1, and a whole clean run of that commit was not made (Layout
runs, record 19).

================================ ============================================
Figure                           Release 2.2
================================ ============================================
Setup slack, slow corner         +0.585 ns (func), +19.99 ns (shift)
Hold slack, fast corner          +0.089 ns
Clock insertion and skew, clk    1.452 ns and 0.255 ns at the slow corner,
                                 7,774 sinks (project's clock report)
Power at the workload            111.1 mW (typical corner)
Static drop                      VDD 0.12%
Cells                            74,584 in the resynthesized 2.2 netlist;
                                 on the layout 2.1's cells, none added,
                                 removed, moved or resized, 97 spares taken
Nets rerouted                    276 (sign-off), bound 400
Latency, sample interval         27 cycles, 28 cycles
Depth                            30.8 dB in ``converge``; with a 16-tap
                                 echo, 30.8 dB free and 31.1 dB with lane 2
                                 held (seed 202)
Function                         12 runs pass, 100% of lines, 99.8% of
                                 branches, sign-off's mutants 28 of 30 and
                                 20 of 20 in control logic, 18 of 21 mutants
                                 of the new lines
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.1 stands for 2.2, apart from the ones on a change
in metal, which this release makes. These are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* The gain of holding lane 2 at a site with a 16-tap echo is small: 0.44
  dB on average over 40 draws, and 4 of 40 still fall below 30 dB. A held
  lane still adds the one-sample update of its coefficients to each
  output, since only the write-back is left out.
* There is no read-back of the core's copy of LANE_HOLD. Software knows
  that a hold is in force from PUBLISH reading zero after its write.
* Three mutants of the new lines survive: two reset values that cannot be
  seen at the pins, and the hold taken one edge late, which the bench
  cannot time because the interface gives the publish a window of three
  ``clk`` cycles (Verification, section Mutants of 2.2).
* The change took the trial route of an earlier map before its plan was
  reviewed (run 21). The released map was reviewed first.
* By the detailed wires on the 7.2 um grid, 85 grid edges carry more wire
  after the change than the flow's adjustment leaves, none more than the
  real capacity. The change's own global route used no reserved track,
  and 2.1's two reserved tracks stay.
* The router moved 26 nets that the change did not touch, one clock leaf
  among them. The clock figures are unchanged at the reported precision.
* The 2.2 copy's design file and bench name their files by the copy's
  place, ``build/hold/src``, which the build writes over the derivative's.

Release 2.3
-----------

Release 2.3 cuts the power of the three-lane block at the sustained
workload from 111.1 mW to 88.1 mW (-20.7%), below the 94.4 mW that the
release asks, with release 2.2's function at every port and register
(interface description, section Release 2.3). Its RTL is 2.2's with 94
clock gates in place of 16 (specification, section Release 2.3 power), and
it is a new synthesis and a new layout on 2.0's floorplan and outline,
with 2.1's spare stage and 2.2's pins. It is run 24 of Layout runs
(record 21), and its breakdown against 2.2 is record 20. Releases 1.0 to
2.2 keep their files, and their layouts rebuild as before. Release 2.3
consists of:

* ``power/``: the RTL and test patches, the pin list of 2.2 with its
  generator and the floorplan step that places it, the layout settings,
  the power breakdown (``breakdown.py``, its activity reader and timer
  script, the unit table and the operand list), the side-by-side
  comparison, the lockstep comparison with 2.2, the mutants of the new
  lines, the gate-enable timing report, and the make rules that build its
  copy under ``build/power/src``;
* ``tests/unit/lane_hold_tb.sv``, the timing of LANE_HOLD at the lane, on
  2.2's lane and 2.3's;
* the sign-off configuration ``signoff/kirriemuir_ec_3lane_power.toml``,
  which includes the specification's three-lane limits, holds the ports,
  pins, pin order and outline against 2.2's final layout by its
  ``[frozen]`` table, sets a goal of at most 94.4 mW on the power check,
  and plants the faults of ``signoff/faults_power.toml``;
* the hand-off views and the ring register map that ``make handoff``
  builds into ``build/power/handoff``. None of them is committed.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane_power.toml --record`` on run 24
ended ``SIGNOFF PASS kirriemuir_ec_3lane_power: 31 passed; not applicable:
rebuilt, levels, record`` with nothing pending, the power goal met and its
planted faults caught 12 of 12, and the project's own checks on its layout
passed (record 21). The fault on the gate-enable report was added after
that run.

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
12ea055, beside the locked copy of the specification's files, rebuilt the
six releases with the same final DEFs as the working build, ended
``SIGNOFF PASS kirriemuir_ec_3lane_power: 32 passed; not applicable:
rebuilt, levels`` with the record (20 of 20) and 13 of 13 faults, gave
SIGNOFF PASS on 1.0 to 2.2 too, and passed all 63 of its steps in 158
minutes (Layout runs, record 22).

================================ ============================================
Figure                           Release 2.3
================================ ============================================
Power at the workload            88.1 mW (typical corner), goal 94.4 mW;
                                 the breakdown gives 88.08 mW
Setup slack, slow corner         +0.353 ns (func)
Hold slack, fast corner          +0.089 ns
Clock insertion and skew, clk    1.675 ns and 0.357 ns at the slow corner,
                                 7,780 sinks, 94 clock gates (project's
                                 clock report)
Clock gate enables               worst setup slack +1.759 ns
Static drop                      VDD 0.09%, VSS 0.07%
Cells                            67,917 after synthesis by sign-off's
                                 count (2.2: 74,584); 67,293 by
                                 synthesis' own (2.2: 74,589)
Latency, sample interval         27 cycles, 28 cycles
Depth                            30.8 dB in ``converge``; 30.8 dB free and
                                 31.1 dB with lane 2 held (seed 202)
Function                         12 runs pass with the assertions, 100% of
                                 lines, 99.8% of branches, sign-off's
                                 mutants 29 of 30 and 20 of 20 in control
                                 logic, 25 of 26 mutants of the new lines,
                                 lockstep with 2.2 on all twelve runs
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.2 stands for 2.3, apart from those on the change
in metal, which this release does not make. These are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* Global route leaves eight gcell edges over the lattice's multipliers one
  track over the capacity that the flow's adjustment keeps, each with real
  tracks free; two trials at a lower placement density did not clear them
  (record 21). The detailed route is clean.
* The worst setup path, the register file's read into multiplier 0's
  operand, has +0.353 ns against 2.2's +0.585 ns.
* The timer, and sign-off's power check with it, prices the SRAMs' clock
  pins as if their enables were independent. Counted cycle by cycle, the
  five SRAMs draw about 7.6 mW more in both releases (record 20).
* No operand isolation was added. The lattice's second multiplier and the
  reciprocal spend 35% and 53% of their operand toggles in cycles whose
  result no register takes, and lane 2 reads its oldest history word in
  every slot for a hand-off that goes nowhere (record 20).
* Mutant 16 of the new lines, the BIST port's gate on ``bist_en_q``,
  survives: it differs only at the edge after ``bist_en`` rises, when no
  access can follow within the SRAMs' switch delay, and at the edge after
  it falls, when no access is sent (Verification, section Mutants of 2.3).
* The lockstep comparison does not compare SRAM contents, and ``scan_en``
  is low in every bench run, so the gates' test enable is exercised only by
  the scan shift check.
* The spare flops (250) are clocked in every cycle, 1.4 mW, as in 2.1 and
  2.2.
* CI takes 22.4 minutes with 2.3's steps beside a whole sign-off run,
  within the 25 minutes asked of it, but an earlier run beside a sign-off
  run and two DRC readings took 30.1 minutes (record 22).

Release 2.4
-----------

Release 2.4 is release 2.3's function, clock gates included, closed at
160 MHz (6.25 ns) in 2.3's outline and at 2.3's pins, as a drop-in for
2.3 in a chip whose clock is 160 MHz (integration notes, section Release
2.4 at 160 MHz). Its RTL is 2.3's, unchanged: 2.3's layout timed at
6.25 ns missed only in logic that had been synthesized for 140 MHz
(record 23), and a new synthesis at 6.25 ns met the clock (specification,
section Release 2.4 160 MHz). It is run 29 of Layout runs (record 24).
Releases 1.0 to 2.3 keep their files, and their layouts rebuild as
before. Release 2.4 consists of:

* ``speed/``: the layout settings, the global placement with padding on
  the lattice multipliers and power accumulator, the step of the ECO stage
  that returns stray register-file cells into the lattice region, the test
  patch that writes the ``config`` case for a given clock period, the
  slack-by-class report (``classes.py``, ``paths.tcl``), the comparison of
  output samples with 2.3, and the make rules that build its copy under
  ``build/speed/src``;
* ``constraints/kirriemuir_ec_160.sdc``, release 1.0's constraints at
  6.25 ns, and ``tools/synth_160.tcl``, synthesis at high effort;
* the sign-off configuration ``signoff/kirriemuir_ec_3lane_160.toml``,
  which includes the specification's 160 MHz limits
  (``signoff/kirriemuir_ec_3lane_160.limits.toml``, with ``power_mw`` at
  most 111.1) and the settings of ``signoff/kirriemuir_ec_160_setup.toml``
  (BIST and core scan budgets at 2.5 ns), holds the ports, pins, pin order
  and outline against 2.3's final layout by its ``[frozen]`` table, and
  plants the faults of ``signoff/faults_160.toml``; and
  ``signoff/kirriemuir_ec_3lane_160_base.toml``, which times 2.3's files
  at 6.25 ns for record 23;
* the hand-off views and the ring register map that ``make handoff``
  builds into ``build/speed/handoff``. None of them is committed.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane_160.toml --record`` on run 29
ended ``SIGNOFF PASS kirriemuir_ec_3lane_160: 31 passed; not applicable:
rebuilt, levels, record`` with nothing pending, the power limit met and
its planted faults caught 12 of 12, and the project's own checks on its
layout passed (record 25). An earlier run of the same layout failed two
of the project's checks on the good layout, which the release fixed
before the recorded run (record 25).

``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
259fba5, which differs from 7c1ff53 in documents only, rebuilt the seven
releases with the same final DEFs as the working build. It ended
``SIGNOFF PASS kirriemuir_ec_3lane_160: 32 passed; not applicable:
rebuilt, levels`` with the record (20 of 20) and 12 of 12 faults, gave
SIGNOFF PASS on 1.0 to 2.3 too, and passed all 78 of its steps in 180
minutes (record 25).

================================ ============================================
Figure                           Release 2.4
================================ ============================================
Power at the workload, 6.25 ns   101.8 mW (typical corner), limit 111.1 mW;
                                 the breakdown gives 101.87 mW
Setup slack, slow corner         +0.125 ns (func), +20.21 ns (shift)
Hold slack, fast corner          +0.086 ns
Clock insertion and skew, clk    1.610 ns and 0.294 ns at the slow
                                 corner, 7,780 sinks, 94 clock gates
                                 (project's clock report)
Clock gate enables               worst setup slack +1.425 ns
Static drop                      VDD 0.09%, VSS 0.09%
Global route                     no edge over the adjusted capacity
Cells                            68,729 after synthesis by sign-off's count
                                 (2.3: 67,917); 68,734 by synthesis' own
                                 (2.3: 67,293)
Latency, sample interval         27 cycles (169 ns), 28 cycles
Function                         12 runs pass at 6.25 ns with the assertions
                                 and 2.4's ``config`` case, 100% of lines,
                                 99.8% of branches, sign-off's mutants 29 of
                                 30 and 20 of 20 in control logic; 9,166
                                 output samples equal to 2.3's on nine runs
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.3 stands for 2.4, apart from the eight edges of
its global route, which 2.4 clears. These are added:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* The locked bench's ``config`` case fails at 6.25 ns, on 2.3's RTL as on
  2.4's: its ``hold_phase`` segments expect the LANE_HOLD publish request
  31 to 36 clk cycles after the ring write starts, which is 5.5 to 6.5
  ring periods at 7.142 ns only, and at 6.25 ns it comes after 40. It
  stays a listed miss (``make speed-locked-config``). 2.4's sign-off runs
  the case written for 6.25 ns by ``speed/test.patch``, whose window of 36
  to 41 cycles comes from the ring period.
* The comparison of output samples with 2.3 leaves out ``ring_reset``,
  ``rules`` and ``config``, whose publishes land on a later sample at
  6.25 ns than at 7.142 ns. Both benches accept those streams.
* Setup is set by the lanes' SRAM read into ``dout_q``: the macro's
  clock-to-output of 5.49 ns at the slow corner leaves +0.125 ns. Every
  other class keeps at least +0.30 ns (record 25). Useful skew on
  ``dout_q`` was not tried.
* Port budgets count from the mean clock arrival at the block's
  registers. Counted from the ``clk`` pin, ``out_*`` would miss by about
  0.4 ns at 6.25 ns, so the chip must clock the neighbours of the stream
  ports with the block's insertion delay.
* Counted cycle by cycle, the SRAMs' clock pins draw 8.7 mW more than the
  timer gives, which would put 2.4 at about 110.6 mW against the
  111.1 mW budget, itself the timer's figure for 2.2.
* The tree stage's repairs moved one register-file inverter, whose loads
  are top-level gates by lane 1, out of the lattice region. The ECO stage
  returns it (``speed/region_return.tcl``). Returned in the tree stage
  instead, it changed the later repairs and left two global-route edges
  over capacity (record 24).
* No gate-level run with delays was made. Synthesis keeps every register,
  equivalence is proved, and sign-off times every path at every corner.
* The layout flow times with the kit's cell library (revision 0.1.4) and
  sign-off with the flow platform's copy (revision 0.1.3). On 2.4 the ECO
  stage read -0.09 ns where sign-off reads +0.125 ns on the same
  parasitics. This holds for every release.

Release 2.5
-----------

Release 2.5 is release 2.4 in a die 15% smaller, 1893.12 x 1258.74 um
(2,382,946 um2) against 2,804,591 um2, as the replacement for 2.4 in a
smaller place (integration notes, section Release 2.5 in a compact
outline). Its RTL and netlist are 2.4's, and so are its ports, the sides,
layers and order of its pins, its clocks and its port budgets in ns. The
area comes from the core margins, the halos and 7.7% of the rows
(specification, section Release 2.5 compact outline). It is run 34 of
Layout runs (records 26 to 28). Releases 1.0 to 2.4 keep their files, and
their layouts rebuild as before. Release 2.5 consists of:

* ``compact/``: the layout settings (the outline, margins and halos, the
  spare pitch, the TopMetal1 strap offset, and sign-off's cell library for
  every timing of the flow), the pin list moved from 2.4's
  (``pins.txt``, written by ``pins.py``, read by ``pins.tcl``), the
  global placement with its padded units, the ECO stage's setup and hold
  repairs, the floorplan trials (``trials/``), the studies of 2.4's
  layout (``timer_compare.tcl``, ``timer_compare.py``,
  ``area_budget.py``, ``headroom.tcl``, ``headroom.py``), the pin table of
  the integration notes (``pin_table.py``) and the make rules that build
  its copy under ``build/compact/src``;
* the sign-off configuration
  ``signoff/kirriemuir_ec_3lane_160_compact.toml``, which includes the
  specification's compact limits
  (``signoff/kirriemuir_ec_3lane_160_compact.limits.toml``, the 160 MHz
  limits with the die at most 2,384,000 um2) and 2.4's settings, holds the
  ports and pin order against 2.4's final layout by its ``[frozen]``
  table, and plants the faults of ``signoff/faults_compact.toml``;
* the hand-off views and the ring register map that ``make handoff``
  builds into ``build/compact/handoff``. None of them is committed.

Sign-off
~~~~~~~~

``signoff run signoff/kirriemuir_ec_3lane_160_compact.toml --record`` on
run 34 ended ``SIGNOFF PASS kirriemuir_ec_3lane_160_compact: 31 passed;
not applicable: rebuilt, levels, record`` with nothing pending and its
planted faults caught 12 of 12, and the same configuration with the
release bars (``make compact-signoff-run SIGNOFF_FLAGS=--release``) ended
``SIGNOFF PASS ... 32 passed`` with the record 20 of 20. The project's
own checks on its layout passed (record 28). Two earlier runs of the
layout failed or were replaced, and record 28 gives why. The kit's extra
DRC rules pass on its GDS, and the strict antenna reading finds no
marker.

================================ ============================================
Figure                           Release 2.5
================================ ============================================
Die                              1893.12 x 1258.74 um, 2,382,946 um2
                                 (limit 2,384,000), aspect 1.504; core
                                 1782.24 x 1220.94 um, 55.3% at the floorplan
Power at the workload, 6.25 ns   101.8 mW (typical corner), limit 111.1 mW;
                                 the breakdown gives 101.85 mW
Setup slack, slow corner         +0.204 ns (func), +19.44 ns (shift)
Hold slack, fast corner          +0.075 ns
Clock insertion and skew, clk    1.550 ns and 0.323 ns at the slow
                                 corner, 7,784 sinks, 94 clock gates
                                 (project's clock report)
Clock gate enables               worst setup slack +0.703 ns
Static drop                      VDD 0.15%, VSS 0.10%
Global route                     four edges one track over the adjusted
                                 capacity, none over the real capacity
Lattice region                   812,067 um2 (762,884 um2 of rows), 77.0%
                                 full; register-file read into operands
                                 +0.300 ns
Spares                           113 clusters, 2,324 cells, 2.74% of the
                                 cell area
Cells                            68,729 after synthesis (2.4's netlist)
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.4 stands for 2.5, with these changes and
additions:

* The two reset faults of release 1.0 stand: a core reset in BIST mode
  puts an SRAM access next to an ``A_BIST_EN`` change, and a core reset
  drops a status request that the ring side has not yet seen. Release 2.6
  mends both.

* The global route leaves four gcell edges one track over the flow's
  adjusted capacity: one at the north-west corner of lane 1's SRAM and
  three over the lattice multipliers, each with real tracks free. By the
  project's definition the target of no edge over capacity is not met.
  Four attempts aimed at it (30 um halos, less repair area, the TopMetal1
  straps moved, padding on the register file) left four to eight (record
  27). Per-side halos and a new synthesis for area were not tried.
* The rows lost 7.7%, so every region ends denser than in 2.4: the
  lattice region 77.2% against 71.4%, lane 1 80.2% against 77.2% (record
  28). A later change in metal has less room there.
* The ECO's setup repair runs on the functional mode's constraints, and
  its hold repair and the slew repair after it on the flow's own, which
  leave scan_en and test_mode free. Sign-off times both modes. The flow's
  own bound on scan_en's tree into the ring_clk flops is not met in the
  layout (-0.31 ns after routing), since that path is timed by no mode of
  sign-off: in func scan_en is held low, and in shift every clock runs at
  40 ns.
* The layout flow of 2.5 times with sign-off's cell library (revision
  0.1.3), and synthesis, whose netlist 2.5 keeps from 2.4, used the kit's
  (0.1.4). Releases 1.0 to 2.4 keep the kit's library in their flows.
* The lattice classes lost 0.1 to 0.3 ns of slack in the denser region
  and were sized back to +0.24 to +0.31 ns by the ECO. The worst path is
  the lanes' SRAM read into ``dout_q`` at +0.204 ns.
* The power is 2.4's. Counted cycle by cycle, the SRAMs' clock pins would
  put 2.5 at about 110.6 mW, within 0.5 mW of the budget, as for 2.4.
* A whole ``make signoff`` of the eight releases from a clean checkout was
  not run for this release. Releases 1.0 to 2.4 rebuilt with the final
  DEFs of their signed-off layouts, the sign-off runs of 2.2, 2.3 and 2.4
  with the release bars passed again beside 2.5's files, and sign-off was
  not run again on 1.0 to 2.1 (record 28).

Release 2.6
-----------

Release 2.6 is release 2.5 with two faults of core reset mended: a core
reset in BIST mode no longer puts an SRAM access next to an ``A_BIST_EN``
change, no SRAM is enabled under core reset, and a core reset keeps a
status request until the ring side has taken its word (specification,
section Release 2.6 reset mends). Its assertions that look back leave out
history that spans a core reset. It takes 2.5's place: the same ports,
outline, pins and pin order, held by the frozen table against 2.5's final
layout. It is a new synthesis and a new layout on 2.5's floorplan with a
region for the ring node and a full global route after the repairs, run
43 of Layout runs (record 30), built by commit 73593ae (final DEF SHA-256
79f6fd7e). Release 2.6 consists of:

* ``reset/``: the RTL patch, the bench and unit-bench patch, the mutants
  of the mended lines, the layout settings, the global placement with the
  ring node's region, the global route, and the make rules that build its
  copy under ``build/reset/src``;
* ``tools/synth_reset.tcl`` (inferred clock gating off, assertions left
  out) and ``constraints/kirriemuir_ec_160_reset.sdc``;
* the sign-off configuration
  ``signoff/kirriemuir_ec_3lane_160_reset.toml``, with the specification's
  compact limits, its own settings
  (``signoff/kirriemuir_ec_160_reset_setup.toml``) and the faults of
  ``signoff/faults_reset.toml``.

Run 39, the layout that 2.6 was first signed off on, is rebuilt by commit
fd699e7 (final DEF SHA-256 940e2cbf). It has the same netlist and
placement, and its global route leaves 21 edges over the adjusted
capacity.

Sign-off
~~~~~~~~

``make reset-signoff-run SIGNOFF_FLAGS=--release`` on run 43 ended
``SIGNOFF PASS kirriemuir_ec_3lane_160_reset: 32 passed; not applicable:
rebuilt, levels``, with the record 20 of 20, the faults 16 of 16 and
nothing pending (record 30). The kit's extra DRC rules and the strict
antenna reading found nothing on its GDS, and the project's own checks on
its layout all pass. The figures below come from that run and those
checks.

================================ ============================================
Figure                           Release 2.6
================================ ============================================
Setup slack, slow corner         +0.213 ns (func), +20.69 ns (shift)
Hold slack, fast corner          +0.080 ns
Power at the workload, 6.25 ns   99.5 mW (typical corner), limit 111.1 mW
Static drop                      0.13% on the worse rail
Clock insertion and skew, clk    1.532 ns and 0.361 ns at the slow corner,
                                 7,788 sinks, 94 clock gates (project's
                                 clock report)
Global route                     4 edges over the adjusted capacity after
                                 its repairs, none over the real capacity
Lattice region                   812,067 um2 (762,884 um2 of rows), 76.1%
                                 full, peak 100% in a 20 um bin, +0.977 ns
                                 on paths into the register file
Spares                           113 clusters, 2,328 cells, 2.81% of the
                                 cell area
Cells                            68,906 after synthesis
Function                         12 runs and four unit benches pass; 16 of
                                 19 mutants of the mended lines killed
================================ ============================================

Known limits
~~~~~~~~~~~~

Every limit of release 2.5 stands for 2.6, apart from the two reset
faults, which it mends. These are added:

* The global route leaves four gcell edges one track over the adjusted
  capacity, as many as 2.5 but in lane 1's and lane 2's bands, each with
  real tracks free. The target of no edge over capacity is not met.
* The status copy across a core reset is checked by unit benches only,
  not by the bench that sign-off runs at gate level, and three mutants of
  the mended lines survive (verification, section Release 2.6).
* After a ring reset alone, the first status word can be one that the core
  loaded before the reset, older than the 12 ring cycles of the Registers
  section, as in every release.
* The short core resets of the bench fall in the first half of a cycle
  only.
* CI took 36.8 minutes beside a sign-off run and a layout build, over
  the aim of about 30.
