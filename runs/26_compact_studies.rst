Release 2.4's layout against sign-off, its area and its routing room
====================================================================

Before the outline of release 2.5 changed, 2.4's final layout (rebuilt
from commit ef0595c, final DEF SHA-256 33cb75c96edee6c8..., the released
one) was timed again by OpenROAD and
the layout tool against sign-off's timing run, split into areas, and its
global route was read for the use of each layer. The make targets are
``compact-timer-compare``, ``compact-area-budget`` and
``compact-headroom`` (``compact/timer.mk`` and ``compact/budget.mk``).

Release 2.4: the layout tool's timing against sign-off's
---------------------------------------------------------

Release 2.4 (160 MHz, 6.25 ns) is laid out with the kit's cell libraries
(``$PDK_ROOT/ihp-sg13g2/libs.ref``, revision 0.1.4), as
``flow/settings.tcl`` lists them, while sign-off times it with the
platform's copy (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3).
On the routed layout the ECO stage read -0.09 ns of setup at the slow
corner from sign-off's own parasitics, where sign-off read +0.125 ns. We
timed the final layout and the routed one again with either library set
and changed one factor at a time to find the gap.

The whole gap is the cell library. With the platform's 0.1.3 libraries
OpenROAD gives exactly sign-off's figures on both layouts (setup +0.124944
ns and hold +0.086349 ns on the final layout, +0.124920 ns and +0.065689
ns on the routed one). With the kit's 0.1.4 it gives +0.0734 ns and
+0.0789 ns on the final layout and -0.0871 ns and +0.0498 ns on the routed
one, which are the ECO stage's -0.09 ns and +0.05 ns. The layout tool
itself, reading its own database with the kit's libraries, agrees with
OpenROAD to 0.3 ps. Derates, uncertainty, clock propagation, CRPR,
``set_max_transition`` and the parasitics are the same in both timers.

Cause
~~~~~

In each of the slow and fast cell libraries, revision 0.1.4 gives 392
of the 412 pin capacitance ranges (``rise_capacitance_range`` and
``fall_capacitance_range``) a real spread, where 0.1.3 gives the single
value twice. The timer takes the top of the range for late paths and the
bottom for early ones. At the slow corner the top is a median 8.9% above
0.1.3's value (up to 65%) and the bottom 9.3% below. For
``sg13g2_nand2_2`` pin A, for example, 0.1.3 has rise 0.00538 pF and
0.1.4 has 0.00462 to 0.00584 pF, and for ``sg13g2_buf_16`` pin A it has
0.01624 pF against 0.01495 to 0.01728 pF. Every late data stage therefore
sees a larger load and slows, by up to 19 ps a stage on the paths below.

The delay tables differ by under 1% in a few cells (``a21oi``, ``a22oi``,
``o21ai``, ``nand4_1``, ``nor4_2``, ``dfrbpq``, ``sdfrbp``), and a few
entries of the hold, removal and setup tables of ``dfrbpq_1``,
``sdfrbp_1`` and ``sdfrbp_2`` change by up to 13%, their middle entries
unchanged. These tables change none of the slacks above. With the kit's
libraries stripped of their ranges (``sed '/capacitance_range/d'``)
OpenROAD gives sign-off's +0.124944 ns and +0.086349 ns again.

The SRAM libraries play no part. The kit's and the platform's differ only
in the ``max_capacitance`` of ``A_DOUT``, which 0.1.3 writes as the string
``"6.4e-14"``, and sign-off's run uses a copy of the platform's with that
line mended, identical to the kit's. Both give the same clock-to-output
(5.4873 ns to ``A_DOUT[14]`` at the slow corner) and setup times. Swapping
the SRAM libraries alone moves no slack.

The gap is larger on the routed layout (0.212 ns) than on the final one
(0.052 ns) because the ECO stage, timing with the kit's libraries, resized
eight cells on the paths that those libraries made worst. The kit's worst
endpoint on the final layout, ``u_lane[1].m1_qi[29]``, has +0.0734 ns
with the kit's libraries and +0.3134 ns with the platform's.

Paths
~~~~~

The multiplier path into ``u_lane[2].m1_qq[30]`` on the final layout,
from ``u_lane[2].at_cycle18`` through 35 cells, slack +0.1471 ns with the kit's
libraries and +0.4172 ns with the platform's:

