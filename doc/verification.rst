Verification
============

The block is verified against a bit-exact reference model written from the
specification (``model/kirriemuir_ec.py``). The model consumes cycle-stamped
beats, applies the input rules itself and returns the cancelled outputs in
order. ``make model`` runs its self-test and regenerates the cases in
``tests/cases/``, which hold each run's stimulus and expected outputs.

Testbench
---------

The top-level testbench (``tb/kirriemuir_ec_tb.sv``) drives the ports only.
Every run compares each cancelled beat bit-exactly with the model and checks
its latency against the 36-cycle bound. ``make sim`` runs all of them in
two-state simulation, and ``make sim-four-state`` in four-state simulation.
The node address strap is 0x2D unless the run's case gives another.

================ ==========================================================
Run              What it checks
================ ==========================================================
``workload``     four carriers, one sample every 28 cycles on each stream,
                 no drop; prints the sample interval and the latency, and
                 gives the activity for power
``converge``     synthetic 16-tap echo, cancellation depth of at least
                 30 dB (specification, section Cancellation depth)
``jitter``       spacings of 28 to 60 cycles and gaps, same-cycle and
                 missing references
``core_reset``   core reset alone in mid-traffic, beats at the first edges
                 after it, drop counts, ring registers kept, reset with
                 ``test_mode`` high, core reset while the ring is in reset
``ring_reset``   ring reset in mid-frame and in mid-traffic, a frame at
                 the first edge after it ends, defaults published, writes
                 during a publish
``bist``         BIST entry and exit in mid-traffic, accesses from exactly
                 192 cycles on, all four SRAMs and the empty selects
``floor``        FLOOR of 0 with a one-LSB reference
``rules``        drops by the 28- and 112-cycle rules on both streams,
                 stale flags, same-cycle pairs, SAT_COUNT, the whole
                 register map, frames for other nodes
``config``       STEP and FLOOR written in mid-traffic, accepted only as a
                 switch at one sample boundary
``stress``       saturation in the lattice, the coefficients and the output
``stress_2``     the same traffic drawn from a second seed
``counters``     RX_DROPS and REF_DROPS driven to 0xFFFF and held there,
                 at node address 0x12, with the register map and frames
                 for other nodes at that address
================ ==========================================================

In the ``counters`` run ``bist_en`` holds the core not ready while both
streams carry a beat in every cycle, so that every beat is dropped. Floods
of 65,534, 1 and 300 beats must read 0xFFFE, 0xFFFF and 0xFFFF on both
counters, and traffic with overruns after the session must leave them at
0xFFFF. Node address 0x12 is the inverse of 0x2D in every bit.

The SRAMs are simulated with a model of our own
(``tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv``), written from the macro's
data sheet and its Liberty. Read data appears 1.85 ns after the rising edge,
the smallest clock-to-output of the fast corner, and ``A_DOUT`` holds the
previous word until then. The model reports an error when a functional
access reads and writes in one cycle, because the SRAM schedules of the
specification give each cycle a read or a write, never both. Sign-off's
function checks, both benches and the lane unit test use it.

Unit tests for the register file, the reciprocal, the lanes, the combine
stage, the ring node and the control unit are described in the unit tests'
own page (Unit tests). The combine stage's test drives SAT_COUNT past
0xFFFF, which the testbench cannot reach in its time budget (about 1.8
million cycles).

Results
-------

Every run passes in both simulators. The twelve runs take 1.8 s in
two-state simulation (``make sim``, 38 s with its build) and 5.7 s in
four-state simulation (``make sim-four-state``). ``make unit`` passes, the
combine stage's test with 81,402 outputs of which 65,835 clamped.

The whole sign-off run of run 13 (Layout runs, record 10) gave:

======================= ====================================================
Check                   Result
======================= ====================================================
bench                   every run passes, 1.9 s of simulation for all twelve
                        against a budget of 40 s
coverage                100% of lines (1,186), 99.8% of branches (479 of
                        480)
mutants                 28 of 30 caught, 20 of 20 in control logic
gatesim                 every run passes on the synthesized and the final
                        netlist, from three random starts and from all ones
equiv, rtl              the final netlist equals the synthesized one and
                        the RTL
faults                  7 of 7 planted faults caught
======================= ====================================================

Two checks of the project's own complete the picture. ``make scan-shift``
shifts patterns through all nine chains of the final netlist (6,559 flops,
each on exactly one chain, no chain mixing clocks) and asserts that
``scan_en`` is stable around the shift clock, which is the reason for the
multicycle exception on ``scan_en`` in the layout's constraints.
``make xcheck`` runs the RTL four-state from unknown registers and checks
that no control output is unknown after reset, over 762 cycles with samples
and a ring frame. Both pass on run 13.

The missed branch is the clamp of the reciprocal's Newton step
(``refined[15]``), which only an input of zero could reach, and the lattice
floors every power at 1 first.

Mutants
-------

The mutant of lane 1's read enable stuck high (``read_cycle`` stuck at 1 in
``sram_ren``) survived the kit's SRAM model, because the write-through words
it reads are never used. The new model's check of a read and a write in one
cycle catches it in the first write of every slot.

Two mutants survive. Each was also written into a copy of the RTL and run
through the bench with both SRAM models, before ``stress_2`` and
``counters`` were added, and sign-off's mutant run then found each passing
all twelve runs.

* Lattice SRAM A's ``A_CLK`` inverted (mutant 12). Every input of the SRAM
  comes from rising-edge registers, so the SRAM takes the same access half
  a cycle early. Its reads are never in adjacent cycles (specification,
  section Modulo table), and the word of a read presented at edge ``k`` is
  taken into ``sram_a_q`` at edge ``k+2``, so the same words arrive for any
  clock-to-output below one and a half periods. The copy passed all ten
  runs with both models. The same change on the lane SRAMs, whose reads are
  back to back, fails every run, so a wrong edge is seen where the schedule
  allows it. In silicon the fault halves the time for the SRAM's inputs,
  which timing sign-off checks.
* The reset of the lattice's per-carrier ``hi16(w0)`` register removed
  (mutant 20). The register of carrier ``c`` is loaded by the hand-back of a
  sample of ``c`` in cycle 22 of its slot and read in cycle 28 after the
  frame start that admits the same sample, which is never earlier than the
  slot start. A core reset or the datapath clear after BIST in between also
  removes the admitted sample, so the value that reset would leave is never
  read. The copy passed all ten runs from zero starts and five of them from
  all-ones and random starts.

Own checks
----------

