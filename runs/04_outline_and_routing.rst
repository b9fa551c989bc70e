Outline at 1.5:1, last overflow and detailed routing
====================================================

Run 5 left a core of 1713.12 x 1145.34 um in a die of 1874.40 x 1168.02 um,
which is 1.605:1 where the requirement is 1.5:1 for the die itself, and 801
tracks of global-route overflow at the west end of lane 1's SRAM. This
record covers runs 6 to 9: the outline, two global-route trials on the
overflow, the detailed route, the ECO and the first whole sign-off run.

Outline
-------

The core keeps its size and utilization (51.8% at the floorplan). The north
and south margins grow from 11.34 to 52.92 um (14 rows each), which gives a
die of 1874.40 x 1251.18 um, 1.498:1. The SRAMs flush with the north and
south core edges (lane 0 and lattice A) now have a channel round their
outer side too. ``make check-floorplan`` holds the die's aspect to 1.5
within 0.01 as well as the core's. On the run 5 layout it fails, as it
should::

    PASS core aspect            1.496 (1713.12 x 1145.34 um), target 1.50
    FAIL die aspect             1.605 (1874.40 x 1168.02 um), target 1.50

The outline is frozen from here on.

Overflow
--------

A density map of the run 5 layout in 40 um bins showed the cause. The
channel west of lane 1's SRAM (the 40 um halo and the 80 um soft blockage)
held 3 to 11% of cells, as intended, but the lattice bins beside it were 80
to 100% full, against the placement target of 62%. The lattice region
reaches 220 um past the SRAM's west end, so every north-south wire of its
east part passes that end, next to the densest part of the lattice. The
overflow (vertical edges, 850 to 1000 um across and 400 to 640 um up) lay
there.

Two trials were allowed, each a full run from the floorplan to global
route with the new outline.

* Trial 1 held the lattice beside the channel to the placement density by
  a partial blockage at 62%, 120 um wide and reaching 120 um above and
  below the halo, and lowered the Metal2 and Metal3 adjustments to 0.55
  and 0.45, since the channel has few pins to reach. The hot spot at the
  SRAM's end cleared, but 613 tracks were left, now in a band of vertical
  edges at the SRAM's height from 250 to 950 um across. That is where the
  lattice's own north-south wires cross the SRAM's band.
* Trial 2 kept the blockage and gave the vertical layers more of their
  tracks: Metal2 0.45, Metal3 0.4, Metal4 0.1 (Metal5 stays at 0.15). That
  left 62 tracks on 62 edges, all of them horizontal, each over by one
  track.

Neither reached zero, so detailed routing started from trial 2 as it
stood. The router reported 56 edges over by one track each, all with free
tracks (tools/log_excerpts.rst).

The detailed route closed with no violation in 33 s on 8 threads, so the
remaining overflow cost nothing there.

Supply spacing
--------------

The first detailed route left 524 markers after seven rounds, all Metal5
spacing on VSS, such as one from (73.115, 166.630) to (75.045, 166.810) um
(tools/log_excerpts.rst).

Each lay under a TopMetal1 strap, in a gap of 0.18 um between a Metal5
core strap and the Metal5 landing of a rail's via stack. The grid builder's
offset places a strap's centre line, and the script had given it the
strap's lower edge, so every strap sat 0.7 um low, 0.27 um above the rail.
With the offset at the centre of the row the gap is 0.88 um on both sides,
and the second route closed clean.

Timing and ECO
--------------

Sign-off's timing groups on the routed layout (slack, electrical, clocks,
sdc, constrained, exceptions) all passed before any ECO, at +0.337 ns of
setup and +0.071 ns of hold. The ECO stage (``flow/eco.tcl``) reads
sign-off's parasitics of that run, repairs on them and routes the changes
again. With the 0.1 ns hold margin of the earlier stages it would have put
756 delay cells on 126 endpoints that sign-off passes, so the ECO keeps
0.03 ns. It mended 4 slews over the flow's 0.75 ns target (3 buffers, 4
cells resized) and padded 71 endpoints with 45 hold buffers. The router
closed that in 3 s with no violation.

Netlist names
-------------

The first whole sign-off run failed ``structure`` at once::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

Synthesis had named the tie net of the RTL's constant scan outputs after
``scan_out[0]``, and scan stitching had moved the port to a net of its own.
The DEF keeps both nets apart, but a netlist written from it joins them by
name. The final stage now renames an inner net that carries a port's name
(here to ``net_scan_out_0_``, as the netlist writer does), and the run was
started again.

============================ ========== ========= ========= ========== ===== ============
Layout                       Stage      WNS (ns)  Hold (ns) Overflow   DRC   Area (um2)
============================ ========== ========= ========= ========== ===== ============
Run 5                        global     +0.55     +0.10     801        --    1,249,996
                             route
Trial 1: die 1.5:1, lattice  global     -0.01     +0.10     613        --    1,259,783
at 62% by the channel,       route
Metal2 0.55, Metal3 0.45
Trial 2: Metal2 0.45, Metal3 global     +0.22     +0.10     62         --    1,264,984
0.4, Metal4 0.1              route
Strap offset mended          global     +0.25     +0.10     56         --    1,264,516
                             route
Same                         detailed   +0.337    +0.071    --         0     1,264,538
                             route
Same, after the ECO          ECO        +0.337    +0.084    --         0     1,264,881
============================ ========== ========= ========= ========== ===== ============

Slacks at global route are the flow's, on estimated wires, and those of
the last two rows are sign-off's. The ECO left setup as it was and raised
the least hold slack from +0.071 to +0.084 ns. The equivalence check proves the final netlist equal
to the RTL with ``scan_en`` low (``make equivalence-final``).

Sign-off
--------

The first whole run failed only ``record``, because ``runs/signoff.csv``
had no row yet. A second whole run with ``--record`` wrote it and ended::

    SIGNOFF PASS kirriemuir_ec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ================================================
Figure                   Value
======================== ================================================
Setup slack              +0.337 ns (slow corner)
Hold slack               +0.084 ns
Clock skew, latency      0.17 ns, 1.35 ns
Power at the workload    93.1 mW (typical corner)
Static drop              0.14% (1.7 mV), limit 3%
Router violations        0
DRC, LVS                 pass, main rules only
Die                      1874.40 x 1251.18 um, 64.5% utilization
Wire                     4,287 mm, 588,352 vias
======================== ================================================

The drop is fed over the 22 VDD and 23 VSS TopMetal1 straps, which are
the block's supply pins in the DEF.

Rebuilding
----------

The ECO reads sign-off's parasitics of the routed layout as it stands
before the ECO. When they are missing or older than the routed database,
make writes the final files from ``9_detail_route`` first and runs
sign-off's timing groups into ``build/signoff/timing``, and then goes on
through the ECO, so one command rebuilds everything::

    make final gds layout-picture

Open
----

The global route still ends with 56 tracks of overflow, each on its own
edge. The kit's extra DRC rules are left out of sign-off runs at this size
(``[decks] extra_rules = false``), and the antenna deck's stricter reading
of the SRAM pins has not been run.
