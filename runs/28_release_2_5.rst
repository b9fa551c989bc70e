Release 2.5 sign-off
====================

Run 34 is release 2.5, trial L1 of record 27 routed, repaired in the ECO
stage on sign-off's parasitics and signed off. Three sign-off runs were
made on it, and the first two failed.

The first runs
--------------

``signoff run signoff/kirriemuir_ec_3lane_160_compact.toml --record`` on
the first build ended::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_lane[1].u_sram.u_macro/A_DIN[59] 0.6301 ns (at most 0.5952)
    ERROR faults       11 of 12 items passed
          error output_pin_on_west_edge: the command fails without the fault: ... compact-floorplan-check
    SIGNOFF FAIL kirriemuir_ec_3lane_160_compact (not signed off): 29 passed; failed: electrical, faults

* The floorplan check held the core to an aspect of 1.5, and 2.5's core
  is 1.46, because the east margin is wider than the north and south
  ones. ``compact/settings.tcl`` now declares the core's aspect, and the
  die keeps 1.504. The stages were built again, with the same layout up
  to the ECO.
* The ECO's hold repair had sized the buffer that drives lane 1's SRAM
  pin ``A_DIN[59]`` down to ``sg13g2_buf_1`` for delay, 260 um from the
  pin. The slew and load limits are now mended after the hold repair
  (``compact/eco_hold.tcl``).

The same build also showed that the ECO's setup repair had mended
nothing. In the flow's constraints, the crossing bound of one clk period
covers scan_en's buffer tree into the ring_clk flops (-0.31 ns), which no
sign-off mode times, and the repair stopped there. It now runs on the
functional mode's constraints (``compact/eco_setup.tcl``). With a margin
of 0.2 ns, sign-off read +0.177 ns of setup, and the class report left
the register-file read into the multiplier operands at +0.265 ns, under
the plan's +0.30 ns. At a margin of 0.3 ns the ECO resized 82 cells and
that class came to +0.300 ns. The second sign-off run, of the layout at
0.2 ns, passed every check (``SIGNOFF PASS``, 31 passed) and is not kept.

The recorded run
----------------

``signoff run signoff/kirriemuir_ec_3lane_160_compact.toml --record`` on
the final layout (DEF SHA-256 49a83fc3) ended::

    PASS  faults       12 of 12 items passed, 201 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=2.3829e+06 core_area_um2=2.176e+06 cell_area_um2=1.2851e+06 wire_length_um=4.6789e+06
             power_mw=101.84 period_ns=6.25 setup_slack_ns=0.20446 hold_slack_ns=0.075011
    SIGNOFF PASS kirriemuir_ec_3lane_160_compact: 31 passed; not applicable: rebuilt, levels, record

Then ``make compact-signoff-run SIGNOFF_FLAGS=--release`` on the same
layout ended ``PASS record 20 of 20`` and ``SIGNOFF PASS
kirriemuir_ec_3lane_160_compact: 32 passed; not applicable: rebuilt,
levels``, with nothing pending.

From the same run: static drop 0.148% on VDD (1.78 mV, in lattice
multiplier 0) and 0.101% on VSS, against 2.4's 0.09%. The estimate of the
plan, about 0.10%, was low for VDD, since the lattice is denser than the
core as a whole, and both rails stay far within 3%. DRC (590 rules), LVS
and antennas are clean, and the router's rules show no violation. The
frozen table finds no change of ports or pin order against 2.4, and the
goals pass: die 2,382,946 um2 against 2,384,000, power 101.84 mW against
111.1 mW. Setup at every corner is +0.204, +1.70 and +1.99 ns (slow,
typical, fast) in func and +19.44 ns in shift, hold +0.228, +0.145 and
+0.075 ns in both modes.

The project's own checks on the final layout all pass:

============================== =================================================
Check                          Result
============================== =================================================
``make compact-check``         SPARES PASS, 113 clusters, 2,324 spare cells,
                               35,185 um2, 2.74% of the cell area
``make compact-scan``          SCAN SHIFT PASS, nine chains, 8,003 flops
``make compact-xcheck``        XCHECK PASS
``make compact-clocks``        clk insertion 1.550, 0.993, 0.689 ns and skew
                               0.323, 0.206, 0.153 ns (slow, typical, fast),
                               7,784 sinks with 10 SRAM clock pins