================================= ========= ========= ==========
Part (ns)                         Kit       Platform  Difference
================================= ========= ========= ==========
Launch clock at the flop          1.6990    1.6862    +0.0128
Clock to Q                        0.3921    0.3832    +0.0089
Data arrival                      7.1521    6.8901    +0.2620
Capture clock at the flop         7.7359    7.7594    -0.0235
CRPR credit                       0.0979    0.0811    +0.0168
Data required                     7.2992    7.3073    -0.0081
Slack                             0.1471    0.4172    -0.2701
================================= ========= ========= ==========

Every data stage is later with the kit's libraries, and the load that
each stage drives is larger. Two stages, as cap (pF), slew, delay and
time (ns)::

    kit       0.0210    0.2207    0.2443    4.1371 v remap81313/Y (sg13g2_nand2_1)
    platform  0.0203    0.2129    0.2364    4.0331 v remap81313/Y (sg13g2_nand2_1)
    kit       0.0121    0.2122    0.2469    5.1387 ^ u_lane[2]._15382_/Y (sg13g2_xnor2_1)
    platform  0.0107    0.1930    0.2277    4.9817 ^ u_lane[2]._15382_/Y (sg13g2_xnor2_1)

The capture clock is timed early, with the bottom of the ranges, and
arrives earlier, while the launch clock is timed late and arrives later.
CRPR gives part of that back on the shared part of the tree. On the
routed layout the same endpoint from ``u_lane[1].u_newest[13]`` has
arrival 7.3617 against 7.1267 ns and slack -0.0871 against +0.1602 ns.

Sign-off's own worst path, ``u_lane[1].u_sram.u_macro/A_DOUT[14]`` into
``u_lane[1].dout_q[14]``, is two inverters after the SRAM. Its slack is
+0.0999 ns with the kit's libraries and +0.1249 ns with the platform's.
The 25 ps come from the clock trees (``A_CLK`` at 1.5426 against 1.5312
ns, the capturing flop's clock at 7.7094 against 7.7327 ns), less 16.8 ps
more CRPR credit, and 3 ps from the SRAM's clock-to-output (5.4903
against 5.4873 ns), whose table is the same but whose load is larger.
Sign-off's 20 worst setup endpoints all lose 19 to 31 ps with the kit's
libraries, and its 20 worst hold endpoints 5 to 16 ps.

Slacks by factor
~~~~~~~~~~~~~~~~

