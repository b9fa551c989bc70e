Global-route overflow
=====================

The signed-off layout of run 9 routed clean in detail, but its global
route ended 56 tracks over capacity, one track on each of 56 edges. A block
that is to take metal-only ECOs after release needs that headroom, so this
record follows the overflow to its cause. Every trial below is a run from
the floorplan to global route on four threads; the first figure is the
overflow of the first route, the second that left after the repairs and
their incremental route.

Where it was
------------

A rebuild of the run 9 floorplan (commit fc720fa) gave the same figures
(102 edges, then 56). Read from the congestion report, the edges lay in two
groups, and their nets were nearly all lattice nets:

* inside the lattice region, 400 to 680 um across and 510 to 620 um up,
  horizontal and vertical edges, nets of ``u_lattice.u_cmul_0``,
  ``u_cmul_1``, ``u_power`` and the register file;
* round the west end of lane 1's SRAM, 970 to 1020 um across and 390 to
  680 um up, horizontal edges.

Causes
------

* The lattice region held 58.1% of its rows as synthesized and 64.7% once
  every flop became a scan flop, against a placement density of 62%. The
  placer packs such a region solid, and the partial blockage beside lane
  1's SRAM pushed more of it west into the first group.
* Lane 1's SRAM sat at half the height and reached from 989 um to the
  east edge. Lane 1 lay below it and the combine stage and lane 0 above it,
  so their wires, and the north-south wires of the lattice's east part
  (the region reached 1211 um, past the SRAM's west end), all passed that
  end.

Attempts
--------

================================================ ============ ========== =========
Floorplan                                        Lattice      Overflow   Setup at
                                                 region       (edges)    GR (ns)
================================================ ============ ========== =========
Run 9 rebuilt, lattice B at 0.75                 58.1%        102 / 56   +0.25
1: lattice B at 0.80                             55.1%        25 / 56    +0.36
1: lattice B at 0.85                             53.5%        35 / 44    +0.40
1: lattice B at 0.88                             55.2%        5 / 18     +0.29
2: B at 0.88, boundary west of lane 1's halo     60.7%        refused    --
2: B at 0.90, same                               59.1%        not run    --
3: lane 1's SRAM on the south edge, B at 0.80    53.9%        220 / 216  +0.31
3: same, B at 0.82                               --           10 / 10    +0.37
3: same, B at 0.83                               --           16 / 26    +0.53
3: same, B at 0.84                               --           2 / 5      +0.59
3: same, B at 0.85                               52.0%        1 / 1      +0.59
3: same, B at 0.85, RTL of commit 8741640        52.0%        7 / 11     +0.40
4: ring and BIST pins between B and lane 0,      --           336 / 341  --
B at 0.84
4: same, B at 0.85                               --           8 / 5      --
4: same, B at 0.86                               52.3%        2 / 0      +0.32
================================================ ============ ========== =========

Attempt 1 moved lattice B up to give the lattice region more rows. The
region's density fell, but the boundary still reached past lane 1's SRAM,
and the overflow that was left lay at that SRAM's west end. Attempt 2 held
the boundary west of the SRAM's halo, which left the lattice region too full
(the floorplan refuses a region over 60%).

Attempt 3 removed the second cause. Lane 1's SRAM moved to the south edge
with its pins up, and lane 1's band lies above it, so no SRAM separates the
lane from the combine stage. The boundary no longer reaches a lane SRAM at
all, and with lattice B at 0.85 the lattice region, lane 1 and the rest of
the core hold 52% each. One edge was left, at lattice B's north-east
corner, where the BIST bus from the pins above B turned south.

The RTL change of commit 8741640 (SRAM accesses kept off the edges next to
an ``A_BIST_EN`` change) moved the placement enough to leave 11 tracks on
the same floorplan, again at B's north-east corner and on the lattice's
north side. Attempt 4 put the 231 ring and BIST pins on the 144 um of the
north edge between lattice B and lane 0's SRAM, on Metal2 and Metal4, so
that the bus runs straight down the channel between the SRAMs. With B at
0.86 the global route ended with no overflow after the repairs.

That result is narrow. With B at 0.84 the strip above B was tall enough
for the placer to put the ring and BIST port logic there, and 341 edges
overflowed between the pins and that logic. The flow is deterministic at
its pinned thread count (the trial and the main build of each floorplan
gave the same area and overflow), so the signed-off layout repeats, but a
change to the netlist can move this again. A fence for the BIST port stage
below the pins would make it robust and was not tried.

Result
------

Run 10 (commit 21edf93) ended its global route with no overflow after the
repairs, and the detailed route closed with no violation and no antenna
violation. Timing and the rest are in the run table.
