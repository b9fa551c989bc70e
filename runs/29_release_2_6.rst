Release 2.6 layouts and sign-off
================================

Release 2.6 mends two faults of core reset (specification, section Release
2.6 reset mends). Each change of the RTL needed a new synthesis, and each
synthesis gave another placement, so five layouts were made (runs 35 to
39). Run 39 is the release.

The runs
--------

Run 35 had the first form of the mends: the status request cleared by the
OR of the two synchronized resets, and the end of core reset taken from
the reset net. Synthesis warned that the OR in the request's clear could
pulse (``SV-265``), and it put ten clock gates, with their multiplexers
kept, on 57 ring registers, which 2.5's build of the same ring RTL had
left alone::

    2.5: [SEQ-011] 0 clock gates for 0 bits ... no gate for 57 bits in small sets
    35:  [SEQ-011] 10 clock gates for 57 bits, of which 57 keep a multiplexer

Its global route left 17 edges over the adjusted capacity, most round the
ring node and the BIST pins on the north edge. Run 36 took the request's
clear from a synchronizer of its own and turned inferred gating off
(``tools/synth_reset.tcl``), which gave 2.5's 94 gates back and 7 edges.

Run 37 took in the fixes of the review (design review, section Release
2.6 reset mends) and 2.6's constraints. Its layout met timing after the ECO
(+0.062 ns, hold +0.079 ns), but sign-off's crossings check failed::

    FAIL  crossings    7 of 8 items passed
          fail reset/rst_n: rst_n to u_bist.g_sram[0].g_present.en_p: stage 1 of 2
          (u_bist.g_sram[0].g_present.en_p) must feed one flip-flop of its own clock
          and nothing else ... and 11 more

``reset_exit`` was ``rst_n & ~reset_q``, so the reset net reached the data
inputs of the ``A_BIST_EN`` registers, the clear's registers and the status
wait. It now comes from two registers that core reset clears, one cycle
later, and the clear starts at the fourth edge after core reset.

Run 38 had that RTL. Its placement spread ring registers over the die
(40 ring_clk flops below y = 1000 um at global placement,
none in 2.5), so the spare plan put ring flops in 34 clusters instead of 8::

    FAIL spares take 3.01% of the standard-cell area, outside 1.5% to 3.0%

and its global route left 70 edges over the adjusted capacity, 36 of them
in the west margin beside lattice B, where ring and BIST wires went round
the SRAM. Run 39 holds the ring node to a region in the north band
(``reset/global_place.tcl``), with the same netlist: ring flops in 10
clusters, spares at 2.81%, and 21 edges over the adjusted capacity after
the global route's repairs (2 before them), spread over the lanes and the
lattice.

====== ============= ========= ======== ============ ============ ===========
Run    Stage         Setup     Hold     Edges over   Spares       Crossings
                     (ns)      (ns)     capacity
====== ============= ========= ======== ============ ============ ===========
35     before ECO    +0.128    +0.060   17           --           --
36     before ECO    -0.015    +0.063   7            --           --
37     final         +0.062    +0.079   10           --           fail
38     before ECO    -0.370    +0.049   70           3.01%, fail  pass
39     final         +0.217    +0.081   21           2.81%        pass
====== ============= ========= ======== ============ ============ ===========

Setup and hold are sign-off's at the slow and fast corners, before the ECO
on the routed layout or on the final layout.

Sign-off
--------

``signoff run signoff/kirriemuir_ec_3lane_160_reset.toml --record`` on
run 39 (final DEF SHA-256 940e2cbf) passed 30 checks and failed one::

    PASS  crossings    8 of 8 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    ERROR faults       13 of 14 items passed
          error bist_mode_cleared_by_core_reset: the command fails without the fault
    figures: ... power_mw=99.485 period_ns=6.25 setup_slack_ns=0.21665 hold_slack_ns=0.08079
    SIGNOFF FAIL kirriemuir_ec_3lane_160_reset (not signed off): 30 passed; failed: faults

The planted fault's command runs the bench in sign-off's copy of the
project, which leaves out built files over 1 MB, and the ``config`` case
(1.2 MB) was among them, so the bench failed without the fault too. The
fault now names that file under ``needs``, and the faults check was run
again alone (``signoff run ... --only faults``), which ended ``PASS faults
14 of 14 items passed``. Then ``make reset-signoff-run
SIGNOFF_FLAGS=--release`` on the same layout ended::

    PASS  faults       14 of 14 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS kirriemuir_ec_3lane_160_reset: 32 passed; not applicable: rebuilt, levels

Figures of the recorded run: setup +0.217 ns
(slow corner, func), hold +0.081 ns, 99.49 mW at the workload (typical
corner), worst static drop 0.13%, 68,906 cells after synthesis, clock skew
0.170 ns at the slow corner by sign-off.

The project's own checks
------------------------

============================== =================================================
Check                          Result
============================== =================================================
``make reset-check``           SPARES PASS, 113 clusters, 2,328 spare cells,
                               35,439 um2, 2.81% of the cell area
``make reset-scan``            SCAN SHIFT PASS, nine chains, 8,011 flops
``make reset-xcheck``          XCHECK PASS
``make reset-clocks``          clk insertion 1.531, 0.984, 0.665 ns and skew
                               0.352, 0.226, 0.146 ns (slow, typical, fast),
                               7,788 sinks with 10 SRAM clock pins
``make reset-region``          1,112 register-file cells inside the lattice
                               region, +0.994 ns on paths into the file
floorplan check                28 items pass: 55.40% at the floorplan, core
                               aspect 1.460, die aspect 1.504
``make reset-equivalence``     the final netlist equals the RTL
``make reset-paths``           lane 1 to lane 2 +0.361 ns, lanes to the combine
                               stage +0.819 ns, BIST to lane 2 +4.541 ns, lane 2
                               to BIST +3.275 ns
``make reset-gates``           94 enables, worst setup slack +1.062 ns
``make reset-handoff-check``   views within 0.010 ns of the block at each
                               corner, 13 register rows agree with the RTL
``make reset-unit``            ctrl_tb, ring_tb, ring_status_tb and
                               core_reset_tb pass
``make reset-mutants``         19 mutants, 16 killed, 3 survivors with their
                               reasons (verification, section Release 2.6)
============================== =================================================

Not done
--------

* The global route of run 39 misses the target of no edge over the
  adjusted capacity, with 21 edges after its repairs. Every edge has real
  tracks free, and detailed routing closed with no violation. No trial
  aimed at them was made for 2.6, and 2.5's trials (record 27) found no
  setting that cleared such edges.
* No gate-level run with delays, and no run of the kit's extra DRC rules
  or the strict antenna reading on 2.6's GDS.
