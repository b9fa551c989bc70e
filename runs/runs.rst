Layout runs
===========

Each row is a run of the layout flow that decided something. Slacks are the
worst over all path groups, at the slow corner for setup and at the fast
corner for hold, on the parasitics of the stage reached. Overflow counts
global-route tracks over the adjusted capacity. The records beside this
table give the causes and fixes.

=== ======================== ============= ========= ======== ======== ========== ===== ============
Run Layout                   Stage         WNS (ns)  TNS (ns) Hold     Overflow   DRC   Area (um2)
=== ======================== ============= ========= ======== ======== ========== ===== ============
1   Two lanes, plan as       trial global  -1.65     -118.5   --       33,496     --    1,223,026
    written                  route
2   Lane 1 held, BIST stages trial global  -1.12     -8.3     --       8,993      --    --
    by their SRAMs, soft     route
    blockages
3   Core margins 60 um,      trial global  +0.48     0.00     --       1,486      --    --
    Metal5 core straps       route
4   Clock tree               clock tree    +0.57     0.00     +0.07    --         --    1,245,607
5   East margin 100.8 um,    global route  +0.55     0.00     +0.10    801        --    1,249,996
    keep-out 80 um
6   Die 1.5:1, lattice at    trial global  -0.01     --       +0.10    613        --    1,259,783
    62% by lane 1's SRAM,    route
    Metal2 0.55, Metal3 0.45
7   Metal2 0.45, Metal3 0.4, trial global  +0.22     --       +0.10    62         --    1,264,984
    Metal4 0.1               route
8   Metal5 straps centred    detailed      +0.337    0.00     +0.071   56         0     1,264,538
    in their rows            route
9   ECO on sign-off's        ECO           +0.337    0.00     +0.084   --         0     1,264,881
    parasitics
10  Run 9 rebuilt at commit  global route  +0.25     0.00     +0.10    56         --    1,264,516
    fc720fa
11  Lane 1's SRAM on the     global route  +0.59     0.00     +0.10    1          --    1,254,176
    south edge, lattice B at
    0.85
12  Same, RTL of commit      global route  +0.40     0.00     +0.10    11         --    1,241,702
    8741640
13  Ring and BIST pins       global route  +0.32     0.00     +0.10    0          --    1,245,458
    between lattice B and
    lane 0, lattice B at
    0.86
13  Same                     detailed      +0.539    0.00     +0.053   --         0     --
                             route
13  Same, ECO on sign-off's  ECO           +0.539    0.00     +0.088   --         0     1,246,365
    parasitics
14  FREEZE ECO on run 13,    FREEZE ECO,   +0.458    0.00     +0.088   --         0     --
    new clk flops ahead of   repaired
    the nearest clk flop
15  FREEZE ECO, new clk      FREEZE ECO    -4.275    -116     +0.088   0          0     --
    flops in the shortest    route
    clk chains
15  Same, repair on          FREEZE ECO,   +0.316    0.00     +0.088   --         0     1,249,675
    sign-off's parasitics    repaired
    (release 1.1)
16  Three lanes, released    global route  +0.48     0.00     +0.10    1          --    --
    floorplan script
17  Three lanes, own         global route  +0.62     0.00     +0.16    0          --    1,511,412
    floorplan, out_* above
    lane 1's SRAM, keep-out
    120 um
17  Same                     detailed      +0.604    0.00     +0.056   --         0     --
                             route
17  Same, ECO on sign-off's  ECO           +0.604    0.00     +0.084   --         0     --
    parasitics
17  Same, antenna repair     antenna       +0.604    0.00     +0.084   --         0     1,511,828
    (release 2.0)
18  Spares, plan without     detailed      --        --       --       --         --    --
    the channel blockages'   placement
    points (spare check
    failed)
19  Spares, 110 clusters     global route  +0.60     0.00     +0.10    2          --    1,552,155
    and the register group,
    fixed
19  Same                     detailed      +0.587    0.00     +0.056   --         0     --
                             route
19  Same, ECO on sign-off's  ECO and       +0.587    0.00     +0.089   --         0     1,552,810
    parasitics, antenna      antenna
    (release 2.1)
20  Run 19 with incremental  global route  +0.48     0.00     +0.10    3          --    1,545,841
    global placement after   (stopped)
    the spares
21  LANE_HOLD in metal,      detailed      -0.471    --       --       --         0     1,552,810
    first map, before the    route,
    review (fanout and       sign-off's
    clear stub failed)       timing
22  LANE_HOLD in metal,      incremental   --        --       --       0 new      --    1,552,810
    reviewed map             global route
22  Same (release 2.2)       detailed      +0.56     0.00     +0.09    --         0     1,552,810
                             route
