Three-lane derivative, runs 16 and 17
=====================================

Release 2.0 lays the block out again at three lanes and five SRAMs, from
its own synthesis (75,146 cells, 1,267,016 um2 with the SRAMs). Both runs
were made on four threads with the released flow scripts inside the
derivative's patched copy (``make 3lane-gds``).

Run 16: the released floorplan
------------------------------

The first run used the released floorplan script with the derived outline
(1,888.32 x 1,262.52 um core). It placed the SRAMs as the data flow asks,
lane 0's in the north-east corner with its pins down and lanes 1 and 2 at
the foot of their bands with their pins up. The ``out_*`` band of the
released script assumes that the middle lane's SRAM sits at the top of its
band, as lane 0's does with two lanes. With three lanes it asked for pins
between y = 473.76 and 432.50 um, an empty range, and the pins landed
under lane 1's SRAM, while the combine stage sat between lanes 0 and 1.

The global route reached +0.48 ns of setup and +0.10 ns of hold, with one
global-route cell over capacity west of lane 1's SRAM::

    violation type: Vertical congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (1087.2000, 489.6000) - (1094.4000, 496.8000) on Layer -

That is the mouth of the channel at the SRAM's inner end, where lane 2's
hand-in, partial sums and BIST bus (about 420 wires) pass on their way
north.

Run 17: the derivative's floorplan
----------------------------------

``derivative/floorplan.tcl`` differs from the released script in two
places, and ``derivative/settings.tcl`` in one:

* the ``out_*`` pins take the middle lane's band above its SRAM,
* the combine stage joins lane 1's region, beside those pins,
* the soft blockage beside each SRAM's inner end is 120 um wide instead of
  80 um, so that the placer leaves the channel to lane 2's wires.

The global route then had no overflow, and setup at global route rose to
+0.62 ns. The detailed route ended with no DRC marker, and sign-off's
timing on it, the input of the ECO stage, gave +0.604 ns of setup and
+0.056 ns of hold. The ECO stage added or resized 157 cells and took hold
to +0.084 ns.

=================================== ============== ==============
Figure                              Run 16         Run 17
=================================== ============== ==============
``out_*`` pins                      under lane 1's above lane 1's
                                    SRAM           SRAM
soft blockage at SRAM inner ends    80 um          120 um
region boundary                     x = 970.32 um  x = 951.12 um
lane 1 region at the floorplan      48.1%          55.7%, combine
                                                   included
setup at global route               +0.48 ns       +0.62 ns
global-route overflow               1 track        0
=================================== ============== ==============

The first whole sign-off run
----------------------------

The whole run of the derivative's configuration with the release bars on
run 17 after the ECO stage ended SIGNOFF FAIL with 28 checks passed. Two
failed:

* antenna, on one net: ``net71988 on Metal4 at
  u_lattice.u_lat_sram_b.u_macro/A_ADDR[2] (ratio 212.67, at most
  200.00)``. The router's own check read the same net at 168 and passed
  it, because sign-off counts the SRAM pin's own Metal2 in the net's area
  (54.3 on Metal2 against the router's 10.1).
* record, since ``runs/signoff.csv`` had no row for the derivative yet.

The fix is a stage of the derivative's own after the released ECO stage,
``derivative/antenna.tcl`` (``11_antenna``), which repairs every net within
30% of the limit on the routed database and routes only those nets again.
It repaired 186 nets, all by jumpers to a higher layer, with no DRC
marker. Sign-off's antenna check then passed, and its slack was unchanged:
+0.604 ns of setup and +0.084 ns of hold.

Sign-off and the project's checks on run 17
-------------------------------------------

The ``--record`` run of the derivative's configuration on the final
layout wrote its figures to ``runs/signoff.csv``. The project's own checks
on the same layout:

============================== ==================================================
Check                          Result
============================== ==================================================
``3lane-scan``                 SCAN SHIFT PASS, 7,735 flops in 9 chains (942 on
                               each ``clk`` chain, 199 on ``ring_clk``)
``3lane-xcheck``               XCHECK PASS, 896 cycles, 0 unknown outputs
``3lane-clocks``               slow 1.444 ns insertion, 0.347 ns skew; typical
                               0.934 and 0.218; fast 0.633 and 0.137; 7,546
                               sinks with 10 SRAM clock pins
``3lane-region``               lattice region 881,965 um2 (813,471 um2 of rows),
                               70.7% of its rows, peak 100% in a 20 um bin,
                               register file +1.372 ns, no cell outside
``3lane-floorplan-check``      all passed: utilization 51.85%, aspects 1.496
                               and 1.498, five SRAMs placed and halos clear,
                               334 pins on their edges, nine chains balanced
``3lane-equivalence-placed``   EQUIVALENT, placed netlist against the patched
                               RTL
``3lane-handoff``              views written, view check and the three corners'
                               model checks pass
``3lane-paths``                lane 1 to lane 2 +0.55 ns, lanes to combine
                               +1.04 ns, BIST to lane 2 +5.72 ns, lane 2 to BIST
                               +3.66 ns (slow corner, 5% derate)
============================== ==================================================

The path report reads sign-off's slow-corner parasitics and applies
sign-off's 5% derate itself, so its figures are a little lower than
sign-off's own (+0.604 ns over the block). Run on release 1.0's layout,
which has no lane 2, it failed three of its four groups (``no cells
match``) and exited with an error, and with a missing parasitics file it
failed at once. Its branch for a negative slack was not seen to fail on a
layout.

Lane 2 under test
-----------------

The derivative's ``jitter`` case gives carrier 3 an echo path that starts
at tap 16, so its echo lies in lane 2's taps alone. On a copy of the RTL
with lane 2's hand-in u tied to zero, ``workload`` failed with 558 of 640
outputs wrong, and ``jitter`` and ``converge`` failed too. The derivative's
RTL passes all twelve runs.

The kit's antenna deck read strictly (``scripts/strict_antenna.py`` on
the final GDS, record 9) found 0 markers in 31 rules, in 22 minutes.

A drc-only run with the kit's extra rules passed on the same GDS in
1,805 s, with every marker database empty (record 6).

Not run
-------

The kit's density rules were not run on the derivative.
