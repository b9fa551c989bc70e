Release 2.6: assertions across core reset, and the global route
================================================================

Two things were open on release 2.6 as run 39 left it. The lanes' SRAM
schedule assertion failed after a core reset shorter than a slot in
traffic, and the BIST pipeline's after a test-mode pulse that met no
clock edge. The global route left 21 gcell edges over the adjusted
capacity after its repairs, against 4 in 2.5. Both went into one change
of the layout (runs 40 to 43), which was signed off again.

Assertions
----------

The assertions that look back with ``$past`` used ``disable iff
(!rst_n)``, which reads the reset at the current edge only. A slot cut by
a core reset kept its ``$past(slot_start, k)`` after the reset, and since
2.6 resets ``clear_active`` to 0 and starts the clear at the fourth edge
after core reset, the antecedent could hold again at the first edges out
of reset. With the new ``core_reset`` sweep (756 resets of 1 to 27 cycles
from each cycle of a slot) on run 39's RTL::

    [55234000] %Error: kirriemuir_ec_lane.v:548: Assertion failed in
               kirriemuir_ec_tb.dut.u_lane[2].schedule[4]

at both clock periods and in four-state simulation. With the run kept
going, 231 of the 756 trials fired it, those released within 21 cycles of
the slot start. The new ``bist`` reset 12, a test-mode pulse with every
SRAM in use, stopped on the BIST pipeline's access check
(``kirriemuir_ec_bist.v:242 ... u_bist.access_check[0].present``).