``make compact-region``        812,067 um2 (762,884 um2 of rows), 77.0% full,
                               peak 100% in a 20 um bin, 1,115 register-file
                               cells inside, +1.026 ns on paths into the file
floorplan check                28 items pass: 55.30% at the floorplan, core
                               aspect 1.460, die aspect 1.504
``make compact-pins-check``    ``compact/pins.txt`` is what ``compact/pins.py``
                               writes
``make compact-equivalence``   the final netlist equals the RTL
``make compact-paths``         lane 1 to lane 2 +0.489 ns, lanes to the combine
                               stage +0.356 ns, BIST to lane 2 +4.496 ns, lane 2
                               to BIST +2.934 ns
``make compact-gates``         94 enables, worst setup slack +0.703 ns
``make compact-handoff-check`` views within 0.010 ns of the block at each
                               corner, 13 register rows agree with the RTL
============================== =================================================

Global route
------------

The layout tool's global route of run 34 leaves four gcell edges one
track over the adjusted capacity, each with real tracks free (the
adjustment keeps 45% of Metal2 and 40% of Metal3 for pin access): one at
the north-west corner of lane 1's SRAM (x = 1022 um, y = 490 um) and
three in a column over the lattice multipliers (x = 562 to 576 um, y =
569 to 727 um). This misses the target of no edge over capacity, after
the attempts of record 27. OpenROAD's global router on the same placement
(``make compact-headroom``) finds no gcell over the adjusted capacity,
with the lattice region's Metal2 at 67.2% and Metal3 at 63.0% of it
(2.4: 64.7% and 60.0%). Detailed routing closed with no violation.

2.4 and 2.5 side by side
------------------------

Area by zone on the final layouts (``compact/area_budget.py``; 2.4 from
record 26):

==================== ========= ========= ======== ========= ========= ========
Zone                 2.4 area  2.4 rows  2.4      2.5 area  2.5 rows  2.5
                     (um2)     (um2)     density  (um2)     (um2)     density
==================== ========= ========= ======== ========= ========= ========
lattice region       828,191   825,668   71.4%    760,309   760,000   77.2%
lane 1 region        314,408   313,187   77.2%    289,453   289,339   80.2%
lane 2 region        270,700   268,177   74.2%    263,906   263,597   77.0%
lane 0 band          308,217   306,997   66.8%    280,441   280,327   71.6%
north-west strip     94,205    92,984    55.3%    93,125    93,011    60.7%
channels             72,148    72,053    8.4%     55,632    55,591    11.4%
SRAMs                252,446   --        --       252,446   --        --
halos                243,726   --        --       180,695   --        --
margins              420,549   --        --       206,937   --        --
die                  2,804,591 1,879,065 68.8%    2,382,946 1,741,864 73.8%
==================== ========= ========= ======== ========= ========= ========

The cells total 1,285,052 um2 against 2.4's 1,292,711 um2: the
repairs at placement took 26,684 um2 less with sign-off's library.

Slack by class, the slow corner in func, on sign-off's timing (``make
compact-classes``; 2.4 from record 25):

=================================== ======== =========== ======== ===========
Class                               2.4      2.4 under   2.5      2.5 under
                                    worst    +0.3 ns     worst    +0.3 ns
=================================== ======== =========== ======== ===========
register-file read into operands    +0.639   0           +0.300   1
multipliers, product and accumulate +0.470   0           +0.306   0
power, reciprocal, scaler           +0.371   0           +0.242   4
lanes' MACs and updates             +0.301   0           +0.249   52
lane 1's hand-in to lane 2          +0.436   0           +0.605   0
SRAM pins                           +0.125   92          +0.204   8
combine and rounding                +0.342   0           +0.246   2
input and output ports              +0.967   0           +1.165   0
clock-gate enables                  +1.514   0           +0.703   0
ring, BIST and control              +0.785   0           +0.569   0
lattice schedule and input stage    +0.591   0           +0.560   0
total                               +0.125   92          +0.204   67
=================================== ======== =========== ======== ===========

The ECO aimed every path at +0.3 ns and sized what it could. The SRAM
read into ``dout_q`` gained 0.08 ns, since its two buffers were sized up,
and the lattice classes lost 0.1 to 0.3 ns in the denser region, where
sizing alone brought them back to +0.24 to +0.31 ns.

Power by group and unit at 6.25 ns on the workload (``make
compact-breakdown``, 101.85 mW against sign-off's 101.84 mW; 2.4 from
record 25):

