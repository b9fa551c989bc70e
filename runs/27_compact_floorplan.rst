Release 2.5 floorplan trials
============================

Fourteen floorplans of 2.4's netlist in the compact die, each run from the
floorplan to global route on four threads and judged there by the
overflow against the flow's adjusted capacity and by the flow's timing.
Trials A, D, G, H2 and L1 are runs 30 to 34 of Layout runs, and L1 is
release 2.5 (record 28).
Each trial's settings are a file of ``compact/trials/``, which takes the
place of ``compact/settings.tcl`` in a build folder of its own::

    make compact-global-route COMPACT=build/trial_<name> \
        COMPACT_SETTINGS=compact/trials/<name>.tcl

Trials A to F and I let the placer put the pins in the floorplan's
windows (``COMPACT_TRIAL_PINS=placer``), because the pin list for their
outline did not exist yet. The others read the list that
``compact/pins.py`` wrote from their own floorplan. Trials A to F time
with the kit's libraries, and G on with the platform's that sign-off
uses (record 26).

What was tried
--------------

The die is 1893.12 x 1258.74 um in every trial. What changes is how much
of it the margins, halos and channels take, and so how full the rows are.

===== ====================================== ======== ================ ====== ========= ==========
Trial Change                                 Core     Lattice region   Edges  Setup at  Area at
                                             util.    rows (um2), util over   GR (ns)   GR (um2)
                                                      as synth. / scan
===== ====================================== ======== ================ ====== ========= ==========
A     2.4's margins (60.48/100.8/52.92 um),  60.3%    667,064,         9      -0.04     1,549,362
      40 um halos                                     66.7% / 74.4%
B     half of 2.4's margins                  55.4%    742,261,         9      +0.16     1,534,747
                                                      59.9% / 66.8%
C     margins 20/40/19 um, 20 um halos,      53.8%    805,945,         27     +0.06     1,540,363
      80 um channels                                  55.2% / 61.5%
D     margins 20/60/19 um, 20 um halos,      54.4%    793,830,         5      +0.13     1,535,495
      120 um channels                                 56.0% / 62.5%
E     D, 140 um channels, B at 0.88          54.4%    805,617,         34     +0.17     1,525,579
                                                      55.2% / 61.6%
F     D, east margin 80 um, two sites of     55.0%    785,372,         15     +0.06     1,568,787
      padding                                         56.7% / 63.2%
G     F with one site, platform libraries,   55.0%    785,372,         20     +0.21     1,538,273
      2.4's pins moved                                56.7% / 63.2%
H1    G, west margin 30 um                   55.3%    779,314,         9      +0.12     1,513,728
                                                      57.1% / 63.6%
H2    H1, 30 um halos                        55.3%    762,884,         5      +0.12     1,533,283
                                                      58.3% / 65.0%
I     H2, B at 0.87, 0.05 ns hold margin     55.3%    768,852,         33     +0.06     1,533,470
                                                      57.9% / 64.5%
J     H2, 40 um halos                        --       lane 1 at 60.3%  --     --        --
K1    H2, 0.05 ns hold margin before the ECO 55.3%    as H2            6      +0.18     1,530,333
K2    K1, repairs aim at 1.0 ns of slew      55.3%    as H2            8      +0.19     1,519,862
L1    H2, TopMetal1 straps half a pitch east 55.3%    as H2            4      +0.16     1,536,868
M1    L1, register file padded as well       55.3%    as H2            30     +0.14     1,520,107
===== ====================================== ======== ================ ====== ========= ==========

Edges are the gcell edges one or more tracks over the adjusted capacity
that the global route reports after its repairs. Setup is the flow's
worst slack on ``clk`` after the repairs. J was refused by the floorplan,
whose regions may not start over 60%.

What the trials showed
----------------------

* 2.4's margins (A) leave the rows too full. The lattice region starts at
  74.4% with scan flops and the flow's setup at global route is negative.
  The margins carry almost nothing, so the area has to come from them.
* The east margin carries about 130 wires round the outer end of lane 1's
  SRAM. At 40 um it was three tracks over along that end (C), and at 60
  and 80 um it was clear.
* The west margin carries wires from the strip above lattice B round its
  west end to B's pins below. At 20 um it was one track over along B's
  west end with 2.4's pins (G), and at 30 um it was clear.
* Lattice B higher than 0.86 thins the strip above it, and the BIST bus
  from the north pins overflowed round B's north-east corner and beside
  the west margin (E, I).
* The last overflow sits in two places. One is the north-west corner of
  lane 1's SRAM, where horizontal wires to its pins on the north side
  meet the wires that pass its west end. At 20 um halos it was five to
  seven edges (G, H1), at 30 um one or two. 40 um would leave lane 1's
  region over the floorplan's limit (J). The other is the cluster of the
  lattice multipliers and the register file's read multiplexers, in a
  column near x = 565 um, where the densest 36 um bins of 2.4 already
  stood at 90 to 100% (record 26). Two sites of padding (F) and padding
  on the register file too (M1) made the rest of the lattice denser and
  the overflow worse.
* Moving the TopMetal1 straps off the west end of the lane SRAMs (L1)
  left four edges against H2's five. The corner and the multiplier column
  kept one each, so the straps are not their cause.
* A smaller hold margin before the ECO (K1) and repairs aiming at 1.0 ns
  of slew (K2) took 3,000 and 13,000 um2 of cells away but moved the
  overflow to other edges of the same two places.

The layout that was routed
--------------------------

L1 became ``compact/settings.tcl`` (run 34). Its four edges are each one track
over the adjusted capacity, on Metal2 and Metal3, whose adjustment keeps
45% and 40% of the tracks free for pin access. None is over the real
capacity. The release's target of no edge over the adjusted capacity is
therefore not met: after the three attempts aimed at it (30 um halos in
H2, less repair area in K1 and K2, the straps in L1) and a fourth (M1),
the best figure is four edges, limited by the lane SRAMs' width, which
fixes the gap that lane 1's wires pass, and by the lattice's density.

Not tried: per-side halos (40 um on the lane SRAMs' pin side only), which
the floorplan script does not support, and a new synthesis for area.
