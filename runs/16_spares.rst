Spare cells, runs 18 to 20
==========================

Release 2.1 lays release 2.0 out again with spare cells. Every run starts
from the derivative's synthesized netlist, which ``make spares-synth``
takes over and compares byte for byte, and from the same floorplan
(``1_floorplan.def`` equal to 2.0's). The spares are created by the spare
stage after global placement (``spares/insert.tcl``), at the places that
``spares/plan.py`` derives from the floorplan. All runs used four threads.

The plan was reviewed before the first placement with spares, and runs 18
to 20 use the fixed plan (Design review, section Release 2.1 spare cells).

Stage script faults before run 18
---------------------------------

The first three attempts stopped inside the spare stage or the detailed
placement on faults of the new script, not of the layout:

* dont_touch was set on the tie nets before their loads were connected,
  and the database then refused the connections (ODB-0373);
* the fixed status was asked for under the DEF's word, which the database
  does not take (it is FIRM there);
* clusters that the plan adds close together overlapped, and the
  placement check failed (DPL-0033). The stage now keeps a map of the
  sites that spares hold and packs round them.

Run 18: the first placement with spares
---------------------------------------

The plan covered every row point outside the channel blockages, with 98
clusters. The spare check on the placed layout failed::

    FAIL a cell at (1105.2, 58.6) is 205.0 um from the nearest spare flop, over 150
    FAIL a cell at (889.9, 54.8) is 190.0 um from the nearest spare mux, over 150

Both cells sit in the soft blockage beside the inner ends of lattice A's
and lane 2's SRAMs, on the south edge. The blockage keeps the placer out,
but the repairs may put buffers there, and they did. The plan now covers
the row points inside the blockages too, and puts clusters only outside
them. At the lattice's first offset that took 118 clusters. Of the
offsets tried in 40 um steps along the rows and up, 40 um along the rows
needed the fewest (110, 22 of them added beside the SRAMs' ends), and the
plan keeps it.

Run 19: 110 clusters and the register group
-------------------------------------------

The spare stage placed 2,282 cells (34,477 um2): 110 clusters, seven of
them with ring flops, and the register group at the centre of the
``ring_clk`` flops, (566.2, 1251.3). The spare check passed on the placed
layout, with every kind within 140 um of every standard cell by the grid
round the SRAMs.

Detailed placement moved the design's cells 2.4 um on average (209,222 um
in all) against 2.3 um (192,578 um) in release 2.0, from the same global
placement. The tree builder reached 7,774 ``clk`` sinks with 1.251 to
1.445 ns of latency, against 7,546 and 1.197 to 1.466 ns in 2.0.

The global route's own estimate gave +0.60 ns of setup at the slow corner
and +0.10 ns of hold at the fast one (2.0: +0.51 and +0.03 at this stage).
After the repairs and their incremental route, two gcell edges were each
one track over the adjusted capacity, with free tracks left under the real
capacity::

    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    violation type: Vertical congestion
        bbox = (597.6000, 849.6000) - (604.8000, 856.8000) on Layer -

Both edges lie above cluster 67, (643, 833), in the lattice region, and
the nets on them are the lattice's and its first complex multiplier's, not
the spares'. The global placement density at the cluster's place was not
high (about 55% over 60 x 60 um), so the cluster was left where the plan
puts it. The incremental reroute had stopped early, after 3 passes. A
global route with the reroute given 50 passes left the same two tracks,
so that setting was not kept. The detailed route ended with no violation.

Sign-off's timing on the routed layout before the ECO gave +0.587 ns of
setup and +0.056 ns of hold. The ECO stage added 99 hold buffers and the
antenna stage found no net to repair. The final layout is release 2.1.

=================== ============== ============== ==============
Figure              Release 2.0    Run 19         Source
=================== ============== ============== ==============
Setup, slow, func   +0.604 ns      +0.587 ns      sign-off
Hold, fast          +0.084 ns      +0.089 ns      sign-off
clk insertion, slow 1.444 ns       1.452 ns       clock report
clk skew, slow      0.347 ns       0.255 ns       clock report
clk sinks           7,546          7,774          clock report
Power               108.9 mW       111.0 mW       sign-off
Static drop         0.10%          0.12%          sign-off
Lattice region      70.7%          72.5%          region report
Register file slack +1.372 ns      +1.582 ns      region report
Cell area           --             1,300,364 um2  sign-off
Spare area          --             34,477 um2     spare check
=================== ============== ============== ==============

Run 20: a trial of spreading round the spares
---------------------------------------------

To see whether the two tracks came from cells that the legalizer pushed
aside, run 20 added an incremental global placement after the spares, so
that the design's cells spread round them. At the global route it was
worse on both counts: three tracks over the adjusted capacity and +0.48 ns
of setup. It was stopped there and the stage left as in run 19.

Sign-off and the project's checks
---------------------------------

The first whole run with the release bars on run 19 passed 30 checks and
failed two. Ten of the eleven planted faults could not run, because the
checks reached the layout through the copy's link to its build folder,
which sign-off's copy of the project does not carry with its large files;
and the configuration had no row in ``runs/signoff.csv`` yet. The checks
now read the layout by its paths from the project's root, and a faults
run caught 11 of 11. The excerpt of that first run::

    PASS  frozen       4 of 4 items passed, 321 s
    PASS  slack        39 of 39 items passed, 171 s
    PASS  ir           2 of 2 items passed, 587 s
    PASS  drc          3 of 3 items passed, 878 s
    PASS  lvs          10 of 10 items passed, 786 s
    FAIL  faults       1 of 11 items passed, 210 s
    SIGNOFF FAIL kirriemuir_ec_3lane_spares (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

The project's own checks on run 19 all passed: the spare check, the scan
shift through nine chains (7,985 flops), the unknowns-after-reset run,
the clock report at every corner, the region report, the floorplan and
scan check, equivalence of the final netlist with the RTL, the path report
and the hand-off views.

The whole ``--record`` run of sign-off on run 19 then ended::

    PASS  frozen       4 of 4 items passed
    PASS  faults       11 of 11 items passed, 255 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kirriemuir_ec_3lane_spares: 31 passed; not applicable: rebuilt, levels, record

Spare check on the final layout::

    kind        count   reach_um
    flop          228      135.0
    mux           244      130.0
    and           112      140.0
    tie_low       454      140.0
    ring_flop      22      105.0
    clusters 111, spare cells 2282, spare area 34477 um2, 2.65% of 1300364 um2
    spare flops in chains 250 of 250
    SPARES PASS
