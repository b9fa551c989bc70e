Two-lane floorplan and routing congestion
=========================================

With two lanes the floorplan keeps four SRAMs: lattice A on the south edge
and lattice B at three quarters of the height, both flush with the west
edge, and the lane SRAMs flush with the east edge, lane 0 in the north-east
corner and lane 1 at half the height. Each SRAM is 784 um long and blocks
routing below Metal5 over its whole length, so the four of them form walls
that every north-south wire has to pass at their ends.

We judged each change by a global route of the placed design with the
layer adjustments of the routing stage (Metal2 0.65, Metal3 0.5, 0.15
above) and read the overflowing gcells, the nets in them and the units that
those nets join.

Causes
------

The first two-lane placement overflowed on 8.2% of the die, up to 200%
near (43.2, 835.2) um (the router's message is in the tools' log excerpts,
tools/log_excerpts.rst).

Four causes showed in the overflowing gcells.

* Lane 1 was placed north of its own SRAM, whose pins face south, so its
  SRAM wires went round the SRAM's ends. Nets inside lane 1 were 11% of the
  overflow. The lanes were not held to their bands.
* The lattice region was sized from the synthesized flops, but every flop
  becomes a scan flop first. The region started at 58% and was placed at
  64%.
* The BIST pipeline's last stage for each SRAM was placed wherever its
  wires were shortest, for lattice B above the SRAM and for lattice A in the
  middle of the lattice. About 30% of the overflow was BIST wiring, much of
  it between those registers and the SRAM pins round the SRAM's ends.
* The SRAMs are flush with the core edge, and the 10 um margin outside the
  core was the only way round their outer ends. It overflowed beside
  lattice B (135%) and beside lane 1.

Fixes
-----

* Lanes below the top one are held to their bands by a region, and the out
  ports sit in the top band, where the combine stage has room.
* Region areas count each flop as its scan twin. The limit of 60% is read
  against the synthesized area, as before.
* The BIST stage for each SRAM joins that SRAM's region.
* Soft blockages of 80 um beside the inner end of each SRAM keep cells out
  of the channel mouths.
* The core margin is 60.48 um on the west and 100.8 um on the east. The
  east channel also carries lane 1's partial sums to the combine stage.

A routability-driven global placement was tried once on the way and gave
no gain (15,916 against 14,232), so it was dropped.

Results
-------

Trial global routes of the placed design, and the flow's own global route
stage (the last row):

================================= ========== =========== ========== =========
Layout                            Over 100%  Tightest    Overflow   WNS (ns)
================================= ========== =========== ========== =========
Plan as written                   8.2%       200%        33,496     -1.65
Lane 1 held, scan areas, out top  7.0%       135%        16,207     -1.43
Soft blockages at SRAM ends       6.1%       134%        14,232     -1.75
BIST stages by their SRAMs        4.1%       135%        8,993      -1.12
Core margins 40 um                0.9%       135%        1,618      +0.09
Core margins 60 um                1.6%       119%        1,406      +0.51
Metal5 core straps added          1.2%       113%        1,486      +0.48
After the clock tree              2.2%       120%        1,133      -0.06
East margin 100.8 um, keep-out 80 1.9%       118%        792        +0.43
Stage 8_global_route              --         --          801        +0.55
================================= ========== =========== ========== =========

Overflow counts tracks over the adjusted capacity. The router reported 627
gcell edges over the adjusted capacity by 801 tracks, every one of them
with free tracks left (tools/log_excerpts.rst).

What is left lies at the west end of lane 1's SRAM, where the lattice's own
north-south wires in its east part pass the SRAM. The lattice region has to
reach under lane 1's SRAM (its boundary is at 1210.68 um, the SRAM starts at
989.12 um), because west of the SRAM it would be over 70% full.

Open
----

Detailed routing has not been started, because 801 tracks of overflow are
left. The die grew from 1733 to 1874 um in width for the margins.
