Kirriemuir-EC interface
=======================

``kirriemuir_ec`` is seen from outside through two input streams and one
output stream on ``clk``, a configuration ring on ``ring_clk``, an SRAM BIST
port and scan. This page describes them fully enough to verify the block
from, and the function is in the specification.

Ports
-----

================== ===== ====== ========= ===== =========================================
Port               Dir   Width  Clock     Edge  Use
================== ===== ====== ========= ===== =========================================
``clk``            in    1                south core clock, 7.142 ns
``rst_n``          in    1      async     south core reset, active low
``rx_tvalid``      in    1      clk       west  received sample valid
``rx_tdata``       in    24     clk       west  I in 23:12, Q in 11:0
``rx_tuser``       in    2      clk       west  carrier
``ref_tvalid``     in    1      clk       west  reference sample valid
``ref_tdata``      in    24     clk       west  I in 23:12, Q in 11:0
``ref_tuser``      in    2      clk       west  carrier
``out_tvalid``     out   1      clk       east  cancelled sample valid, one cycle
``out_tdata``      out   24     clk       east  I in 23:12, Q in 11:0
``out_tuser``      out   2      clk       east  carrier
``ring_clk``       in    1                north ring clock, 40 ns
``ring_rst_n``     in    1      async     north ring reset, active low
``ring_in_valid``  in    1      ring_clk  north ring byte valid
``ring_in_data``   in    8      ring_clk  north ring byte
``ring_out_valid`` out   1      ring_clk  north forwarded byte valid
``ring_out_data``  out   8      ring_clk  north forwarded byte
``ring_node_id``   in    6      static    north node address strap
``bist_en``        in    1      clk       north SRAM BIST session
``bist_sel``       in    3      clk       north SRAM select, lanes 0 to 1, lattice A 4, lattice B 5
``bist_men``       in    1      clk       north memory enable
``bist_wen``       in    1      clk       north write enable
``bist_ren``       in    1      clk       north read enable
``bist_addr``      in    6      clk       north word address
``bist_din``       in    64     clk       north write data
``bist_bm``        in    64     clk       north write bit mask, 1 writes the bit
``bist_dout``      out   64     clk       north read data
``scan_en``        in    1      both      south scan shift enable, 0 in function
``test_mode``      in    1      static    south test mode, 0 in function
``scan_in``        in    9      both      south chain inputs, 0 to 7 on clk, 8 on ring_clk
``scan_out``       out   9      both      south chain outputs
================== ===== ====== ========= ===== =========================================

There is no TREADY. All inputs on ``clk`` are sampled on its rising edge and
all outputs change after it. A ``bist_sel`` value with no SRAM behind it
(2, 3, 6 and 7 with two lanes) sends BIST accesses nowhere, and
``bist_dout`` then reads zero.

Streams
-------

A beat is a cycle with ``*_tvalid`` high. The input rules of the
specification decide which beats are accepted. Every accepted received
beat produces exactly one cancelled beat with the same carrier, in the order
of acceptance, at most 36 cycles after it (27 in this design). Dropped
beats produce nothing.

Configuration ring
------------------

The ring carries bytes on ``ring_clk``. A frame is a burst of consecutive
cycles with ``ring_in_valid`` high, and its header is the first valid byte
after a cycle with ``ring_in_valid`` low. Every byte is forwarded to
``ring_out_*`` one cycle later, changed only as described below.

===== ===================================================================
Byte  Contents
===== ===================================================================
0     header: bit 7 write (1) or read (0), bit 6 taken, bits 5:0 node
1     register address
2     data bits 15:8
3     data bits 7:0
===== ===================================================================

A node takes a frame whose header has bit 6 clear and bits 5:0 equal to
``ring_node_id``. It forwards the header with bit 6 set, so a frame is
taken by the first matching node only. For a read it replaces bytes 2 and 3
with the register's value, and for a write it writes the register when
byte 3 arrives. Bytes after byte 3 are forwarded unchanged and ignored. A
frame that ends before byte 3 writes nothing, and a read frame cut short
forwards what it has.

