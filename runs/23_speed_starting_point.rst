Release 2.3 at 160 MHz: where the time goes
===========================================

Before anything changed for release 2.4, we timed 2.3's routed layout
(run 24) at 6.25 ns with sign-off's timing alone: ``make
speed-base-timing``, which runs ``signoff run
signoff/kirriemuir_ec_3lane_160_base.toml --only slack`` with its own
``--out`` (``build/speed/base_timing``). That configuration is 2.3's
files under the 160 MHz limits and constraints. ``make
speed-base-classes`` then sorts every max-delay endpoint of the slow
corner in func into a class and splits the worst three paths of each
(``speed/classes.py`` on sign-off's endpoint list, ``speed/paths.tcl`` on
sign-off's layout, parasitics and constraints, whose slacks it matches
to the picosecond).

Sign-off's verdict on the slack check::

    FAIL  slack        38 of 39 items passed, 117 s
          fail setup/func/slow_1p08V_125C: -0.53928 ns (at least 0),
          u_lattice.hand_carrier[0]$_DFFE_PP0P_/Q to u_lattice.u_cmul_0.b_reg[3]$_DFF_PP0_/D;
          244 of 16854 endpoints miss, by 32 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.53928 hold_slack_ns=0.088781

Hold (+0.089 ns), the shift mode and every port met. The classes below
count every max-delay check of the slow corner in func (16,974 setup,
7,629 recovery and 109 output checks on 24,592 endpoints), which is why
their endpoints add up to more than sign-off's 16,854 setup endpoints.
120 endpoints are timed in two path groups and keep the worse slack.

=================================== ========= ========== ======== =======
Class                               Endpoints Worst (ns) TNS (ns) Failing
=================================== ========= ========== ======== =======
register-file read into operands    384       -0.539     -6.316   26
multipliers, product and accumulate 466       -0.152     -3.253   42
power, reciprocal, scaler           1,946     -0.145     -0.532   8
lanes' MACs and updates             8,898     -0.380     -19.634  136
lane 1's hand-in to lane 2          80        -0.106     -0.210   3
SRAM pins                           1,346     -0.152     -0.924   11
combine and rounding                548       -0.180     -0.882   15
input and output ports              393       +1.259     0.000    0
clock-gate enables                  93        +0.925     0.000    0
ring, BIST and control              3,696     -0.109     -0.245   3
lattice schedule and input stage    6,742     +0.057     0.000    0
total                               24,592    -0.539     -31.995  244
=================================== ========= ========== ======== =======

The worst path of each class, in ns. Cells include clock-to-output and,
at a port, the driving cell. A wire's load-dependent delay is counted in
its driver, so the wire column holds only the delay along the wire.
Skew is the capture latency less the launch latency. The cycle is
6.25 ns and the uncertainty 0.2 ns in every row.

==================== ==================================== ====== ====== ======= ====== ===== =====
Class                Endpoint                             Slack  Launch Capture Skew   Cells Wires
==================== ==================================== ====== ====== ======= ====== ===== =====
ports                ``u_input.ref_carrier[1]``           +1.259 1.658  1.478   -0.180 0.549 0.014
ports (output)       ``out_tdata[21]``                    +1.296 1.713  1.658   -0.055 1.445 0.054
SRAM pins            ``u_lane[2].dout_q[10]``             -0.152 1.637  1.484   -0.154 5.727 0.006
clock-gate enables   ``u_lane[1].u_s_acc_gate``           +0.925 1.691  0.830   -0.862 3.851 0.166
register-file read   ``u_lattice.u_cmul_0.b_reg[3]``      -0.539 1.628  1.470   -0.158 6.018 0.069
multipliers          ``u_lattice.u_cmul_1.imag_part[30]`` -0.152 1.642  1.453   -0.189 5.750 0.044
power, recip, scaler ``u_lattice.u_recip.power_reg[0]``   -0.146 1.612  1.447   -0.165 5.801 0.027
lane hand-in         ``u_lane[2].m1_ii[27]``              -0.106 1.678  1.523   -0.155 5.674 0.079
lanes                ``u_lane[1].m1_qi[21]``              -0.380 1.769  1.484   -0.285 5.790 0.068
combine              ``u_combine.hb_s[4]``                -0.180 1.666  1.555   -0.112 5.800 0.086
ring, BIST, control  ``u_bist.bist_dout[9]``              -0.109 1.745  1.481   -0.264 5.270 0.183
lattice, input stage ``u_lattice.a_din[27]``              +0.057 1.615  1.453   -0.163 5.515 0.032
==================== ==================================== ====== ====== ======= ====== ===== =====

Every class that misses does so in its cells: 5.3 to 6.0 ns of logic
against 6.25 ns, with wires under 0.2 ns and the capture clock 0.11 to
0.29 ns early. The register-file read into multiplier 0's ``b`` operand
is the worst, from the sequencer's ``hand_carrier`` through the
``w0_value`` multiplexer, the write-through and the 16-to-1 read
multiplexer, with its capture clock 0.158 ns early. The lanes' worst
runs from ``update_issue`` through the full-rate multiplier's operand
multiplexer and its 16 x 16 product. The SRAM class is the lanes' read
data into ``dout_q``, behind the SRAM's own clock-to-output.

Synthesis' own estimate of 2.3's netlist (``synth_estimate.txt``, written
at 7.142 ns) puts its latest path, from the schedule registers into the
reciprocal's ``power_reg``, 0.143 ns before its edge, so 0.75 ns late at
6.25 ns. Its netlist read back and timed as written is no guide: the
resets' and selects' fan-outs are not yet buffered there, and the
reset alone reads 367 ns late.

The class table is the reason for every change of release 2.4
(specification, section Release 2.4 160 MHz). No class misses by a wire
or by the tree, and none by more than 0.54 ns, so the first step was a
new synthesis at 6.25 ns (record 24).

Files: ``build/speed/base_timing`` (sign-off's output),
``build/speed/classes/base/classes.txt`` and ``paths.txt``.