A forward property (``slot_start |-> ##k ...``) would have let ``disable
iff`` cover the whole attempt, and the four-state simulator honoured that,
but Verilator 5.046, which sign-off runs, refuses a sequence in an
implication and checks ``disable iff`` at the edge only. Each module now
counts the falling edges of its ``rst_n`` in the pass action of an
assertion clocked on that edge, and each assertion that reads ``$past``
requires the count to be unchanged over its history. A first form kept
the count in an ``ifndef SYNTHESIS`` block, which sign-off's design check
refused::

    fail rtl/tool_switches: 1 places where one tool reads other code than
         another, assertions aside: ... `ifndef SYNTHESIS

Synthesis refuses an assertion action that writes a variable
(``SV-026``), so 2.6's synthesis script and its equivalence reference now
leave assertions out. The netlist is byte for byte run 39's (SHA-256
c4fe78d6...), and so is the equivalence reference.

Global route
------------

At run 39's global route the setup repair, with four endpoints inside its
0.05 ns margin, sized all cells together and resized 7,342 of them (4,943
up), rebuilt 720 cones and swapped 509 buffers for 394::

    [INFO RSZ-0051] Resized 7342 instances: 4943 up, 0 up match, 2399 down, 0 VT
    [INFO GRT-0752] Incremental routing of 16 nets left an overflow of 258. Rerouting
                    them with the nets around the congestion, in up to 3 passes.
    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks

The first route of the same placement had left 2 edges. 2.5's repair
resized 2,475 cells, and its incremental update then ran up to 50 passes
down to 4 edges. The 21 edges were spread over the three lanes and the
lattice, each one track over, so no region stood out.

The trials started from run 39's clock-tree database, which the unchanged
netlist leaves valid:

* Run 40 gave the incremental update ``-congestion_iterations 50``. It
  still ran up to 3 passes and left 21 edges.
* Run 41 routed again in full after the incremental update. It left 4
  edges, each one track over on a horizontal edge in lane 1's and lane 2's
  bands, with real tracks free.
* Run 42 gave that full route 100 rounds, and it left the same 4.

Run 43 is the release, built by commit 73593ae with the full route in
``reset/global_route.tcl``. Its stages up to the clock tree are run 39's,
and its global route is run 41's.

====== ======================================= ========= ======== ==========
Run    Change                                  Setup     Hold     Edges over
                                               (ns)      (ns)     capacity
====== ======================================= ========= ======== ==========
39     2.6 as first signed off                 +0.23     --       21
40     incremental update, 50 rounds           +0.19     --       21
41     full route after the repairs            +0.21     --       4
42     full route, 100 rounds                  +0.21     --       4
43     run 41 to the end (release)             +0.213    +0.080   4
====== ======================================= ========= ======== ==========

The slacks of runs 39 to 42 are the flow's on ``clk`` after the global
route. Run 43's are sign-off's on the final layout. Before the ECO it read
+0.027 ns setup and +0.035 ns hold. The ECO resized 211 cells and put in
67 hold buffers.

Sign-off
--------

The work ran on a new machine. Run 39 and release 2.5's layout were first
rebuilt there from commit fe2c183 with their final DEFs unchanged
(940e2cbf and 49a83fc3).

``signoff run signoff/kirriemuir_ec_3lane_160_reset.toml --record`` on
run 43 (final DEF SHA-256 79f6fd7e) wrote the figures and passed 30
checks. Its faults check failed on two planted faults that need files
which this machine had not built yet: release 2.0's final layout and 2.6's
hand-off views::

    ERROR faults       14 of 16 items passed
          error handoff_dropped_arc: the command fails without the fault: ...
          error spares_on_release_2_0_layout: the fault's build failed ...
          cp: cannot stat 'build/3lane/flow/final.def'

With release 2.0's layout rebuilt (final DEF 40444554, as before) and 2.6's
hand-off views made, ``make reset-signoff-run SIGNOFF_FLAGS=--release`` on
the same layout ended, in 19.5 minutes::

    PASS  faults       16 of 16 items passed, 257 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=99.495 period_ns=6.25 setup_slack_ns=0.21301 hold_slack_ns=0.080467
    SIGNOFF PASS kirriemuir_ec_3lane_160_reset: 32 passed; not applicable: rebuilt, levels

The two new planted faults were caught with ``Assertion failed in
kirriemuir_ec_tb.dut.u_lane`` and ``... dut.u_bist``. Setup in the shift
mode is +20.69 ns at the slow corner, and the static drop is 0.13% on VDD
and 0.10% on VSS.

The project's own checks
------------------------

============================== =================================================
Check                          Result
============================== =================================================
``make reset-check``           SPARES PASS, 113 clusters, 2,328 spare cells,
                               35,439 um2, 2.81% of the cell area
``make reset-scan``            SCAN SHIFT PASS, nine chains, 8,011 flops
``make reset-xcheck``          XCHECK PASS, 896 clk cycles, no unknown output
``make reset-clocks``          clk insertion 1.532, 0.981, 0.664 ns and skew
                               0.361, 0.229, 0.149 ns (slow, typical, fast),
                               7,788 sinks with 10 SRAM clock pins
``make reset-region``          812,067 um2 (762,884 um2 of rows), 76.1% full,
                               peak 100% in a 20 um bin, 1,112 register-file
                               cells inside, +0.977 ns on paths into the file
``make reset-floorplan-check`` all items pass
``make reset-equivalence``     the final netlist equals the RTL
``make reset-paths``           lane 1 to lane 2 +0.380 ns, lanes to the combine
                               stage +0.820 ns, BIST to lane 2 +4.541 ns, lane 2
                               to BIST +3.238 ns
``make reset-gates``           94 enables, worst setup slack +1.036 ns
``make reset-handoff-check``   views within 0.010 ns of the block at each
                               corner, 13 register rows agree with the RTL
``make reset-sim``             12 runs pass in 6.1 s (four-state: 7.3 s)
``make reset-bench-on-2-5``    2.5's RTL fails the ``bist`` run, as it must
``make reset-unit``            ctrl_tb, ring_tb, ring_status_tb and
                               core_reset_tb pass
``make reset-mutants``         19 mutants, 16 killed, the same 3 survivors
                               as before (verification, section Release 2.6)
============================== =================================================

Other readings
--------------

The kit's extra DRC rules, run as for releases 2.3 to 2.5 from a copy of
the configuration without ``[decks]``, without faults and without the
frozen table, on run 43's GDS (final DEF 79f6fd7e), passed in 1,520 s,
and every marker database (front end, back end, wells and the six parts
of the extra rules) is empty::

    PASS  drc          3 of 3 items passed, 1520 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

The kit's antenna deck read strictly (``make antenna-strict
ANTENNA_GDS=build/reset/flow/final.gds``) on a GDS streamed from the same
final DEF found no marker::

    PASS strict antenna: 0 markers in 31 rules

CI
--

``.ci/run`` with an empty HOME, from a clean clone of commit 6e42c22,
passed its 36 steps in 2,210 s (36.8 minutes), beside the release run of
sign-off and a layout build of release 2.0. Later commits change
documents only.

Not done
--------

* The global route still misses the target of no edge over the adjusted
  capacity, with 4 edges, release 2.5's figure. More rounds did not clear
  them, and no placement change was tried.
* No gate-level run with delays. The short resets fall in the first half
  of a cycle only.
* At 7.142 ns the ``config`` run fails on its ``hold_phase`` window, which
  the case generator draws for 6.25 ns, on run 39's bench as on the new
  one. 2.6 is signed off at 6.25 ns.
* ``lane_tb``, an older unit bench, leaves ``scan_en`` open, so its
  four-state runs check the lanes' hold assertions vacuously. It was not
  changed.
* Sign-off was not run again on releases 1.0 to 2.5, and the whole ``make
  signoff`` of the nine releases was not run.