Besides the scan shift and the unknowns-after-reset checks above, three of
the project's own checks read the layout. ``make check-floorplan`` compares
the placed layout with the floorplan settings (outline, SRAM places and
halos, pin sides, layers and scan chains), ``make clock-report`` measures
the insertion delay and skew of each clock at the three corners, and
``make region-report`` gives the density of the lattice region and fails
when a register file cell lies outside it.

Every check is shown to fail by a fault that sign-off plants in a copy of
the project and its build folder (``signoff/faults.toml``). The check must
pass on the copy as it is and fail with the fault, printing the message in
the table. The scripts and the patch that make the bad inputs are in
``tests/faults/``. The faults name their layout files through ``NETLIST``,
``PLACED`` and ``CLOCK_LAYOUT``, and only files that no layout stage rule
makes, because make would otherwise try to rebuild the stages in the copy.

======================== ================================ ==================================
Check                    Bad input                        Message
======================== ================================ ==================================
``make scan-shift``      scan inputs of the first and     ``795 of 6559 flops are on no
                         last flop of chain 0 swapped in  chain``
                         the final netlist
``make scan-shift``      scan enable of the last flop of  ``shift run failed``, 796 errors
                         chain 0 tied low in the final    on chain 0
                         netlist
``make xcheck``          reset taken off ``bist_dout`` in ``bist_dout is xxxxxxxxxxxxxxxx``,
                         a patched copy of the RTL        762 unknown outputs
``make check-floorplan`` ``out_tvalid`` moved to the west ``misplaced: {out_tvalid (west)}``
                         edge of the placed DEF
``make clock-report``    four delay cells in front of the ``FAIL slow clk skew 2.617 ns over
                         clock pin of one register file   0.600 ns``, and the skew fails at
                         flop in the final database       the other corners too
``make region-report``   one register file flop moved     ``FAIL register file: 1 of 1109
                         into lane 1's band in the placed cells outside the lattice region``
                         DEF
======================== ================================ ==================================

The swapped scan inputs are caught when the chains are traced, before any
simulation. A tied scan enable leaves the chains whole, so only the
simulated shift sees it. The messages above come from the run of the
faults alone (``signoff run ... --only faults``) at commit ea6bb78, on the
routed layout then in the build folder. That run took 295 s.

SRAM access rules
-----------------

The SRAM data sheet allows no access at the edge before and the edge after
``A_BIST_EN`` changes. The RTL as first frozen made one at each: the first
BIST access, presented exactly 192 cycles after ``bist_en``, reached the
SRAM at the first edge with ``A_BIST_EN`` high, and the lane SRAMs' clear
after BIST wrote at the first edge with it low. The bench's SRAM model
checks the rule, and on that RTL the ``bist`` and ``counters`` runs fail
with ``access next to the A_BIST_EN change``. The RTL was changed for it
(commit 8741640: ``A_BIST_EN`` rises on the switch, and the clear waits one
cycle), and every run passes. The control unit test checks the new edges.

The model judges its rules from the first edge at which the macro is idle
in functional mode, as it is under reset. Sign-off's gate simulation
starts the netlists from random and all-ones registers, and before reset
has acted those show an ``A_BIST_EN`` that falls beside a random access,
which failed all 24 gate-level runs until the model waited for that edge.

Known limits
------------

* The testbench cannot reach 65,535 saturated outputs in its time budget,
  so SAT_COUNT's top is checked only by the combine stage's unit test.
* Only two node addresses (0x2D and 0x12) are tried.
* Each run still draws from fixed seeds. The stress traffic has two, the
  other runs one each.
* The register file's two-writes priority cannot be reached from the ports
  (the register file's own assertion and unit test cover it).

Release 1.1
-----------

Release 1.1 is checked on a patched copy of the sources under
``build/freeze/src`` (specification, section Release 1.1 ECO). The test
patch adds FREEZE to the reference model and its cases to the bench; the
cases join the existing twelve runs (specification, section Verification
of FREEZE), and every check of the 1.0 runs stays.

``make freeze-cases`` writes both releases' cases from the patched model.
The 1.0 cases equal the committed ``tests/cases`` byte for byte, and the
1.1 cases equal those of the patched copy (12 files each). ``make
freeze-sim`` and ``make freeze-sim-four-state`` pass all twelve runs of
the patched bench on the patched RTL, in 1.47 s and 4.70 s of simulation.

Sign-off's whole run of the 1.1 configuration on ECO run 2 (Layout runs,
record 12) gave:

======================= ====================================================
Check                   Result
======================= ====================================================
bench                   every run passes
coverage                100% of lines (1,197), 99.8% of branches (486 of
                        487); the missed branch is the reciprocal's clamp,
                        as in 1.0
mutants                 28 of 30 caught and 2 more proved equivalent; 19 of
                        20 in control logic
gatesim                 every run passes on the synthesized and the final
                        netlist, from three random starts and from all ones
equiv, rtl              the final netlist equals the synthesized one and
                        the patched RTL (555 of 20,949 compare points of
                        the RTL comparison rest on 20,000 random cycles)
======================= ====================================================

The 1.1 configuration lists no planted faults. The project's own checks
that run on 1.1 are the scripts of 1.0, each shown to fail by 1.0's
faults (section Own checks), given the ECO's files. The unknowns-after-
reset check runs a patched copy of its bench (``eco/freeze/xcheck.patch``)
that writes FREEZE = 0x5 before the last two samples, so that the second
samples of carriers 0 and 1 run on the value that the resets give FREEZE,
and reads ACTIVE_FREEZE at the end. It passes on the patched RTL over 896
cycles, and on a copy of it with ``freeze_reg``'s reset removed it failed
with 2 unknown outputs. Written halfway through the traffic instead,
FREEZE took a known value before any step reached the lanes, and that
copy passed, so the write was moved.

Mutants of 1.1
~~~~~~~~~~~~~~

Mutants 12 and 20 survive as in 1.0 (section Mutants). Mutant 101 is new:
``publish_start`` stuck at 1 as the load condition of ``publish_data`` in
the ring node, so that the publish register follows STEP, FLOOR and
FREEZE in every ring cycle instead of taking them when a publish starts.
The core takes ``publish_data`` within three ``clk`` cycles of seeing the
request, before the next ring edge but one, so the mutant differs only
when a write lands in the very ring cycle in which a publish starts, or
while a publish waits for the core during core reset:

* A write that lands as a publish starts goes out in that publish instead
  of the next one, a handshake (eight ring cycles, 44 or 45 ``clk``
  cycles, one or two samples) earlier. The ``config`` run accepts the new
  configuration at any sample of a window of 12 after the write (the
  model's switch candidates), so it cannot tell the two apart, and its
  writes are not timed to a publish start.
* A write during core reset, while a publish waits for the core (the
  ``core_reset`` run does this), reaches the core in the first publish
  after the reset instead of the second. The second lands within about
  seven ring cycles, while the core is still clearing its SRAMs for 64
  ``clk`` cycles and takes no sample, so no output differs.

The ``rules`` run of 1.1 aims at the first case, in a second segment of
steady traffic after the register map (``eco/freeze/test_publish.patch``,
applied after ``test.patch``). The bench sends a train of write frames
whose byte 3 reaches the node at ring edges W, W+5, W+12 and W+17: two STEP
writes that change nothing, a STEP write of 0x0345 and a FLOOR write of
0x3000. With no publish in flight, a write starts one in the next ring
cycle, the core takes it within three ``clk`` cycles of the request, and a
write left pending starts the next publish eight ring cycles after the
last, so the publishes start at W+1, W+9 and W+17 and the FLOOR write
lands in the cycle of the third start. That publish must carry the new
STEP with the old FLOOR, and the FLOOR must follow in the next one:

* Every one of the case's 19 candidates admits one or two samples with
  the new STEP and the old FLOOR, and the model checks, when it writes the
  case, that none of them equals an output stream in which STEP and FLOOR
  switch at one sample, which is what the mutant gives. A FLOOR of 0x0700
  left three candidates equal to such a stream, so the case writes
  0x3000.
* A PUBLISH read in the frame after the train must return 0x0003, the
  FLOOR left pending. Before the segment the same train, with nothing
  changed and its last two writes one cycle earlier, must return 0x0001,
  the FLOOR taken by the starting publish. The two reads together show
  that the timed write lands in the very cycle of the start, rather than
  leaving it to the bench's count of ring cycles.
* At the end of the segment STEP, FLOOR, ACTIVE_STEP and ACTIVE_FLOOR read
  the new values and PUBLISH reads 0.

With ``test_publish.patch`` in place, ``make freeze-source freeze-cases
freeze-sim`` rebuilt the copy from its four patches, found the 12 cases of
each release equal to those that the model writes, and passed all twelve
runs in 1.24 s of simulation (1.70 s when repeated from a clean copy).
``make freeze-sim-four-state`` passed them in 4.21 s. The ``rules`` run
matched candidate 10 of 19, with one sample admitted between the two
publishes. A copy of the patched RTL with
``publish_start`` replaced by ``1'b1`` in that load condition alone passed
the other eleven runs and failed ``rules`` with 10 errors: from output 45
of the second segment on, nine outputs of carrier 1 differ from the
model's, and the segment matches no candidate. Sign-off's run of its lock,
design, bench, coverage and mutants checks on the 1.1 configuration then
gave the following (the whole run of ECO run 2 in the table above had
neither check):

======================= ====================================================
Check                   Result
======================= ====================================================
bench                   every run passes, 1.31 s of simulation for all
                        twelve
coverage                100% of lines (1,197), 99.8% of branches (486 of
                        487), the reciprocal's clamp missed as before
mutants                 28 of 30 caught and 2 more proved equivalent; 20 of
                        20 in control logic, mutant 101 caught by ``rules``;
                        mutants 12 and 20 survive
======================= ====================================================

The second case, a write during core reset, changes no output, as above.

Stale ACTIVE_FREEZE read of 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface description's example of a stale ACTIVE_FREEZE read (FREEZE
at 5, written 0 and then 5 in the next frame, section Freezing a carrier)
is checked at the end of the same ``rules`` run, with FREEZE 0x5 from the
case. FREEZE is set to 5 in the ring and the core, and a train of three
frames follows: the write of 0 (byte 3 at ring edge W), the write of 5 at
W+6 and a read in the third frame, whose byte 2 arrives at W+10. The core
takes the 0 before W+3, and the publish of 5 starts at W+9 and raises its
request at W+10, so the core holds 0 when the read is answered. The checks
follow what the interface description says a read returns:

* ACTIVE_FREEZE in the third frame reads 5, from a status word that left
  the core before it took the 0, or 0. Since the status copy runs on a
  handshake of its own, the example is tried eight times, after 0 to 7
  further idle ring cycles, and at least one read must be the stale 5.
* FREEZE reads 5 at once, PUBLISH comes back to 0x0000, and ACTIVE_FREEZE
  then comes back to 5.
* Once more with PUBLISH read in the third frame, which must read 0x0003
  or 0x0001.

In the runs above, 3 of the 8 reads returned the stale 5 and PUBLISH read
0x0001. A copy of the RTL with PUBLISH's two bits swapped fails the
``rules`` run (``PUBLISH reads 0002 in the third frame, expected 0003 or
0001``, and the read after the first train reads 0002 too) and passes the
other eleven. The bench without ``test_publish.patch`` passed all twelve
runs on that copy. Given a ``rules`` case without the second segment and the
example's FREEZE, such as the 1.0 case, the run fails with ``the rules
case has no segment for the publish start`` and ``the rules case gives no
FREEZE for the stale ACTIVE_FREEZE read``.

With one idle cycle after the first frame instead of two, the third
frame's byte 2 arrives at W+9, between the end of the first publish and
the start of the second, and a copy of the bench with that spacing read
PUBLISH as 0x0002 (publish pending, none in flight). The interface
description listed only 0x0003 and 0x0001 at that point and now gives
0x0002 for that ring cycle too. The case keeps two idle cycles there.

Known limits of 1.1
~~~~~~~~~~~~~~~~~~~

* The write in the cycle of a publish start is timed for a FLOOR write
  only. FREEZE and STEP go through the same publish register, and no run
  times a FREEZE write to a start.
* The stale ACTIVE_FREEZE read is checked for what the reads return. No
  sample runs while the core holds 0, so that carriers 0 and 2 adapt
  meanwhile is not checked from the outputs.
* A carrier frozen through core reset or BIST stays at the zero
  coefficients of the SRAM clear until it is released, as the
  specification defines; the ``core_reset`` and ``bist`` runs check that
  outcome, and no run checks a long freeze after it.
* The patched bench keeps 1.0's fixed seeds and two node addresses.

Three-lane derivative
---------------------

The derivative's bench is release 1.1's, with the publish-start and stale
read checks of ``eco/freeze/test_publish.patch``, and
``derivative/test.patch`` on top: ``LANES = 3`` in the bench and in the
model, the cases that the model writes at 24 taps, and two changes of its
own.