After ring reset the node forwards nothing and takes nothing until it has
seen a cycle with ``ring_in_valid`` low. The rest of a burst that was under
way at the reset is dropped, and so is a burst that starts in the first
cycle after it.

As an example, node 0x15 reads FLAGS with the frame ``0x15 0x03 0x00
0x00``. The node forwards ``0x55 0x03`` followed by the two bytes of FLAGS,
and the controller sees the reply when the frame comes round the ring.
Writing 0x0100 to FLOOR takes ``0x95 0x02 0x01 0x00``, which comes back as
``0xD5 0x02 0x01 0x00``. Freezing carriers 0 and 2 takes ``0x95 0x0A 0x00
0x05`` (section Freezing a carrier).

Registers
~~~~~~~~~

Every register is read as 16 bits, with its unused upper bits zero.
Addresses 0x0C to 0xFF read zero. A write changes only STEP, FLOOR and
FREEZE, and drops data bits above the register's width. A write to any
other address is forwarded and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 15 7 9 9 52

   * - Address
     - Name
     - Width
     - Access
     - Reset
     - Effect
   * - 0x00
     - ID
     - 16
     - RO
     - 0x4B45
     - Block identifier, constant.
   * - 0x01
     - STEP
     - 11
     - RW
     - 0x04A5
     - [3:0] MU, the filter's step shift, [7:4] MU_K, the lattice's step
       shift, [10:8] BETA, the power smoothing shift. A larger value gives
       a smaller step or slower smoothing. A write starts a publish.
   * - 0x02
     - FLOOR
     - 15
     - RW
     - 0x0004
     - The least power that the reciprocals see (``max(P, FLOOR, 1)``). A
       write starts a publish.
   * - 0x03
     - FLAGS
     - 7
     - RO, copy
     - 0x0000
     - [3:0] stale reference of carriers 3 to 0, sticky, [4] the core holds
       a published configuration, [5] core ready, [6] SRAMs on the BIST
       ports.
   * - 0x04
     - RX_DROPS
     - 16
     - RO, copy
     - 0x0000
     - Dropped received beats, saturating at 0xFFFF.
   * - 0x05
     - REF_DROPS
     - 16
     - RO, copy
     - 0x0000
     - Dropped reference beats, saturating at 0xFFFF.
   * - 0x06
     - SAT_COUNT
     - 16
     - RO, copy
     - 0x0000
     - Cancelled beats with a clamped part, saturating at 0xFFFF.
   * - 0x07
     - ACTIVE_STEP
     - 11
     - RO, copy
     - 0x0000
     - STEP as the core holds it, with the same fields.
   * - 0x08
     - ACTIVE_FLOOR
     - 15
     - RO, copy
     - 0x0000
     - FLOOR as the core holds it.
   * - 0x09
     - PUBLISH
     - 2
     - RO
     - 0x0000
     - [0] publish in flight, [1] publish pending.
   * - 0x0A
     - FREEZE
     - 4
     - RW
     - 0x0000
     - [n] freezes the filter coefficients of carrier n (specification,
       section Configuration). A write starts a publish.
   * - 0x0B
     - ACTIVE_FREEZE
     - 4
     - RO, copy
     - 0x0000
     - FREEZE as the core holds it.

FREEZE and ACTIVE_FREEZE are new in release 1.1. Release 1.0 has neither.
It reads 0x0A and 0x0B as zero, and a write to 0x0A is forwarded and
ignored like any write to an unused address.

The Reset column is the value just after ring reset. ID, STEP, FLOOR,
FREEZE and PUBLISH are held on the ring side and follow ring reset only.
PUBLISH reads 0x0001 from the first ring cycle after the reset, because
the defaults are then published.

Registers 0x03 to 0x08 and 0x0B, marked copy, are the ring side's copy of
the core's status. The core sends its status word across one handshake
after another, so the copy is refreshed every few ring cycles and a read
returns a value at most 12 ring cycles old. Ring reset clears the
copy, so it reads zero until the next status word arrives. That first
word can be one that the core loaded before the ring reset, and so older
than 12 ring cycles. The counters
and the stale flags themselves are cleared by core reset only, and neither
BIST nor ring reset changes them. No register is cleared by reading it.