23  Clock gates, pins by the ECO and         --        --       --       --         0     --
    the pin placer (frozen   antenna,
    check failed)            sign-off
24  Clock gates, 2.2's pins  global route  +0.51     0.00     +0.10    8          --    1,516,117
24  Same (release 2.3)       ECO and       +0.353    0.00     +0.089   --         0     1,518,010
                             antenna,
                             sign-off
25  Run 24 at place density  global route  +0.56     --       --       3          --    --
    0.58 (trial)
26  Run 24 at place density  global route  +0.42     --       --       5          --    --
    0.55 (trial)
27  2.3's RTL synthesized at global route  +0.18     --       +0.10    4          --    1,532,659
    6.25 ns, released flow
27  Same, for sign-off's     detailed      +0.196    0.00     +0.076   --         --    --
    timing                   route
28  Run 27 at high effort,   global route  +0.09     --       +0.10    7          --    1,568,599
    routability-driven
    placement (trial)
29  High effort, padding on  global route  +0.11     --       +0.10    0          --    1,544,244
    the multipliers
29  Same (release 2.4)       ECO and       +0.125    0.00     +0.086   --         0     1,545,157
                             antenna,
                             sign-off
30  Compact die, 2.4's       trial global  -0.04     --       --       9          --    1,549,362
    margins (trial A)        route
31  Margins 20/60/19 um,     trial global  +0.13     --       --       5          --    1,535,495
    20 um halos (trial D)    route
32  Margins 20/81/19 um,     trial global  +0.21     --       --       20         --    1,538,273
    sign-off's library,      route
    2.4's pins (trial G)
33  West margin 30 um, 30 um trial global  +0.12     --       --       5          --    1,533,283
    halos (trial H2)         route
34  TopMetal1 straps half a  global route  +0.16     --       --       4          --    1,536,868
    pitch east (trial L1)
34  Same (release 2.5)       ECO and       +0.204    0.00     +0.075   --         0     1,537,498
                             antenna,
                             sign-off
35  2.6, first form of the   global route  +0.18     --       --       17         --    1,524,081
    mends, inferred gating
36  Inferred gating off      global route  +0.23     --       --       7          --    1,515,000
37  Review's mends, 2.6's    global route  +0.02     --       --       10         --    1,540,940
    constraints
37  Same                     ECO and       +0.062    0.00     +0.079   --         0     1,542,965
                             antenna,
                             sign-off
38  End of reset from        global route  +0.12     --       --       70         --    1,530,625
    registers alone
39  Ring node region         global route  +0.23     --       --       21         --    1,511,643
39  Same (release 2.6)       ECO and       +0.217    0.00     +0.081   --         0     1,512,621
                             antenna,
                             sign-off
40  Incremental update       global route  +0.19     --       --       21         --    1,511,643
    after the repairs, 50
    rounds
41  Full route after the     global route  +0.21     --       --       4          --    1,511,610
    repairs
42  Full route, 100 rounds   global route  +0.21     --       --       4          --    1,511,610
43  Run 41 to the end        ECO and       +0.213    0.00     +0.080   --         0     1,512,739
    (release 2.6)            antenna,
                             sign-off
=== ======================== ============= ========= ======== ======== ========== ===== ============

Records:

* ``01_two_lane_congestion.rst``: runs 1 to 3 and 5, routing congestion
  and the floorplan's fixes.
* ``02_power_grid.rst``: the Metal5 core straps and the static drop.
* ``03_clock_tree.rst``: run 4, the clock tree.
* ``04_outline_and_routing.rst``: runs 6 to 9, the die at 1.5:1, the last
  overflow, detailed routing, the ECO and sign-off.
* ``05_clean_rebuild.rst``: ``make signoff`` from a clean checkout, with
  SIGNOFF PASS and every project check passing.
* ``06_extra_drc.rst``: the kit's extra DRC rules on the signed-off GDS
  of each release.
* ``07_handoff_views.rst``: the hand-off views of the final layout and
  their check, on good views and on bad ones.
* ``08_global_route_overflow.rst``: runs 10 to 13, the causes of the
  global-route overflow and four attempts on them.
* ``09_sram_antennas.rst``: the SRAM's antenna gate areas and the kit's
  antenna deck read strictly, on runs 10 and 13.
* ``10_signoff_run13.rst``: the whole sign-off run of run 13 and the
  project's own checks on it.
* ``11_release_1_0.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt run 13 exactly.
* ``12_freeze_eco.rst``: runs 14 and 15, the FREEZE ECO of release 1.1 on
  the run 13 database, a stopped trial of repair before the route, and
  sign-off of run 15.
* ``13_release_1_1.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt both releases and signed off each.
* ``14_three_lane.rst``: runs 16 and 17, the three-lane derivative's
  floorplan, its antenna stage, its sign-off and the project's checks.