* The ``jitter`` case gives carrier 3 an echo path that starts at tap 16,
  so that its echo lies in lane 2's taps alone. Lane 2's coefficients,
  histories and the hand-in from lane 1 then shape that carrier's outputs,
  which the bench compares bit for bit. The other cases use echo paths of
  24 taps decaying as exp(-k/6), whose last eight taps are small.
* The ``bist`` run's writes to selects with no SRAM behind them go to
  select 3 alone, since select 2 is lane 2's SRAM. The run writes and
  reads every word of selects 0, 1, 2, 4 and 5 and reads selects 3, 6 and
  7 as zero. This change was not tried on a faulty copy.

Every reset alone, in traffic, and an access in the first cycle after each
reset ends are the runs of 1.1 at three lanes. No register names a lane,
so lane 2 has no register of its own to reach.

On a copy of the derivative's RTL with lane 2's hand-in u tied to zero,
``workload`` failed with 558 of 640 outputs wrong, and ``jitter`` and
``converge`` failed as well. The derivative's RTL passes all twelve runs.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's ``--record`` run of the derivative's configuration on run
17 (Layout runs, record 14):

======================= ====================================================
Check                   Result
======================= ====================================================
bench                   all twelve runs pass, ``latency_cycles`` 27,
                        ``sample_interval_cycles`` 28, cancellation depth
                        30.8 dB in ``converge``
coverage                100% of lines (1,197), 99.8% of branches (486 of
                        487), the reciprocal's clamp missed as before
mutants                 28 of 30 caught and 2 more proved equivalent; 20 of
                        20 in control logic. Mutants 12 and 20 survive as
                        in 1.0, and the publish mutant (101 in 1.1) is
                        caught by ``rules``
gate-level runs         all twelve pass on the synthesized and the final
                        netlist, from three seeds and from all ones
equivalence             the final netlist against the synthesized one,
                        7,735 registers and 100 outputs proved
======================= ====================================================

The cancellation depth of ``converge`` is 30.8 dB on the derivative
against 31.2 dB in release 1.0, over samples 385 to 512 of each carrier,
and the requirement is 30 dB. In both releases the case draws its four
echo paths with exactly as many taps as the filter has, from a generator
seeded with 202, so no part of the echo lies beyond the filter. The 24-tap
paths take more draws, so only carrier 0's pole and first 16 taps are the
same in both releases. The other carriers' poles and taps, the reference
and the noise all change.

We crossed the two echoes with the two filters in the bit-exact model by
running ``python3 scripts/depth_study.py`` from the repository root (about
40 s). It loads the 1.0 model and case generator from the root and the
derivative's from ``build/3lane/src``, and fails unless each release's
``converge.hex`` is exactly what its generator writes (DEPTH_MIN 312 and
307) and the crossing reproduces each case's own depth. It then runs the
case on to 4,096 samples a carrier. In the table below the depths are in
dB, "bound" is the depth that a perfect filter would leave (received power
over the added noise) in samples 385 to 512, "excess/noise" is the power of
the residual above that noise as a multiple of it in samples 513 to 4,096,
and "converged" is the last sample of the first 64-sample block within
3 dB of the depth over samples 513 to 4,096.

=============== ====== ====== ======= ===== ======== ============ =========
Echo            Filter STEP   385-512 Bound 513-4096 Excess/noise Converged
=============== ====== ====== ======= ===== ======== ============ =========
1.0, 16 taps    16     0x04A5 31.21   36.25 31.06    2.01         384
2.0, 24 taps    16     0x04A5 24.98   38.02 23.39    22.04        320
2.0, taps 0-15  16     0x04A5 32.33   38.04 31.30    2.73         384
1.0, 16 taps    24     0x04A5 30.06   36.25 29.35    3.46         384
2.0, 24 taps    24     0x04A5 30.79   38.02 29.45    4.71         320
2.0, taps 0-15  24     0x04A5 30.84   38.04 29.51    4.63         320
1.0, 16 taps    16     0x04A6 27.78   36.25 32.52    1.15         576
1.0, 16 taps    24     0x04A6 27.57   36.25 31.80    1.54         576
=============== ====== ====== ======= ===== ======== ============ =========

The 0.4 dB is the sum of two effects of about a dB each, in opposite
directions. On a fixed echo the 24-tap filter is 1.2 to 1.5 dB shallower
than the 16-tap one in samples 385 to 512 at the default STEP, and 1.7 to
1.8 dB over samples 513 to 4,096, where its excess error is 1.7 times as
large. This is the misadjustment of LMS. The step is normalized by the
power of one whitened sample and not by the power over all taps, so every
added tap adds its own gradient noise. Halving the step (STEP 0x04A6)
narrows the gap to 0.7 dB, but then neither filter has converged by sample
512. The convergence time is not the cause, since both filters come within
3 dB of their final depth by sample 384. The other effect is the draw. The
derivative's echo is 1.8 dB stronger against the same noise (2 LSB rms on
each part), which gives back 1.1 dB at 16 taps and 0.7 dB at 24 taps. Taps
16 to 23 are not the cause either. The 24-tap filter models them, and
removing them from the echo changes its depth by 0.05 dB. Only a 16-tap
filter is limited by them (25.0 dB).

The margin therefore rests on the draw of seed 202 and on the window. On
its own echo the derivative settles at 29.5 dB over samples 513 to 4,096,
against 31.1 dB in release 1.0. Over seeds 202 to 241 (same command) the
derivative's case averages 31.2 dB against 32.3 dB at 16 taps, and 10 of
the 40 seeds fall below 30 dB, against 2 of 40 at 16 taps. The bench was
not run again for this study, and its 30.8 dB agrees with the model's
30.79 dB. Whether the derivative should take a smaller default step or a
requirement stated for 24 taps has not been settled.

Known limits of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The cases are those of 1.1, written again at 24 taps. Only ``jitter``
  aims an echo at lane 2 alone.
* The ``bist`` run's change to the absent selects and the far echo were
  each seen to matter only as the bench passing on the derivative's RTL
  and, for the far echo, failing on the copy with lane 2's hand-in u tied
  to zero. No copy was made in which a write to select 3 reaches lane 2's
  SRAM.
* The cancellation depth of ``converge`` rests on the draw of its echo:
  over seeds 202 to 241, 10 of 40 derivative cases fall below 30 dB, and
  on its own echo the filter settles at 29.5 dB after sample 512 (section
  Results of the derivative).

Release 2.1
-----------

Release 2.1 has release 2.0's RTL, bench, model and cases, so sign-off's
function checks on it repeat those of 2.0 and give the same figures: all
twelve runs pass, 30.8 dB in ``converge``, 100% of lines and 99.8% of
branches, mutants 28 of 30 and 20 of 20 in control logic (run 19). What is
new is the layout, and the checks on it are the project's own checks of
2.0 and the spare check.