After a core reset the core holds STEP 0x04A5, FLOOR 0x0004 and FREEZE 0
and has no published configuration (FLAGS bit 4 low) until it captures a
publish. The core is not ready before then, so no sample is taken with the
reset FREEZE. It uses the first publish that it captures after the reset,
which can be an older one already in flight (for example one that a STEP
write started during the reset). The ring's current FREEZE then follows
with the pending publish, and the samples taken in between use the older
value. The core sends no status word until its SRAM clear has ended, so
the copy reads the values from before the reset for at least 64 core
cycles after core reset ends. ACTIVE_FREEZE then shows the core's FREEZE,
which can briefly be 0 if a status word leaves before the publish has
landed.

Ring reset alone sets FREEZE to 0 and publishes the defaults. The core
keeps its FREEZE, and a frozen carrier stays frozen, until that publish
lands, and then every carrier adapts. ACTIVE_FREEZE reads 0 from the
reset until the next status word, then the core's old value until the
publish has landed, and then 0.

Publish
~~~~~~~

The ring registers STEP, FLOOR and FREEZE reach the core through a publish
register and a four-phase request and acknowledge. The publish register
holds all three (FREEZE in bits 29:26, FLOOR in 25:11, STEP in 10:0). It
is loaded from the ring registers when a publish starts and held until the
next one starts, and ring reset does not clear it, so the core never
captures changing data. A publish is wanted after any of these:

* a write to STEP, FLOOR or FREEZE, which sets the pending flag (PUBLISH
  bit 1),
* the end of ring reset (the defaults are then published),
* the core showing no published configuration, from core reset until it
  has captured one.

The publish starts in the next ring cycle, and the pending flag clears as
it starts. If a publish is already in flight, the next one starts when
that one completes. A publish carries the registers as they are when it
starts, so several writes during one publish reach the core together.

Every publish carries all three registers as they stand, so two writes in
separate frames normally reach the core as two changes, and samples
admitted between them use the new STEP with the old FLOOR, or the new
FREEZE with the old STEP. Each sample still uses one configuration in
every lattice stage and one FREEZE value in both lanes (specification,
section Configuration).

PUBLISH bit 0 falls when the handshake has completed, within 9 ring cycles
of the publish start, or of the end of a core reset that the publish
meets. That can be before the next status word has carried the new value
into ACTIVE_STEP, ACTIVE_FLOOR and ACTIVE_FREEZE. To know that the core
holds what was written, read PUBLISH in a frame after the last write until
it reads 0x0000 (no publish in flight or pending), and only then read the
matching ACTIVE register until it matches. An ACTIVE register read on its
own can match too early after more than one write, because the copy can be
up to 12 ring cycles old (section Freezing a carrier gives an example).

Freezing a carrier
~~~~~~~~~~~~~~~~~~

Software freezes carrier n by setting bit n of FREEZE. The register is
written whole, so the bits of the other carriers are written as they
should stay. As an example, node 0x15 freezes carriers 0 and 2 and leaves
1 and 3 adapting with the frame ``0x95 0x0A 0x00 0x05``, which comes back
as ``0xD5 0x0A 0x00 0x05``. The publish that follows carries STEP and FLOOR
unchanged. A read of FREEZE returns the ring's value at once, and says
nothing about the core.

The freeze takes effect when the core takes the publish. To see it, read
PUBLISH with ``0x15 0x09 0x00 0x00`` in a frame after the write until the
reply is ``0x55 0x09 0x00 0x00``, and then read ACTIVE_FREEZE with ``0x15
0x0B 0x00 0x00`` until the reply is ``0x55 0x0B 0x00 0x05``. From then on,
as long as no later write, publish or reset intervenes, every received
beat of carrier 0 or 2 that the core accepts after the node has answered
that read is frozen. An earlier beat may have been frozen too, because the
core can take the publish up to about 12 ring cycles before the copy shows
it. The held coefficients are therefore those of the carrier's last
unfrozen sample, which can lie shortly before the read. Clearing a bit
works the same way, and adaptation resumes with the first beat after the
read that shows the bit clear.

