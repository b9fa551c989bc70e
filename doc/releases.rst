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