Spare check
~~~~~~~~~~~

``make spares-check`` (``spares/check.py``) reads the final DEF, the LEF
views and the list of cells that the database marks dont_touch, and
fails on any of these:

* a cluster of the plan or the register group missing, or a kind whose
  count or master differs from the mix;
* a standard cell farther than 150 um from the nearest spare of any kind
  of the mix, or a ``ring_clk`` flop farther than that from a ring flop,
  measured on a 5 um grid round the SRAMs with 10 um added;
* spares outside 1.5% to 3% of the standard-cell area;
* a spare input that floats or that is not tied by its own cluster's tie
  cell of the right kind, a tie cell with more than eight loads or a load
  outside its cluster;
* a gate output with a load, or a flop output that reaches anything but
  scan inputs, through buffers and inverter pairs;
* a gate or tie cell without dont_touch;
* a spare flop on no scan chain (each chain is walked from ``scan_in`` to
  ``scan_out``), with its scan enable off ``scan_en``, or with its clock
  off ``clk`` (``ring_clk`` for ring flops) or, once the tree is built, on
  the clock net with no tree buffer.

On run 19 it passed with every kind within 140 um, 2.65% of the area and
250 of 250 spare flops in chains. CI runs it on the placed layout, where
the tree is not yet built.

Planted faults of 2.1
~~~~~~~~~~~~~~~~~~~~~

``signoff/faults_spares.toml`` plants eleven faults in sign-off's copy of
the project, and each must turn a passing check into a failing one with
the message given:

================================== ================================ ==================================
Fault                              Check                            Message
================================== ================================ ==================================
2.0's final layout in 2.1's place  spare check                      the layout has no spare cells
cluster 40 removed                 spare check                      cluster 40 of the plan is missing
``spare_c040_nand0/A`` off its net spare check                      ``spare_c040_nand0/A`` is floating
two scan inputs swapped            scan shift                       flops are on no chain
scan enable of a chain tied low    scan shift                       shift run failed
BIST output without reset          unknowns after reset             ``bist_dout`` is x
``out_tvalid`` on the west edge    floorplan and scan check         ``out_tvalid`` (west)
delay chain on a clock leaf        clock report                     FAIL slow clk skew
register file flop moved out       region report                    cells outside the lattice region
parasitics scaled by 20            path report                      worst slack -
an arc dropped from a view         hand-off check                   no setup arc at ``rx_tvalid``
================================== ================================ ==================================

A faults run of sign-off caught all eleven, and so did the whole
``--record`` run and the release run from a clean checkout after it
(Layout runs, records 16 and 17). The path report's branch for a negative
slack, never exercised on 2.0, is the tenth: with every resistance and
capacitance of the final SPEF scaled by 20 it printed, among others,
``FAIL lanes_to_combine  worst slack -58.619 ns`` on 2.0's layout in a run
by hand, and the fault does the same on 2.1's.

Known limits of 2.1
~~~~~~~~~~~~~~~~~~~

* No change was made on the routed database. The worked change of the
  specification and the procedure of the integration notes are on paper,
  and the channels that a long new wire would take were not measured for
  free tracks.
* The spare check allows buffers and inverters on a spare flop's output
  and relies on the chain walk for where they lead. It does not prove that
  such a buffer feeds nothing else.
* Coverage is measured to cell centres on a 5 um grid that treats an SRAM
  as a wall on every layer, so a wire over an SRAM on Metal5 is not
  counted as a way.


Release 2.2
-----------

Release 2.2 is checked on its own patched copy under ``build/hold/src``:
release 2.1's sources with ``hold/rtl.patch``, ``hold/model.patch`` and
``hold/test.patch``. The model and the bench follow the interface
description (section Release 2.2), and the bench's LANE_HOLD cases were
written from that description, not from the RTL.

Bench of 2.2
~~~~~~~~~~~~

Sign-off allows a bench twelve runs, so the LANE_HOLD cases run as further
segments of five of release 2.0's runs, each after both resets and the
normal bring-up, and the 2.0 segments of those runs stay word for word
what they were. The bench knows which cases each run must carry and fails
a run whose case file has others or none, so a 2.0 case file cannot pass
for a 2.2 one. Every output is compared bit-exactly with the model, with
the model's switch candidates where a publish crosses into ``clk``.

============== ============================== =================================================
Run            Case appended                  What it checks
============== ============================== =================================================
rules          ``hold_map``                   0x0C reads 0 after reset, takes bits 2:0 of byte
                                              3, reads 0 in bits 15:3, starts a publish per
                                              write, leaves STEP, FLOOR and FREEZE as they
                                              are, and a write during core reset is in force
                                              for the traffic after it
config         ``hold_lane0`` to ``2``        each lane held alone in mid-traffic and released
                                              in mid-traffic, the held lane's coefficients
                                              unchanged in the model while held
config         ``hold_freeze``                carrier 2 frozen and lane 1 held and released
config         ``hold_phase``                 LANE_HOLD set and cleared at each of the 28
                                              ``clk`` offsets of a sample period, so that
                                              publishes land in every slot cycle, write-back
                                              included; the bench measures the publish lead
                                              and fails outside 31 to 36 cycles
core_reset     ``hold_core_reset``            lane 1 held, core reset in mid-traffic, 0x0C
                                              read during the reset and in the first ring
                                              cycle after it, every later sample held on
                                              cleared coefficients
ring_reset     ``hold_ring_reset``            lane 0 held with STEP and FLOOR off their
                                              defaults, ring reset in mid-traffic, the frame
                                              in the first ring cycle after it dropped and the
                                              next read 0, the boot publish's defaults
converge       ``hold_depth_free`` and        the converge draws with each echo path cut to
               ``hold_depth_held``            its first 16 taps, seed 202, lane 2 free and
                                              held from reset
============== ============================== =================================================

The register-map check of the 2.0 bench wrote 0xFFFF to 0x0C and expected
zero, because the address was unused. In 2.2 it reads 0x0C as LANE_HOLD
(0x0007 after the write, then 0 again once a publish has cleared it) and
uses 0x0D for the unused address. All twelve runs pass in 2.2 s of
simulation.

Checks that the new cases brought were each seen to fail once: the run
with a 2.0 case file (no LANE_HOLD cases), a depth minimum raised to 40 dB,
a parameter word inside a segment, an unknown case number, a case with a
wrong segment count, and the publish lead with its window cut to 31 to 33
cycles.