Reading ACTIVE_FREEZE alone is not enough after more than one write. As
an example, FREEZE is 5 in the ring and in the core, and software writes
0 and then, in the next frame, 5 again. The first write starts a publish
of 0 and the second sets the pending flag. A read of ACTIVE_FREEZE in the
third frame can still return 5 from a status word that left the core
before it took the 0, while the core holds 0, and carriers 0 and 2 adapt,
until the second publish lands. PUBLISH reads 0x0003 or 0x0001 at that
point, or 0x0002 if the read falls in the ring cycle between the end of
the first publish and the start of the second, and 0x0000 only once the
second publish has completed.

Core reset and the end of a BIST session clear the coefficients of every
carrier (the SRAM clear), but neither clears the ring's FREEZE, which is
published again after core reset and kept in the core through BIST. A
carrier that is frozen across either therefore stays frozen with zero
coefficients, and its echo passes uncancelled (the cancelled output equals
the received sample) until its bit is cleared. No status bit shows this.
Software must clear or rewrite FREEZE after every core reset and every
BIST session.

Collisions on the ring
~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome wherever a ring write, a publish, a status
copy, either reset and BIST meet. Reads take both data bytes from the
value at byte 2, so a 16-bit value is never torn, and in every other case
the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to STEP or FLOOR, no publish in flight
     - The publish starts in the next ring cycle with the new value. A read
       of the register returns the new value at once.
   * - Write while a publish is in flight
     - The publish in flight completes with its own data, then one more
       publish carries the registers as they then stand.
   * - Write in the ring cycle in which a publish starts
     - The starting publish carries the values from before the write, and
       the write sets the pending flag, so the new value follows.
   * - Write to STEP, then to FLOOR in a later frame
     - Normally two publishes. The core holds the new STEP with the old
       FLOOR in between.
   * - Write to a read-only or unused address
     - Forwarded and ignored. No publish starts.
   * - Write to FREEZE, no publish in flight
     - The write sets the pending flag, and the publish starts in the next
       ring cycle with the new FREEZE and STEP and FLOOR as they stand. A
       read of FREEZE returns the new value at once.
   * - Write to FREEZE while a publish is in flight
     - The publish in flight completes with the old FREEZE. One more
       publish follows and carries FREEZE, STEP and FLOOR as they then
       stand.
   * - Write to FREEZE while a publish is pending
     - The write joins the pending publish, which carries it together with
       the earlier writes. No further publish follows.
   * - Write to FREEZE in the ring cycle in which a publish starts
     - The starting publish carries the old FREEZE, and the write sets the
       pending flag, so the new value follows.
   * - Write to FREEZE, then to STEP or FLOOR in a later frame
     - Normally two publishes. The core holds the new FREEZE with the old
       STEP or FLOOR in between.
   * - Publish captured while a status word is crossing
     - The word in flight carries the old configuration. ACTIVE_STEP,
       ACTIVE_FLOOR and ACTIVE_FREEZE show the new one after the next
       status word, possibly after PUBLISH bit 0 has fallen.
   * - Two status registers read in separate frames
     - They may come from different status words.
   * - Core reset during a publish
     - The core returns to the defaults with no published configuration.
       The ring side completes the publish in flight with its data held
       steady, publishes again if the core still holds no configuration,
       and the core ends up with the ring registers.
   * - Write during core reset
     - Taken as usual. Its publish waits for the core, which captures the
       older publish in flight first if there is one, then the newest.
   * - Core reset during a status copy
     - A raised request stays until the ring side acknowledges it, and the
       core loads no new word until the SRAM clear has ended and the old
       acknowledge has gone. The ring side captures the pre-reset word
       whole, and the copy shows the core's reset state from the first
       word after the clear. Releases 1.0 to 2.5 drop a request that the
       ring side has not yet sampled (section Release 2.6).
   * - Core reset alone
     - All core state returns to reset. The ring registers keep their
       values and are published again.
   * - Write to FREEZE during core reset
     - Taken as usual. The core holds FREEZE 0 but is not ready, so no
       sample uses it. The core captures the older publish in flight first
       if there is one, then the one that carries the write.
   * - Core reset with a carrier frozen
     - The core's FREEZE returns to 0 and the SRAM clear sets the
       coefficients to zero. The core uses the first publish that it
       captures after the reset, which can be an older one in flight, and
       the ring's current FREEZE follows with the pending publish. From
       then on the carrier stays frozen with zero coefficients, passing its
       echo uncancelled, until its bit is cleared.
   * - Ring reset during a publish
     - The request falls. The core either captured the held data or not,
       and keeps its configuration until the defaults are published after
       the reset. Values written before the reset are lost.
   * - Ring reset during a status copy
     - The copy reads zero until the first status word after the reset. The
       core's counters are unchanged.
   * - Ring reset during a frame
     - Forwarding stops at once, so the next node sees the frame cut short,
       and a write whose byte 3 has not arrived writes nothing. The rest of
       the burst is dropped.
   * - Ring reset alone
     - STEP, FLOOR and FREEZE return to their defaults, which are then
       published. The core keeps its configuration until they arrive.
   * - Ring reset between a write to FREEZE and the core's capture
     - The request falls. The core keeps the new FREEZE if it captured it
       and its old one otherwise, until the defaults arrive. Either way it
       then holds FREEZE 0 and every carrier adapts.
   * - Ring reset before byte 3 of a write to FREEZE
     - The write writes nothing and starts no publish. FREEZE is 0 after
       the reset.
   * - Ring reset alone with a carrier frozen
     - The carrier stays frozen until the published defaults reach the
       core, then adapts from its held coefficients. ACTIVE_FREEZE reads
       0, may then show the core's old value, and reads 0 once the
       defaults have landed.
   * - Frame starting in the first ring cycle after ring reset
     - Dropped whole, since the node has not seen an idle cycle. The next
       frame is taken.
   * - Write to FREEZE in a frame starting in the first ring cycle after
       ring reset
     - Dropped whole with the frame. FREEZE stays 0 and the write starts
       no publish.
   * - Both resets together
     - Both sides return to reset. When both have ended the defaults are
       published, and the core is ready once its SRAM clear has ended too.
   * - Core out of reset while the ring is still in reset
     - The core stays not ready, with its beats dropped and counted, until
       ring reset ends and the defaults are published.
   * - Write to FREEZE while ``bist_en`` is high or the clear after BIST
       is running
     - Taken and published as usual, since BIST does not hold the
       configuration crossing. The core takes the new FREEZE, and it
       applies from the first sample accepted after BIST.
   * - BIST entry or exit with a carrier frozen
     - The core's FREEZE is kept. The SRAM clear after BIST sets every
       coefficient to zero, so the carrier stays frozen with zero
       coefficients, passing its echo uncancelled, until its bit is
       cleared.