=========================== ======== ======== ======
Group                       2.4 (mW) 2.5 (mW) Change
=========================== ======== ======== ======
clock buffers and inverters     5.96     6.19  +0.23
clock gates                     0.36     0.36  +0.00
clock wire                      6.81     6.66  -0.15
flops, clock pins              19.56    19.61  +0.05
flops, data and outputs        14.18    14.29  +0.11
combinational logic            35.81    35.55  -0.26
SRAM macros                    19.18    19.18  +0.00
leakage                         0.02     0.02  +0.00
total                         101.87   101.85  -0.02
=========================== ======== ======== ======

========================= ======== ======== ======
Unit                      2.4 (mW) 2.5 (mW) Change
========================= ======== ======== ======
lattice register file         0.93     0.93  +0.00
lattice multiplier 0          6.59     6.41  -0.18
lattice multiplier 1          5.23     5.25  +0.02
lattice power accumulator     4.06     4.14  +0.08
lattice reciprocal            2.85     2.87  +0.02
lattice scaler                4.73     4.80  +0.07
lattice SRAMs                 5.18     5.16  -0.02
lattice, rest                 7.83     7.86  +0.03
lane 0                       14.24    14.36  +0.12
lane 1                       14.65    14.04  -0.61
lane 2                       13.99    14.34  +0.35
input                         3.02     2.92  -0.10
combine                       1.62     1.67  +0.05
ring                          1.11     1.11  +0.00
BIST                          1.35     1.34  -0.01
spares                        1.64     1.67  +0.03
control and resets            0.16     0.19  +0.03
clock tree                   12.70    12.79  +0.09
========================= ======== ======== ======

The shorter wires save less than the plan hoped: the clock wire falls by
0.15 mW, while the tree has more buffers for the same sinks in denser
rows. Counted cycle by cycle, the SRAMs' clock pins draw 25.84 mW against
the timer's 17.10 mW, as in 2.4, which would put 2.5 at about 110.6 mW,
within 0.5 mW of the 111.1 mW budget.

Other readings
--------------

The kit's extra DRC rules, run as for the other releases from a copy of
the configuration without ``[decks]``, without faults and without the
frozen table, on run 34's GDS (final DEF 49a83fc3), passed in 1,759 s,
and every marker database (front end, back end, wells and the six parts
of the extra rules) is empty::

    PASS  drc          3 of 3 items passed, 1759 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The kit's antenna deck read strictly (``make antenna-strict
ANTENNA_GDS=build/compact/flow/final.gds``) found no marker::

    PASS strict antenna: 0 markers in 31 rules

Release 2.4's configuration with the release bars (``make
speed-signoff-run SIGNOFF_FLAGS=--release``), on 2.4's layout rebuilt in
the same working build with 2.5's files and the new lock in place, ended
``SIGNOFF PASS kirriemuir_ec_3lane_160: 32 passed; not applicable:
rebuilt, levels``, with its record 20 of 20 and its faults 12 of 12, in
21 minutes. The same runs of 2.3 (``make power-signoff-run``) and 2.2 (``make
hold-signoff-run``) ended ``SIGNOFF PASS kirriemuir_ec_3lane_power: 32
passed`` and ``SIGNOFF PASS kirriemuir_ec_3lane_hold: 32 passed``, each
with its record 20 of 20 and its faults 13 of 13.

CI (``.ci/run`` with an empty HOME, from a clean checkout) passed its 32
steps in 1,755 s (29.3 minutes) at commit f7d90e1, beside the first
sign-off runs of 2.5, and in 1,984 s (33.1 minutes) at commit 68090b5,
beside the extra DRC rules, the strict antenna reading and 2.4's sign-off
run. Commit 68090b5 differs from f7d90e1 in 2.5's ECO stage and area report, which CI does
not reach, and in documents.

Not run
-------

A whole ``make signoff`` of the eight releases from a clean checkout was
not run in this session (it takes over three hours). Releases 1.0 to 2.4
were rebuilt in the working build before 2.5 was added to it, and every
final DEF has the SHA-256 of its signed-off layout (2e0ed64e, 2cd98beb,
40444554, 378461ad, e531e2ce, 516094d8, 33cb75c9). Their sign-off
configurations and files did not change. Sign-off with the release bars
was run again on 2.2, 2.3 and 2.4 (above) and not on 1.0 to 2.1. No gate-level run with delays was made.