Depth with lane 2 held
~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_depth.py`` in the copy runs the bit-exact model on the
converge draws with every echo path cut to its first 16 taps after it is
drawn, so that the generator's other draws stay as they are, over seeds
202 to 241 and samples 385 to 512 of each carrier. The bench's converge
run gives seed 202's two depths on the RTL.

========= ============= =========== ===== ======== ========== ============
LANE_HOLD Seed 202      Mean (dB)   SD    Lowest   Below 30   Seed 202 on
          (model, dB)               (dB)  (dB)     dB         the bench
========= ============= =========== ===== ======== ========== ============
0x0       30.84         31.23       1.65  27.99    7 of 40    30.8 dB
0x4       31.06         31.67       1.62  28.37    4 of 40    31.1 dB
========= ============= =========== ===== ======== ========== ============

Holding lane 2 gains 0.44 dB on average at such a site, and three fewer
of the 40 draws fall below 30 dB. The gain is small, because a held lane
still adds the one-sample update of its zero coefficients to each
sample's output (specification, section Release 2.2 LANE_HOLD). Leaving
that update out as well would need the lane's 32-bit step operand gated,
which the spares cannot give, and it was not measured. Four draws
still fall below 30 dB with the hold, so the hold does not close the
weakness of release 2.0 (section Known limits of the derivative).

Mutants of 2.2
~~~~~~~~~~~~~~

``make hold-mutants`` (``scripts/hold_mutants.py`` in the copy) applies 21
mutations to the lines that ``hold/rtl.patch`` adds or changes, one at a
time, and runs rules, config, core_reset, ring_reset and converge on each,
after a run of the unmutated RTL. It fails unless exactly mutants 10, 19
and 20 survive, and it fails when an edit does not apply.

=========== ========================================================== ===========================
Mutant      Change                                                     Outcome
=========== ========================================================== ===========================
1 to 9, 11, address 0x0D, bits 3:1 or the high byte taken, ring reset      killed by every run
16 to 18    value 2, bit 3 set on read, no pending set, publish bits
            zero or 31:29, FREEZE's address writing LANE_HOLD, gating
            inverted, a held slot still writing in cycle 17 or 24
12          lanes wired to the hold bits in reverse order              killed by config,
                                                                       ring_reset, converge
13, 15      hold taken every cycle; gating from the core's copy        killed by config
            instead of the slot's
14          hold taken in slot cycle 16                                killed by config
                                                                       (``hold_phase``)
21          lane 2 not wired to its bit                                killed by config, converge
10          core's copy resets to 7                                    survives
19          slot value resets to 1                                     survives
20          hold taken one edge late, at the end of the slot's second  survives
            cycle
=========== ========================================================== ===========================

Mutants 10 and 19 cannot be seen at the pins. The core's copy reaches only
the lanes, which read it at a slot start, and a slot needs the core ready,
which follows the edge at which the core takes a publish, and that edge
loads the copy. The slot value is used only in cycles 17 to 24, which the
counter reaches only after a slot start, which loads it. Mutant 20 moves
the sampling edge by one. The interface gives the core three ``clk``
cycles to take a publish after the request, so the bench knows the edge of
the take to within three edges, and every window that contains edge
``t+2`` also contains a legal take that gives the mutant's output. Killing
it needs a fixed publish latency, which the interface does not state.


Since release 2.3, mutant 20 is killed by a unit bench of the lane,
``tests/unit/lane_hold_tb.sv`` (``make hold-timing`` on 2.2's lane,
``make power-hold-timing`` on 2.3's). It drives the lane directly, so it
knows the slot start to the edge. After 16 slots of warm-up it changes
LANE_HOLD at every offset from 8 cycles before a slot start to 27 cycles
after it, both ways, and checks in each slot that the SRAM's write strobes
come in cycle 16 alone (held) or in cycles 16 to 24 (not held), and that a
held slot leaves its carrier's coefficient words unchanged. The slot must
be held exactly when LANE_HOLD was 1 at the edge at which ``slot_start``
is high. On 2.2's lane it checks 233 slots, 108 of them held, and passes.
With mutant 20's edit it fails at offset +1 both ways (three errors), with
the hold taken one edge early at offset 0 both ways, and with the hold
taken in every cycle in 54 cases. Mutant 20's edit is a planted fault of
2.3's configuration (``lane_hold_taken_late``).

Release 2.3
-----------

Release 2.3 is checked on its own patched copy under ``build/power/src``:
release 2.2's sources with ``power/rtl.patch`` and ``power/test.patch``.
The model and the cases are 2.2's, and the bench is 2.2's, word for word.
The test patch adds assertions to the RTL alone, and the checks below
were written from the plan (specification, section Release 2.3 power),
not from the RTL.

Bench and assertions
~~~~~~~~~~~~~~~~~~~~

The locked bench's twelve runs pass on the 2.3 RTL in Verilator (``make
power-sim``, 4.3 s with the assertions) and in four-state simulation
(``make power-sim-four-state``, 6.2 s), and sign-off's bench, coverage
and gate-level checks pass on it. ``power/test.patch`` adds concurrent
assertions, with no register or wire of their own, so the synthesized
netlist is the same with and without them:

* each lane SRAM is enabled in exactly the slot cycles of the schedule
  (reads in cycles 0 to 15, the history write in 16, the coefficient
  writes in 17 to 24 unless the slot is held, idle in 25 to 27), outside
  the SRAM clear and BIST;
* each lattice SRAM access matches the sequencer's request at the edge
  before, a read or a write and never both;
* a reader never takes a taken register that did not load at that edge
  (the gate's own enable, not the plan's expression, so that a wrong
  enable fires it), and a taken register holds while its gate is closed
  and ``scan_en`` is low;
* each register of an exact group changes only at an edge at which its
  2.2 load condition held.