Collisions and ordering
-----------------------

The collisions on the configuration ring are in the section Configuration
ring. On the streams, the register file and the BIST port they are these.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Reference and received sample of one carrier in one cycle
     - The reference is accepted first and used by the received sample.
   * - Received sample with no new reference
     - The previous reference (zero after reset) is used and the carrier's stale flag is set.
   * - Beat less than 28 cycles after the last accepted beat of its stream
     - Dropped and counted on its stream.
   * - Beat less than 112 cycles after the last accepted beat of its carrier and stream
     - Dropped and counted on its stream.
   * - Two register file writes to one entry in one cycle
     - The higher-numbered write port wins, in the bypass and in the array. The sequencer never does this.
   * - Configuration published while samples are in the lattice
     - A sample uses the configuration held when the lattice admits it, in every stage. FREEZE is the exception below.
   * - FREEZE reaching the core while a sample of that carrier is between slot issue and admission
     - The sample uses the old FREEZE with the new STEP and FLOOR, because FREEZE is taken when the slot issues and the rest at admission.
   * - FREEZE reaching the core at the edge that issues a slot of that carrier
     - The slot takes the old FREEZE. The new value applies from the carrier's next accepted sample.
   * - Write to FREEZE while a sample of that carrier is in the lanes or the lattice
     - The order is free. Each sample uses the FREEZE that the core held just before its slot issued, and keeps it to the end.
   * - FREEZE bit cleared for a frozen carrier
     - The carrier's next accepted sample applies the step that the lattice formed for the previous sample from the held coefficients, so adaptation resumes at once.
   * - BIST access before the switch
     - Ignored.
   * - Beats while ``bist_en`` is high, or until the clear after BIST has finished
     - Dropped and counted.
   * - First cycle after core reset
     - Beats are dropped and counted until the core is ready.