* ``15_release_2_0.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt the three releases and signed off each.
* ``16_spares.rst``: runs 18 to 20, release 2.1 with spare cells, its
  sign-off and the project's checks.
* ``17_release_2_1.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt the four releases and signed off each.
* ``18_lane_hold.rst``: runs 21 and 22, release 2.2's change in metal on
  run 19's database, the trial before the review and the reviewed map.
* ``19_release_2_2.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt the five releases and signed off each.
* ``20_power_breakdown.rst``: the power breakdown of releases 2.2 and 2.3
  side by side, by group, unit, SRAM, clock gating and operands.
* ``21_power_layout.rst``: runs 23 to 26, release 2.3's synthesis and
  layouts, its sign-off and two global-route trials.
* ``22_release_2_3.rst``: ``make signoff`` with the release bars from a
  clean checkout, which rebuilt the six releases and signed off each.
* ``23_speed_starting_point.rst``: release 2.3's routed layout timed at
  6.25 ns by sign-off, with slack by class and the split of each class's
  worst path.
* ``24_speed_layout.rst``: runs 27 to 29, release 2.4's synthesis at
  6.25 ns and three layouts, judged at global route and by sign-off.
* ``25_release_2_4.rst``: release 2.4's sign-off, 2.3 and 2.4 side by side
  by class and by power, the project's checks, and ``make signoff`` with
  the release bars from a clean checkout of the seven releases.
* ``26_compact_studies.rst``: release 2.4's layout timed again against
  sign-off with each cell library, its area by zone and by stage, and its
  routing use by area.
* ``27_compact_floorplan.rst``: runs 30 to 34, the floorplan trials of
  release 2.5 in the compact die.
* ``28_release_2_5.rst``: release 2.5's sign-off, 2.4 and 2.5 side by
  side by area, class and power, and the project's checks.
* ``29_release_2_6.rst``: runs 35 to 39, release 2.6's layouts, its
  sign-off and the project's checks.
* ``30_release_2_6_assertions_route.rst``: runs 40 to 43, release 2.6's
  assertions across core reset, the full global route after the repairs,
  its sign-off and the project's checks.

Area is that of all cells and SRAMs as the stage reports it. Hold has no
value before the clock tree, which repairs it. The slacks of runs 8
and 9 and of run 13 after global route are sign-off's, and run 8's
overflow is that of its global route. Runs 10 to 15 were made on four
threads, and overflow there is what is left after the repairs and their
incremental route. DRC counts the router's markers. The slacks of runs 14
and 15 are sign-off's, before and after the ECO's repair, and run 15's
overflow is what its incremental global route left after its rerouting
passes. Runs 16 and 17 are the three-lane derivative, on four threads. Their
global-route slacks are the flow's, and those of run 17 from
detailed route on are sign-off's. Runs 18 to 20 are release 2.1, the same
way. Run 19's two tracks over the adjusted capacity lie on two gcell edges
that each keep free tracks under the real capacity. Runs 21 and 22 are
release 2.2, which adds no cell, so their area is run 19's. Run 21's slack
is sign-off's at the slow corner. Run 22's overflow is that of the
change's own incremental global route, which added none to run 19's two
tracks, and its slacks are the flow's on the final layout's extracted
parasitics. Runs 23 to 26 are release 2.3, on four threads. Their
global-route slacks are the flow's, their final slacks sign-off's, and
their overflow the tracks over the adjusted capacity that the global
route reports after the repairs, each on an edge with real tracks free.
Run 23's sign-off run was stopped before DRC, so its router count is the
flow's. Runs 27 to 29 are release 2.4 at 6.25 ns, on four threads, with
their global-route slacks the flow's and their routed slacks sign-off's.
Run 27 went to detailed routing only for sign-off's timing, without the
ECO, and run 28 was judged at global route. Runs 30 to 34 are release 2.5 in the
compact die, on four threads, judged at global route, with the flow's
slack on ``clk`` after the global route's repairs and the edges one or
more tracks over the adjusted capacity. Runs 30 and 31 time with the
kit's library, the others with sign-off's. Run 34's routed slacks are
sign-off's. Runs 35 to 39 are release 2.6, on four threads, each from a
new synthesis or placement, with the flow's slack on ``clk`` after the
global route's repairs and its edges over the adjusted capacity after
those repairs. The routed slacks of runs 37 and 39 are sign-off's on the
final layout. Runs 40 to 42 start from run 39's clock-tree database,
whose netlist and placement 2.6's final form keeps, and run 43 is the
release. Their global-route slacks are the flow's on ``clk`` and their
edges those left after the repairs, and run 43's routed slacks are
sign-off's.