Five planted faults fire them in both simulators: a lane SRAM enabled in
cycle 25 (which the bench alone passes, since the write repeats cycle
17's), the products' gate without ``whitened_issue``, the wrong write-back
entry, the hand-back gate also opened by the reference, and the BIST
per-SRAM gate on ``men_p`` (``tests/faults/power_*.patch``).

Lockstep comparison with 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-lockstep`` (``power/lockstep.py``) runs the 2.2 and the 2.3
RTL on each of the twelve runs with the same seed and compares them at
every edge of their clock once reset has acted: the 7 outputs, the 396
registers that both have, with the renamed input-stage words matched
slice by slice, in every cycle, and the 36 registers of the taken groups
in each cycle that ends at an edge at which a reader takes them. It passes
on the twelve runs in 26 s, with no mismatch. It fails on a write-back
gate of the wrong entry, on a products' gate without ``whitened_issue``
and on a hand-back gate that also opens for the carrier's reference,
which loads another carrier's ``u`` word. It does not compare the SRAM
contents, and ``scan_en`` is never high in the bench, so the gates' test
enable is not exercised there (``make power-scan`` shifts every chain on
the netlist).

Mutants of 2.3
~~~~~~~~~~~~~~

Sign-off's mutants on the 2.3 RTL catch 29 of 30 and 20 of 20 in control
logic. ``make power-mutants`` (``power/mutants.py``) applies 26 edits of the
gates' enables, one at a time: terms dropped, terms added, the wrong
entry, carrier or cycle, and gates held open. Each runs the twelve runs
with the assertions, and a mutant that passes them runs the lockstep
comparison.

=========== ============================================================ =============================
Mutant      Change                                                       Outcome
=========== ============================================================ =============================
1, 25       read data gates without ``bist_mode``                        killed by bist
2, 4, 5, 12 lane gates on the wrong strobe                               killed by every run
3           ``x_early``'s gate also open on ``whitened_issue``           killed by every run
6, 7        write-back gates with the wrong entry or strobe                killed by the assertions
8, 11, 15   product and sum gates missing a strobe                       killed by the assertions
9, 10       product gates held open                                      killed by the assertions
13          whitened sum's gate without ``slot_start``                   killed by 11 runs
14, 19, 22, datapath clear left out of a gate                            killed by the lockstep
23                                                                       comparison
16          BIST port gate on ``bist_en_q``                              survives
17, 18      BIST per-SRAM gate on ``men_p``, or held open                killed by the assertions
20, 21, 24  hand-back gates opened for another carrier or by the         killed by the assertions
            reference
26          SRAM B's read register gate on SRAM A's strobe               killed by the assertions
=========== ============================================================ =============================

Mutant 16 loads the BIST port registers one edge late, on ``bist_en_q``
instead of ``bist_en``. It differs from 2.3 only at the edge after
``bist_en`` rises, when the SRAMs are still switching into BIST and no
access can be sent, and at the edge after it falls, when an access needs
``bist_en_q`` at the following edge, which is then low. In between both
load in every cycle. No port can see it, and ``make power-mutants`` fails
unless exactly mutant 16 survives. Mutants 3, 9 and 10 survived a first
version of the list and the assertions. Mutant 3 then added a strobe that
was already inside the enable, and was replaced by one that is not. The
gates held open (9 and 10) behave as 2.2, and the assertions now hold the
product registers in the cycles that the plan leaves out rather than in
those that the gate leaves out, which kills them.

Release 2.4
-----------

Release 2.4 is 2.3's RTL, unchanged, synthesized and laid out for
6.25 ns. It is checked on its own copy under ``build/speed/src``: 2.3's
sources, with ``speed/test.patch`` applied to the case generator and the
``config`` case written again for 6.25 ns. The model, the bench and 2.3's
assertions are 2.3's, word for word.

Bench at 6.25 ns
~~~~~~~~~~~~~~~~

The twelve runs pass at 6.25 ns in Verilator (``make speed-sim``, 6.3 s)
and in four-state simulation (``make speed-sim-four-state``, 8.7 s), with
2.3's assertions, and sign-off's bench, coverage, mutants and gate-level
checks pass on the 2.4 copy at the period of its design file. The clock
period is the bench's ``+period_ns`` argument.

The locked ``config`` case does not pass at 6.25 ns, on 2.3's RTL as on
2.4's, and this stays a listed miss. Its ``hold_phase`` segments write
LANE_HOLD over the ring at every clk offset of the sample period and
expect the publish request 31 to 36 clk cycles after the write starts.
The request rises at the sixth rising ``ring_clk`` edge after the first
falling one, 5.5 to 6.5 ring periods (220 to 260 ns) after the start,
which is 31 to 36 cycles only at 7.142 ns. At 6.25 ns the bench reports::

    ERROR cycle 60451: LANE_HOLD write requested 40 cycles after its event, expected 31 to 36
    BENCH FAIL

``speed/test.patch`` gives the case generator the clk period and derives
the window from the ring period, which gives 31 to 36 cycles at 7.142 ns
(the locked case, byte for byte, which was checked) and 36 to 41 at
6.25 ns. 2.4's copy writes its ``config`` case with ``--period 6.25``.
``make speed-locked-config`` runs the locked case at 6.25 ns on 2.4's
RTL and fails as above. Nothing else in the bench depends on the period.

Output samples against 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL does not change, so a comparison of registers cycle by cycle
would compare 2.3 with itself. ``make speed-samples``
(``speed/samples.py``) instead runs 2.3's copy at 7.142 ns and 2.4's at
6.25 ns on each run, dumps the stream ports, and compares every output
sample (carrier and data) in order, with its latency in clk cycles from
its received beat. On nine runs the 9,166 output samples are equal, and
every latency is 27 cycles on both sides (offset 0). It fails on an
inverted output bit, on a VCD without the stream ports and on a run at a
period other than the one asked for, and reports an output register
added in the copy as an offset of +1.

``ring_reset``, ``rules`` and ``config`` are left out. Each publishes over
the 40 ns ring in mid-traffic, and at 6.25 ns a publish lands on a later
sample than at 7.142 ns, so the two streams differ on the carriers that
switch (31, 18 and 24 samples). Both benches accept their stream, and
2.3's RTL at 6.25 ns gives the same differences, so they come from the
period, not from 2.4.

Netlist
~~~~~~~

Synthesis keeps every register under its own name, so 2.4's netlist has
2.3's 7,747 registers. Sign-off's equivalence check and ``make
speed-equivalence`` prove the final netlist equal to the RTL, ``make
speed-scan`` shifts all nine chains, and ``make speed-xcheck`` finds no
unknown after reset. No gate-level run with delays was made. Sign-off
times every path at every corner in both modes instead.

No RTL line is new, so there are no mutants of new lines. Sign-off's own
mutants run on the 2.4 copy as on 2.3's.

Release 2.5
-----------

Release 2.5 keeps 2.4's RTL and netlist, so its function is 2.4's, and it
is checked on its own copy under ``build/compact/src``. Sign-off's bench,
coverage and mutants run on the copy at 6.25 ns with 2.4's ``config``
case, and the locked ``config`` case stays 2.4's listed miss. Sign-off's
gate-level bench runs on 2.5's final netlist, sign-off's equivalence check
and ``make compact-equivalence`` prove that netlist equal to the RTL,
``make compact-scan`` shifts all nine chains, and ``make compact-xcheck``
finds no unknown after reset. CI runs 2.5's flow through placement on the
compact floorplan, sign-off's early run on it, the floorplan check and
equivalence of the placed netlist. No RTL line is new, so there are no
mutants of new lines, and no gate-level run with delays was made.

Release 2.6
-----------

Release 2.6 is checked on its own copy under ``build/reset/src``, at 6.25
ns. The bench keeps its twelve runs and reaches nothing inside the block,
so sign-off runs it on the RTL and on the gate-level netlists. The checks
of the two mends that need to see inside the block are unit benches.

================================ ============================================
Check                            What it does
================================ ============================================
``bist`` run, core resets 0 to 7 Core resets 1 to 64 edges after the switch,
                                 at drawn sixteenths of the period, three with
                                 no BIST traffic and five with a lattice A
                                 access in every cycle up to the reset (two of
                                 them pulses that meet no edge, one in test
                                 mode). The SRAM model stops the run on an
                                 access next to an ``A_BIST_EN`` change. After
                                 each reset the words of the session must read
                                 zero and the core must be ready within 200
                                 cycles.
``bist`` run, core resets 8 to   Resets before the switch and at edges 191
11                               and 192 with ``bist_en`` kept high: a write one
                                 edge before the new switch is ignored, one at
                                 the switch lands, and the core is ready within
                                 80 cycles.
``bist`` run, core reset 12      A test-mode pulse that meets no edge, after
                                 the switch, with a write and a read of each
                                 of the five SRAMs in turn in every cycle up
                                 to it. A new session must read every word
                                 that the first one wrote as zero.
``core_reset`` run, short resets 756 core resets in traffic, of 1 to 27
                                 cycles from each of the 28 cycles of a lane
                                 slot. A beat taken at edge t starts the slot
                                 at edge t+2, and ``rst_n`` falls between
                                 edge t+2+c and the next one, in the first
                                 half of the cycle. Each trial opens 200
                                 cycles after the last release with a beat
                                 that must be taken and come out as it was
                                 received, since the coefficients are zero
                                 after a core reset, within 36 cycles. The
                                 RTL's assertions are on.
``ring_status_tb`` (unit)        The ring unit with the block's three reset
                                 synchronizers. A status request is steered
                                 to each of the 32 phases between the clocks,
                                 and the core is reset in every clk cycle
                                 between the request's rise and the ring
                                 side's first sampling edge, 119 trials, each
                                 with its own word. RX_DROPS, REF_DROPS and
                                 SAT_COUNT, read over ring frames, must show
                                 the pre-reset word.
``ctrl_tb`` (unit)               No clear and no BIST enable under core reset,
                                 ``A_BIST_EN`` kept under reset, no access next
                                 to a mode change, ``clear_busy`` high from the
                                 reset to the end of the clear, the clear at
                                 the fourth edge after core reset ends and
                                 readiness at edge 68. In a session after the
                                 switch, a one-edge reset and two pulses that
                                 meet no edge, each after a write and a read
                                 of every SRAM in turn. The BIST unit's
                                 ``scan_en`` is tied low, so that its
                                 assertions hold in four-state simulation.
``core_reset_tb`` (unit)         The whole block, with a monitor on the five
                                 SRAMs' enables and ``A_BIST_EN`` under core
                                 reset. Resets of 1 to 6 edges at slot
                                 cycles 0 to 26 in traffic, resets in the
                                 clear and in BIST sessions, test-mode pulses
                                 that meet no edge in sessions and in slots,
                                 and two status trials through the block's
                                 own request reset.
``ring_tb`` (unit)               2.5's ring checks with the new reset port; a
                                 request raised before a core reset may now
                                 stay high into the clear.
================================ ============================================

On 2.5's RTL the ``bist`` run stops with ``access next to the A_BIST_EN
change to 0 at word 0`` on lane 2's SRAM (``make reset-bench-on-2-5``,
which fails if 2.5 passes). The unit benches do not compile against 2.5's
RTL, whose ports differ. With the new ports added unused to a copy of
2.5's RTL they fail: ``ctrl_tb`` reports an SRAM enabled under core reset,
``ring_status_tb`` fails 119 of 119 trials (``copy reads 1000 2000 3000,
expected 1001 2001 3001``), and ``core_reset_tb`` reports SRAM enables
under reset and a lost status word.