Worst setup at the slow corner and worst hold at the fast one, in ns.
Each row changes one factor of the kit run (final DEF in OpenROAD, func
mode, sign-off's parasitics, clocks propagated).

===================================================== ========= =========
Run                                                   Setup     Hold
===================================================== ========= =========
Sign-off (``make speed-timing``)                      +0.1249   +0.0863
Kit 0.1.4                                             +0.0734   +0.0789
Platform 0.1.3                                        +0.1249   +0.0863
Layout tool, own database, kit                        +0.0731   +0.0791
Layout tool, own database, platform                   +0.1187   +0.0866
Kit cells, platform SRAM                              +0.0734   +0.0789
Platform cells, kit SRAM                              +0.1249   +0.0863
Kit without capacitance ranges                        +0.1249   +0.0863
No derate (SDC has 1.05 and 0.95)                     +0.4305   +0.1132
Ideal clocks                                          +0.0394   +0.0154
CRPR off                                              -0.0016   +0.0099
Setup uncertainty 0.05 ns (SDC has 0.2)               +0.2234   +0.0789
No ``set_max_transition 0.75``                        +0.0734   +0.0789
Flow's constraint mode (scan and test pins free)      +0.0733   +0.0789
Parasitics read before the constraints                +0.0734   +0.0789
No parasitics                                         +0.2121   -0.1705
Slow and fast parasitics swapped                      +0.1508   +0.0816
Routed layout, routed parasitics, kit                 -0.0871   +0.0498
Routed layout, routed parasitics, platform            +0.1249   +0.0657
===================================================== ========= =========

Derate, uncertainty, clock propagation and CRPR all move the slack a lot,
but both timers set them alike. Sign-off's effective SDC holds
``set_timing_derate -early 0.95`` and ``-late 1.05``, clock uncertainty
0.2 ns for setup and 0.05 ns for hold on both clocks, propagated clocks
and CRPR, as the flow's constraints set them. The limits file's
``uncertainty_ns = [0.05, 0.2]`` holds the same two values, and sign-off
applies 0.2 ns to setup, not 0.05 ns. Sign-off's two SPEF files differ only in
``*C_UNIT`` (1.12 pF at the slow corner, 0.88 pF at the fast one), and
both timers read each at its own corner. ``set_max_transition`` changes
limits only. Every run on the final layout reports 1,466 unannotated
drivers (1,467 on the routed one), the runs that match sign-off exactly
among them.

The layout tool with the platform's libraries gives 6.2 ps less than
OpenROAD. It takes a slew of 0.1027 ns at ``A_DOUT[14]`` where OpenROAD
takes 0.0849 ns. With the kit's libraries the two agree, and the SRAM
libraries differ only in the quoted ``max_capacitance``, which is the
likely cause. We did not look further, since the flow never uses the
platform's SRAM library.

What was run
~~~~~~~~~~~~

``make -j2 compact-timer-compare`` from the project's root runs the 18
timer runs of ``compact/timer.mk`` (``compact/timer_compare.tcl``, four
threads each, two at a time, about a minute each) and writes
``build/compact/timer/compare.txt`` with ``compact/timer_compare.py``. The
stage tables come from the ``.paths`` files beside each run. Sign-off was
not run again, and its timing run of the final layout had finished before
these runs began. Its figures are read from
``build/speed/final_timing/timing/func/*/sta.tsv`` and
``build/speed/signoff_timing/report.json``.

OpenROAD cannot read the layout tool's database (schema 0.139 against
0.129), so its runs read ``build/speed/flow/final.def`` with the flow's
LEFs, and only the layout tool's runs read ``final.odb``. The shift mode
and the typical corner were not compared. The ECO stage's own figures
were taken from ``build/speed/flow/logs/eco.log`` and not rerun.


Area budget and routing headroom of release 2.4
------------------------------------------------

Release 2.4 has a die of 2049.60 x 1368.36 um (2,804,591 um2) around a core
of 1888.32 x 1262.52 um (2,384,042 um2). The next release must fit a die of
at most 2,384,000 um2, which is 420,591 um2 (15.0%) less. We measured where
2.4's final layout spends its area and how much of the routing capacity its
global route uses, to see where that area can come from.

Area
~~~~

The die was split into exclusive zones: the SRAMs, then their 40 um halos,
then the soft-blockage channels at their inner ends, then the floorplan's
regions, with the lane 0 band and the north-west strip above lattice B as
the rest of the core. Cells are counted where their centre lies, and fill is
left out of the cell area.

==================== ========= ========= ========= =======
Zone                 Area um2  Rows um2  Cells um2 Density
==================== ========= ========= ========= =======
Lattice region       828,191   825,668   589,533   71.4%
Lane 1 region        314,408   313,187   241,669   77.2%
Lane 2 region        270,700   268,177   199,114   74.2%
Lane 0 band          308,217   306,997   204,956   66.8%
North-west strip     94,205    92,984    51,377    55.3%
Channels (five)      72,148    72,053    6,062     8.4%
SRAMs (five)         252,446   0         0         --
Halos (five)         243,726   0         0         --
Margins              420,549   0         0         --
Die                  2,804,591 1,879,065 1,292,711 68.8%
==================== ========= ========= ========= =======

The margins are 82,758 um2 on the west side (60.48 um), 137,931 um2 on the
east side (100.8 um) and 99,930 um2 each on the north and south sides
(52.92 um). Together they equal the area that the die must lose, but they
carry the wires round the SRAMs' outer ends and the pins, so they can only
be narrowed.

The core width is set by the SRAMs. Lattice A and lane 2's SRAM share the
south rows, and lattice B and lane 0's SRAM share the north rows, so the
core is two SRAM widths (1568.96 um) plus a gap of 319.36 um, which holds
two halos and two channels. Narrowing the core means narrowing the halos or
channels of both pairs.

The cell area grows by 35.9% between the floorplan netlist and the final
layout.

========================= ========= ======== =====================================
Stage                     Cells um2 Change   Main cause
========================= ========= ======== =====================================
Floorplan netlist         950,971   --       synthesis buffers removed
Scan replace              1,063,420 +112,449 7,747 flops become scan flops
Spares                    1,097,770 +34,350  110 clusters and the register group
Detailed placement        1,232,943 +135,091 repair buffers +107,442, rebuilt
                                             logic +51,957, 33,057 removed
Clock tree                1,300,756 +67,813  clock tree +30,760, hold +27,920,
                                             repair buffers +41,588, 34,782 removed
Global route repairs      1,291,798 -8,958   sizing down, 937 buffers removed
ECO                       1,292,706 +891     121 hold buffers
Antenna                   1,292,711 +5       one diode
========================= ========= ======== =====================================

By kind, the final 1,292,711 um2 hold 1,016,928 um2 of netlist cells
(lattice 417,519, the three lanes 426,420, BIST 60,773, input 49,000,
combine 31,511, ring 28,401), 114,579 um2 of repair buffers, 63,165 um2 of
logic that the timing repair rebuilt, 34,350 um2 of spares, 30,760 um2 of
clock tree, 30,014 um2 of hold buffers and 2,685 um2 of tie cells. The
library has no tap cells, and antenna diodes take 147 um2.

An area model with the same cells and the same SRAM arrangement gives these
outlines (the model reproduces 2.4 within 0.3%):

================================================ =========== ========= =====
Outline                                          Die um2     Smaller   Fits
================================================ =========== ========= =====
Margins 30/50/25 um                              2,574,282   8.2%      no
Halos 20 um, channels 60 um                      2,660,574   5.1%      no
Mean density 75%                                 2,626,307   6.4%      no
Halos 20, channels 80, margins 40/60/30, 72%     2,401,576   14.4%     no
Halos 20, channels 80, margins 40/60/30, 75%     2,325,699   17.1%     yes
================================================ =========== ========= =====

No single change is enough. The 15% needs narrower halos and channels,
narrower margins and a denser placement together.

Routing
~~~~~~~

OpenROAD cannot read the flow's own databases (schema 0.139 against its
0.129), and the flow's global route wrote no congestion report, so we
routed the clock tree stage's DEF again with OpenROAD's global router and
the flow's layer adjustments (Metal2 0.45, Metal3 0.40, Metal4 0.10,
Metal5 0.15). The gcell grid stores raw tracks and the tracks left unused,
so a second route with one net gives the adjusted capacity, and the
difference between the two gives the demand. The router's own report reads
Metal2 186,694 of 373,978 and Metal3 241,663 of 481,742, and the two-route
sums agree within 1%. We also routed the global route stage's DEF, after
its repairs, and it reads within one point of these figures.

=========================== ========= ========= ========= =========
Area (demand / capacity)    Metal2    Metal3    Metal4    Metal5
=========================== ========= ========= ========= =========
Whole core                  58.3%     58.9%     23.0%     21.0%
Lattice region              64.7%     60.0%     25.7%     17.3%
Multipliers and rf muxes    68.2%     64.0%     30.2%     17.9%
Lane 1, north strip         54.7%     65.9%     13.1%     44.0%
Lane 1, inner channel       50.7%     31.8%     77.9%     11.8%
Lattice B, south strip      52.4%     62.9%     9.3%      35.6%
Lattice B, inner channel    55.1%     31.3%     24.2%     19.0%
Lattice A, inner channel    11.9%     6.7%      3.0%      0.0%
Lane 2, inner channel       6.7%      10.3%     2.5%      0.3%
Margins                     0.7-6.4%  0.1-4.2%  0.2-7.1%  0.0-0.8%
=========================== ========= ========= ========= =========

No gcell is over its adjusted capacity on any layer, where 2.3 had eight
over the lattice multipliers, so the one-site padding holds. Metal1 is not
a routing layer of the global route, so it has no figure here.

The channels at the south pair's inner ends (lattice A and lane 2) are
almost empty, while lattice B's channel and lane 1's (Metal4 at 77.9%) are
busy. Lane 1's channel carries lane 2's wires round lane 1's SRAM.

For the lattice, demand was scaled in proportion to cell density against
the adjusted capacity. The lattice region is at 70.9% with Metal2 at 64.7%,
so spread evenly it would reach 100% only at 109.5%. The limit is local.
The densest 36 um bins that hold the register file's read muxes are already
at 89% to 100% density, with Metal2 and Metal3 at up to 92% and 96%. Raising the
whole region's density fills the first of them at 74.2% (Metal3) and 77.4%
(Metal2). The read muxes are taken as the cells up to five logic levels
after the register file's entries.

What was run
~~~~~~~~~~~~

``make compact-area-budget compact-headroom`` from the project's root runs
``compact/area_budget.py`` on the stage DEFs and the kit's LEFs, and
``compact/headroom.tcl`` (two OpenROAD runs of four threads) with
``compact/headroom.py``. The tables are in ``area.txt`` and ``headroom.txt``.

Not checked
~~~~~~~~~~~

* The headroom figures come from OpenROAD's global router, not from the
  flow's own route. Detailed-route wires were not counted per layer.
* The read-mux cone and the 36 um bins on the gcell origin are choices of
  ours. Linear scaling of demand ignores detours and longer wires.
* The outline model has no region shapes, pins or routing. It shows only
  which areas can give the 15%.