Timing of readiness
-------------------

Both resets are asserted at once and released through two-flop
synchronizers. Core reset ends at the second rising edge of ``clk`` after
``rst_n`` rises, and ring reset at the second rising edge of ``ring_clk``
after ``ring_rst_n`` rises. Beats and bytes at those first two edges are
ignored, neither accepted nor counted, since the logic behind the port is
still in reset.

From the third edge on, beats are dropped and counted until the core is
ready. With ``ring_clk`` running and ``ring_rst_n`` high, the core is ready
within 200 cycles of ``rst_n`` rising, and beats in the first 64 cycles
after core reset ends are always dropped. FLAGS bit 5 shows readiness.

BIST
----

The SRAMs reach the BIST ports exactly 192 cycles after the first rising
edge of ``clk`` at which ``bist_en`` is seen high. From then on an access
presented at the port at edge ``k`` reaches the selected SRAM at edge
``k+2``, and the data of a read presented at edge ``k`` is on ``bist_dout``
after edge ``k+4``, until the next read's data replaces it. When
``bist_en`` is seen low the SRAMs return to functional mode two cycles
later and the SRAM clear starts one cycle after that. ``bist_en`` may fall
before the switch (an aborted memory test), and the clear then starts once
the frames in flight have finished. The core is ready again within 80
cycles of ``bist_en`` being seen low, or within 140 cycles of its first
being seen high if that is later.

A core reset ends a BIST session. A ``bist_en`` that is still high starts a
new one at the third rising edge of ``clk`` after ``rst_n`` rises.