With the RTL's assertions as they were before their mend (specification,
section Release 2.6 reset mends), the ``core_reset`` run stops in its first
short reset on the lanes' schedule assertion (``u_lane[2].schedule[4]``,
at both clock periods and in four-state simulation), and 231 of the 756
trials fire it when the run goes on, those where the reset ends within 21
cycles of the slot start. The ``bist`` run stops at core reset 12 on the
BIST pipeline's access check, and ``ctrl_tb`` and ``core_reset_tb`` fail on
the same assertions. Two planted faults, which stop the lanes' and the
BIST unit's count of resets, must make the bench fail on them
(``signoff/faults_reset.toml``). On 2.6's RTL the twelve runs pass in
6.1 s, and in 7.3 s in four-state simulation, and the four unit benches
pass (``make reset-unit``).

Mutants of the mended lines
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reset/mutants.py`` (``make reset-mutants``) applies 19 edits of the
mended lines, one at a time, and runs the twelve bench runs and the unit
benches on each. 16 are killed. Three survive:

* the request cleared by ring reset alone, which changes only which word
  the ring copies first after a ring reset, and the interface description
  leaves that open;
* the request's synchronizer kept in test mode, which only delays the
  request's reset release by two edges inside the clear;
* the request's reset released on ``ring_clk``, a crossing fault that
  simulation without delays cannot show.

Weaknesses
~~~~~~~~~~

* The bench, and so sign-off's gate-level runs, no longer checks the
  status copy across a core reset. Only the unit benches do, and
  ``ring_status_tb`` models ``clear_busy`` in a simple way.
* The SRAM model samples ``A_BIST_EN`` at clock edges only, so a rise and
  fall between two edges is seen only by ``core_reset_tb``'s monitor.
* Stimulus comes from fixed seeds, and the drawn BIST resets 0 to 11 use
  lattice A alone. Only reset 12 uses every SRAM.
* The short resets in traffic fall in the first half of a cycle, from
  1/16 to 7/16 of the period after the edge.
* ``lane_tb``, the unit bench of the lanes from earlier releases, leaves
  ``scan_en`` of the input stage, the lanes and the combine stage open, so
  the assertions that read ``$past(scan_en)`` are vacuous in its
  four-state runs.
* In four-state simulation a run goes on after a failed assertion and may
  still end with BENCH PASS. The simulator's exit status fails the run.
* No gate-level run with delays was made.
