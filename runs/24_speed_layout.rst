Release 2.4 layout at 6.25 ns
=============================

Three layouts of 2.3's RTL at 6.25 ns, each from a new synthesis with
the 160 MHz constraints (``constraints/kirriemuir_ec_160.sdc``), on
2.0's floorplan and outline with 2.1's spare stage and 2.2's pins, four
threads each. Each idea was judged at global route, and a layout went to
detailed routing only with setup met at global route and sign-off's
timing to follow. Runs 27 to 29 are rows of the table in Layout runs.

Run 27: synthesis alone
-----------------------

The released flow unchanged, with 2.3's RTL synthesized at 6.25 ns at
synthesis' medium effort. Synthesis estimated a miss of 0.09 ns
(``FLOW-040``) and suggested high effort. After the flow's repairs the
global route had setup +0.18 ns and hold +0.10 ns (the flow's figures),
and it left four gcell edges one track over the adjusted capacity, all in
a row at y = 850 um across x = 490 to 605 um. Sign-off's timing after
detailed routing, before any ECO::

    PASS  electrical   19 of 19 items passed, 117 s
    PASS  slack        39 of 39 items passed, 117 s
    setup_slack_func_slow_1p08V_125C_ns 0.195524, hold_slack_ns 0.076326 (fast)

Every class of record 23 met (``speed/classes.py`` on that run): the
register-file read +0.552 ns, multipliers +0.359 ns, lanes +0.221 ns and
the SRAM read into ``dout_q`` +0.196 ns. Timing needs no RTL change.

The four edges lie where 2.3's eight lay. The cell density in 36 um bins
there is 83 to 94%, against 70% over the lattice region, and the cells
are those of ``u_cmul_0``, ``u_cmul_1`` and ``u_power`` with the register
file's read multiplexers. 2.3's trials at lower placement density had
moved the whole core and left this cluster as dense.

Run 28: routability-driven placement
------------------------------------

Synthesis at high effort (``tools/synth_160.tcl``, 68,734 cells against
70,207, estimate met with +0.01 ns), and global placement with
``-routability_driven`` beside ``-timing_driven``. The placer raised its
target density to 0.72 where it saw congestion, and the global route
left seven edges over capacity, now in a column at x = 555 to 569 um,
y = 763 to 842 um, still inside the cluster. Setup at global route fell
to +0.09 ns and the area was 36,000 um2 above run 27's, in repairs. Not
routed.

Run 29: padding on the multipliers (released)
---------------------------------------------

High-effort synthesis as in run 28, and timing-driven placement as in
2.3, with one site of padding on each side of the 15,426 cells of
``u_cmul_0``, ``u_cmul_1`` and ``u_power`` (``speed/global_place.tcl``).
The register file's read multiplexers get none, so that its read stays
short. The global route reported no edge over the adjusted capacity,
with setup +0.11 ns and hold +0.10 ns. After detailed routing sign-off
gave setup +0.125 ns and hold +0.066 ns, and after the ECO stage (7 cells
resized and 1 buffer for slew, 8 resized for setup, 47 resized and 121
buffers for hold) and the antenna stage::

    PASS  slack        39 of 39 items passed, 104 s
    PASS  power        4 of 4 items passed, 160 s
    PASS  clocks       16 of 16 items passed, 242 s
    figures: power_mw=101.84 period_ns=6.25 setup_slack_ns=0.12494 hold_slack_ns=0.086349

=================================== ========= ========= =========
Figure                              Run 27    Run 28    Run 29
=================================== ========= ========= =========
Synthesis effort                    medium    high      high
Cells after synthesis (synthesis)   70,207    68,734    68,734
Edges over capacity, global route   4         7         0
Setup at global route (flow)        +0.18     +0.09     +0.11
Area at global route (um2)          1,532,659 1,568,599 1,544,244
Setup, sign-off, routed (ns)        +0.196    --        +0.125
Hold, sign-off, routed (ns)         +0.076    --        +0.066
=================================== ========= ========= =========

Sign-off's slacks at every corner in both modes, for run 27 after
detailed routing (no ECO) and for run 29 as released (record 25):

===================== ======= =======
Slack (ns)            Run 27  Run 29
===================== ======= =======
Setup, func, slow     +0.196  +0.125
Setup, func, typical  +1.681  +1.576
Setup, func, fast     +1.948  +1.913
Hold, func, slow      +0.203  +0.234
Hold, func, typical   +0.129  +0.143
Hold, func, fast      +0.076  +0.086
Setup, shift, slow    +20.336 +20.209
Setup, shift, typical +21.721 +21.629
Setup, shift, fast    +22.484 +22.422
Hold, shift, slow     +0.203  +0.234
Hold, shift, typical  +0.129  +0.143
Hold, shift, fast     +0.076  +0.086
===================== ======= =======

Run 29 was released, because it is the only one with a clean global
route. Its setup is 0.07 ns below run 27's, and the difference is in the
SRAM read into ``dout_q`` (+0.125 against +0.196 ns), whose path is the
macro's 5.49 ns clock-to-output, two inverters and the flop's setup:
the clock tree put lane 1's SRAM 0.05 ns after its ``dout_q`` in run 29.
Every other class keeps at least +0.30 ns (record 25).

Not run: a fourth layout with medium synthesis and the padding, since
the SRAM read does not depend on synthesis, and a useful-skew stage on
``dout_q``, which the margin does not need.