The SRAMs allow no access at the edge before and the edge after their
``A_BIST_EN`` changes (the macro's datasheet, section on the BIST port). The
SRAMs' ``A_BIST_EN`` therefore rises at the switch, one edge before the
first BIST access can reach them, and the clear waits one edge after it
falls. The bench's SRAM model fails a run on any such access.

Three-lane derivative
---------------------

Release 2.0 has three lanes and five SRAMs. Its ports, their widths, sides
and timing, the ring frame and the register map are those of release 1.1,
so a top level that holds release 1.1 takes the derivative without a
change of wiring. Software sees two differences:

* The filter has 24 taps per carrier instead of 16, which lengthens the
  echo path that it can cancel from 16 to 24 samples. No register names a
  lane or a tap, and the coefficients cannot be read from the ring, so no
  register moves and none is added.
* ``bist_sel`` 2 reaches lane 2's SRAM.

============ ========================== ==========================
``bist_sel`` Release 1.1                Derivative
============ ========================== ==========================
0            lane 0 SRAM                lane 0 SRAM
1            lane 1 SRAM                lane 1 SRAM
2            nothing, reads zero        lane 2 SRAM
3            nothing, reads zero        nothing, reads zero
4            lattice A SRAM             lattice A SRAM
5            lattice B SRAM             lattice B SRAM
6, 7         nothing, reads zero        nothing, reads zero
============ ========================== ==========================

Lane 2's SRAM holds carrier ``c``'s coefficients of taps 16 to 23 at words
``16c`` to ``16c+7`` and its history at words ``16c+8`` to ``16c+15``, in the
layout of the specification, section Lanes. A BIST test that writes and
reads back every word of select 2 therefore covers lane 2's SRAM as it
covers the others, and the BIST timing above holds for every select. A
session that sweeps the selects must add select 2, and a test program
written for release 1.1 that expects select 2 to read zero fails on the
derivative.

The outcome of requests that meet is unchanged: every collision in the
sections Collisions on the ring and Collisions and ordering involves the
ring, the publish or the stream ports, none of which the lane count
touches. The combine stage adds three partial sums in the same cycle in
which it added two, so the cancelled beat still leaves 27 cycles after the
received one.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells. Its ports,
their timing, the ring frame, the register map, BIST and every outcome on
this page are release 2.0's. The one difference that a port can see is
the length of the scan chains, because the spare flops are scanned:

========= ============= ==================
Chains    Release 2.0   Release 2.1
========= ============= ==================
0 to 7    942 flops     970 or 971 flops
8         199 flops     221 flops
========= ============= ==================

A test program that loads the chains of 2.0 must shift 971 cycles on
``clk`` and 221 on ``ring_clk`` for 2.1. The spare flops have no reset,
since their RESET_B is tied high. Their D is tied low, so each holds 0
from the first clock edge in function, and a scan pattern sets them like
any other flop.

Release 2.2
-----------

Release 2.2 is release 2.1 with one more ring register, ``LANE_HOLD``,
made in metal on the 2.1 layout. Its ports, their timing, the ring frame,
BIST, the scan chains (971 and 221 flops) and every other outcome on this
page are release 2.1's.

======= =========== ===== ====== ====== =======================================
Address Name        Width Access Reset  Effect
======= =========== ===== ====== ====== =======================================
0x0C    LANE_HOLD   3     RW     0x0000 [l] holds the coefficients of lane
                                        ``l`` (taps ``8l`` to ``8l+7``) for
                                        every carrier. A write starts a
                                        publish.
======= =========== ===== ====== ====== =======================================

In release 2.2 addresses 0x0D to 0xFF read zero, and a write changes STEP,
FLOOR, FREEZE and LANE_HOLD only. A write to 0x0C takes bits 2:0 of byte 3
and drops the rest, as FREEZE takes bits 3:0. Releases 1.0 to 2.1 read 0x0C
as zero and ignore a write to it. The publish register holds LANE_HOLD in
bits 32:30, above FREEZE, and a write to LANE_HOLD sets the pending flag
like a write to the other three. LANE_HOLD follows ring reset only. The
hand-off carries the whole map as ``kirriemuir_ec_registers.csv``.

Holding a lane
~~~~~~~~~~~~~~

Software holds lane 2 of node 0x15, for a site whose echo path fits the
first 16 taps, with the frame ``0x95 0x0C 0x00 0x04``, which comes back as
``0xD5 0x0C 0x00 0x04``. The lane then writes no coefficients back, for
any carrier, and keeps filtering with the coefficients that it holds. A
held lane still forms each sample's products with the coefficients
updated in that sample's slot, as every lane does, so its contribution is
the held filter plus the one-sample update, which is not written back. A
read of LANE_HOLD returns the ring's value at once.

There is no ACTIVE register for LANE_HOLD. The hold is in force in the
core once PUBLISH, read in a frame after the write, returns ``0x55 0x09
0x00 0x00``: the publish that carried the value has then completed. Each
lane takes the core's value at the start of each slot, so from then on,
as long as no later write, publish or reset intervenes, every received beat
that the core accepts is held in lane 2. A beat accepted up to one slot
before the read may have been held too. Clearing the bit works the same
way.

To hold lane 2 from reset, write LANE_HOLD after ring reset and before the
core is released from reset, or before the stream starts. After a core
reset the ring publishes its registers again before the core is ready, so
a hold set in the ring before a core reset is in force again for the
beats after it, apart from the few that the core may take with an older
publish still in flight (as for FREEZE).

========================================= ===================================
Case                                      Outcome
========================================= ===================================
Publish lands while a lane is in a slot,  That slot is finished as it began:
its write-back included                   all eight coefficient writes made,
                                          or all left out. The new value
                                          applies from the lane's next slot.
Publish taken at edge ``t+1`` for a beat  The beat's slot takes the new
seen at edge ``t``                        LANE_HOLD with the old FREEZE,
                                          because the lanes take LANE_HOLD at
                                          edge ``t+2`` and the input stage
                                          FREEZE at edge ``t+1``.
LANE_HOLD and FREEZE both set             Independent. The frozen carrier
                                          changes no coefficient in any lane,
                                          and the held lane writes none for
                                          any carrier.
Core reset with a lane held               The core's copy clears, the SRAM
                                          clear zeroes every coefficient, and
                                          the ring publishes LANE_HOLD again
                                          before the core is ready. The held
                                          lane stays held at zero.
BIST session with a lane held             The core's copy is kept. The clear
                                          at the end zeroes the lane, which
                                          stays held at zero.
Ring reset with a lane held               LANE_HOLD clears and the boot
                                          publish carries 0. The core keeps
                                          its copy until that publish lands,
                                          and the lane adapts again from its
                                          next slot.
Read of 0x0C in a frame starting in the   Dropped whole, as every frame that
first ring cycle after ring reset         starts in that cycle. The next read
                                          returns 0x0000.
Read of 0x0C in the first ring cycle      Returns the value written before
after core reset alone                    the reset, since core reset does
                                          not touch the ring side.
Write to 0x0C in release 2.1 or earlier   Forwarded and ignored, and 0x0C
                                          reads zero.
========================================= ===================================

Whether holding lane 2 helps depends on the site. On the bench's draws
with a 16-tap echo path it gained 0.4 dB on average (Verification,
section Depth with lane 2 held).

Release 2.3
-----------

Release 2.3 has release 2.2's ports, port timing budgets, ring frames,
register map, BIST timing and every outcome on this page, cycle for cycle:
the lockstep comparison of the two RTLs finds no difference at any output
on the bench's runs (Verification, section Release 2.3). It is a new
layout with clock gates, and its scan chains hold 971 or 972 flops on
``clk`` and 225 on ``ring_clk``. Between BIST accesses the registers of
the BIST pipeline now keep the last access's address and data, where 2.2's
followed the port in every cycle. An SRAM sees them only with its enable,
so no access differs.

Release 2.4
-----------

Release 2.4 has release 2.3's ports, ring frames, register map and every
outcome on this page, cycle for cycle, with ``clk`` at 6.25 ns (160 MHz)
in place of 7.142 ns. No register moves, so the latency stays 27 cycles
and the interval 28 cycles, and the output samples on the bench's runs
equal 2.3's (Verification, section Release 2.4). The stream and ring port
budgets stay the same in ns, and the BIST and core scan ports keep 40% of
the period, 2.5 ns in func mode. Its scan chains hold 971 or 972 flops on
``clk`` and 225 on ``ring_clk``.

The ring runs at 25 MHz in both releases, so a ring access takes the same
time in ns and more ``clk`` cycles at 160 MHz. A write's publish request
reaches the core 5.5 to 6.5 ring periods after the write starts (the
``ring_clk`` edge at which the upstream node launches the write's header),
which is 31 to 36 ``clk`` cycles at 7.142 ns and 36 to 41 at 6.25 ns, and
the core takes it one to three ``clk`` edges later. Where a publish lands
within the stream therefore depends on the clock, and a publish that
landed between two samples at 140 MHz can land one sample later at 160
MHz. Software that times a configuration change to the stream must allow
for that, as it must for the ring's phase in any release.

Release 2.6
-----------

Release 2.6 has release 2.5's ports, ring frames, register map and every
outcome on this page, with two faults of core reset mended. Two things
differ at the ports:

* The SRAM clear after core reset starts three cycles later, at the
  fourth rising edge of ``clk`` after core reset ends, so the core is
  ready three cycles later than in 2.5. The bounds of section Timing of
  readiness hold.
* A core reset during a BIST session leaves the SRAMs on the BIST ports
  until the end of the second cycle after the reset. BIST accesses
  presented while core reset is asserted are ignored, no SRAM is enabled,
  and the SRAMs then return to functional mode and are cleared as at the
  end of a session. In 2.5 the SRAMs left BIST mode as core reset was
  asserted, next to the last access, and the lane SRAMs were written at
  word 0 while it lasted.

A status request raised before a core reset now reaches the copy, as the
row Core reset during a status copy states.
