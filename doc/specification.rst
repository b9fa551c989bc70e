Kirriemuir-EC specification
===========================

Kirriemuir-EC cancels the transmit leakage of a four-carrier on-frequency
repeater. For each carrier it receives the donor samples ``d(n)`` and the
delayed transmit reference ``x(n)``, whitens both with an order-8 gradient
adaptive lattice, adapts a complex NLMS filter of ``8 x LANES`` taps on the
whitened pair,
and subtracts the same filter applied to the unwhitened reference from
``d(n)``. The block is one flat level, ``kirriemuir_ec``, in IHP SG13G2. The
core clock ``clk`` runs at 140 MHz (7.142 ns) and the configuration ring
clock ``ring_clk`` at 25 MHz, asynchronous to it.

The ports, the ring frame format, the register map and the outcome of every
collision of requests are in the interface description (doc/interface.rst).
This page defines the function bit by bit, the schedules, the clocks and the
floorplan. The reference model in ``model/`` follows this page and is the
arbiter where the RTL and this page seem to disagree.

Data flow
---------

Samples arrive on two AXI4-Stream inputs without back-pressure, the
received stream (``rx_*``) and the reference stream (``ref_*``). TDATA holds
I in bits 23:12 and Q in bits 11:0, both 12-bit two's complement, and TUSER
is the carrier. Each stream carries at most one sample every 28 cycles, and
each carrier at most one every 112 cycles.

An accepted received sample of carrier ``c`` is paired with the newest
accepted reference sample of carrier ``c``, including one accepted in the
same cycle. The pair then starts two engines.

* The lanes (``u_lane[0..LANES-1]``, eight taps each) start in the cycle
  after the sample arrives. They update the ``T = 8 x LANES`` coefficients
  with the step of the carrier's previous sample (a zero step while the
  carrier is frozen), form the cancelled output and the whitened partial
  sum ``S(n)``, and pass ``S(n)`` and ``hi16(w_0(n))`` to the lattice.
* The lattice (``u_lattice``) admits the sample at its next frame start. It
  whitens ``x(n)`` and ``d(n)``, adapts its reflection coefficients, forms
  the whitened error and the step, and hands ``u(n)`` and ``step(n)`` back
  to the lanes for the carrier's next sample.

Input rules
~~~~~~~~~~~

Cycle numbers below are the rising edges of ``clk`` at which a beat is seen
at the port. A beat on a stream is dropped, and the stream's drop counter
counts it, when any of these holds:

* the core is not ready (after a core reset or a BIST session, until the
  SRAM clear has finished and the core holds a published configuration, and
  from ``bist_en`` rising until BIST ends),
* it comes less than 28 cycles after the last accepted beat on the same
  stream,
* it comes less than 112 cycles after the last accepted beat of the same
  carrier on the same stream.

A received sample whose carrier has had no accepted reference since that
carrier's previous accepted received sample reuses the last reference (zero
after reset) and sets the carrier's sticky stale flag. The clear after a
BIST session also drops each carrier's last reference, so until a
reference of the carrier is accepted again (in the same cycle included),
its received samples pair with zero and set the stale flag.

Number formats and arithmetic
-----------------------------

All values are two's complement unless called unsigned. A complex value
``a`` has parts ``a.I`` and ``a.Q``. The operators below are exact on
integers of unlimited width unless a width is stated.

================== ===================================================
Notation           Meaning
================== ===================================================
``a >>> s``        arithmetic shift right (floor of ``a / 2^s``)
``sat(a, N)``      clamp to the range of an N-bit signed integer
``hi16(w)``        ``w >>> 8`` of a 24-bit coefficient part
``conj(a)``        ``(a.I, -a.Q)``
``a * b``          complex product, ``(a.I b.I - a.Q b.Q, a.I b.Q + a.Q b.I)``
``|a|^2``          ``a.I^2 + a.Q^2``, unsigned
``sh(a, s)``       ``a << s`` for ``s >= 0``, ``a >>> -s`` otherwise
================== ===================================================

Saturating and shifting a complex value applies to each part.

Stored widths:

=========================== ======== ===================================
Quantity                    Width    Scale
=========================== ======== ===================================
input ``x(n)``, ``d(n)``    12+12    sample LSB
lattice errors f, b, g, c   16+16    sample LSB / 4
whitened ``u(n)``, ``e_w``  16+16    sample LSB / 4
reflection coefficient k    24+24    Q1.23
power P, P_u                15 (uns) lattice LSB^2 x 2^13 (P), x 2^12 (P_u)
filter coefficient w        24+24    Q1.23
step                        16+16    see below
=========================== ======== ===================================

Reciprocal
~~~~~~~~~~

The reciprocal unit takes an unsigned 15-bit power ``p`` and returns a
mantissa ``y`` (15 bits, unsigned) and an exponent ``z`` (0 to 15) with
``1/p`` close to ``y * 2^(z-30)``.

1. ``p = 0`` returns the largest code, ``y = 32767`` and ``z = 15``.
2. ``z`` is the count of leading zeros of ``p`` as a 16-bit number, and
   ``m = (p << z) mod 2^16``, so that ``2^15 <= m < 2^16``.
3. The table index is ``i = (m >> 9) & 63`` and the table entry is
   ``y0 = floor(2^30 / (32768 + 512 i + 256))``.
4. One Newton step: ``t = m * y0``, ``y1 = (y0 * (2^31 - t)) >> 30``.
5. ``y = min(y1, 32767)``.

Every power goes through a floor before the reciprocal,
``pf = max(P, FLOOR, 1)``, where ``FLOOR`` is the configuration register.

Lattice stage
~~~~~~~~~~~~~

For each sample the lattice starts from ``f_0 = b_0 = x(n) << 2`` and
``g_0 = c_0 = d(n) << 2`` and runs stages
``m = 1`` to 8 in series. Stage ``m`` reads its own coefficient ``k`` and
power ``P`` and the previous sample's backward errors ``b' = b_{m-1}(n-1)``
and ``c' = c_{m-1}(n-1)``, all from the lattice SRAMs, and uses the forward
errors ``f = f_{m-1}(n)`` and ``g = g_{m-1}(n)`` of the stage before.
With ``h = hi16(k)``:

::

    f_m  = sat(f  - ((conj(h) * b') >>> 15), 16)
    b_m  = sat(b' - ((h * f)        >>> 15), 16)
    g_m  = sat(g  - ((conj(h) * c') >>> 15), 16)
    c_m  = sat(c' - ((h * g)        >>> 15), 16)

    E    = |f|^2 + |b'|^2
    Es   = min(E >> 13, 32767)
    Pn   = P + ((Es - P) >>> BETA)
    (y, z) = recip(max(Pn, FLOOR, 1))
    G    = ((2 * (f * conj(b'))) >>> 13) - ((conj(h) * Es) >>> 15)
    gs   = sat(G, 16)
    dk   = sh(conj(gs) * y, z - 7 - MU_K)
    k'   = sat(k + dk, 24)

``conj(h) * Es`` and ``conj(gs) * y`` multiply a complex value by a real
one. Stage ``m`` writes ``k'`` and ``Pn`` back in place of ``k`` and ``P``,
and writes ``b_{m-1}(n)`` and ``c_{m-1}(n)`` (the values it was handed) in
place of ``b'`` and ``c'``. The stage's own ``b_m`` and ``c_m`` go to stage
``m+1``, and ``b_8`` and ``c_8`` are not kept.

After stage 8, ``u(n) = f_8`` and ``d_w(n) = g_8``.

Whitened error and step
~~~~~~~~~~~~~~~~~~~~~~~

::

    Us     = min(|u|^2 >> 12, 32767)
    Pu_n   = Pu + ((Us - Pu) >>> BETA)
    (yu, zu) = recip(max(Pu_n, FLOOR, 1))
    P0     = hi16(w_0(n)) * u(n)
    e_w    = sat(d_w - S(n) - (P0 >>> 15), 16)
    step   = sat(sh(e_w * yu, zu - 15 - MU), 16)

``e_w * yu`` is complex by real. ``Pu_n`` replaces ``Pu``. ``u(n)`` and
``step(n)`` are handed to the lanes and used by the carrier's next sample.

Lanes
~~~~~

Tap ``k`` (0 to ``T-1``) belongs to lane ``k / 8``. For sample ``n`` of carrier
``c``, with ``u(n-1)`` and ``step(n-1)`` from the lattice (zero after reset):

::

    w_k(n)  = sat(w_k(n-1) + ((step(n-1) * conj(u(n-1-k))) >>> 4), 24)
    Y(n)    = sum over k = 0..T-1 of  hi16(w_k(n)) * x(n-k)
    Sacc(n) = sum over k = 1..T-1 of  hi16(w_k(n)) * u(n-k)
    S(n)    = sat(Sacc(n) >>> 15, 16)

Samples before reset count as zero. Sums are exact (``Y`` needs 35 bits a
part and ``Sacc`` 39).

While the carrier is frozen (section Configuration), ``step(n-1)`` is
replaced by zero in the update. The product and its shift are then zero
and ``sat`` has nothing to clamp, so ``w_k(n) = w_k(n-1)`` in every tap.
``Y(n)`` and ``S(n)`` are formed from these held coefficients as usual.

Output
~~~~~~

::

    v     = (d(n) << 15) - Y(n)
    out   = sat(rne(v, 15), 12)

``rne(v, 15)`` divides by 2^15 and rounds to nearest, ties to even. An
output counts as saturated when either part was clamped.

Cancellation depth
~~~~~~~~~~~~~~~~~~

With the default configuration (STEP 0x04A5, FLOOR 4) the block must cancel
a stationary echo by at least 30 dB once it has converged. The reference
case is drawn by the model's case generator as follows:

* each carrier's reference is coloured complex Gaussian noise from a
  first-order pole of radius 0.85, its angle uniform from -3 to 3 radians,
* the four carriers have 300, 320, 280 and 340 LSB rms of the complex
  sample, each part carrying half the power,
* each carrier has a random 16-tap complex echo path, tap ``k`` with both
  parts Gaussian of 0.3 rms times exp(-k/6), which gives about 168 LSB rms
  of the complex sample at the received port,
* 2 LSB rms of white noise is added to each part.

The ratio of received to residual power, pooled over samples 385 to 512 of
all four carriers, is 31.2 dB in the model, against 36.3 dB that the noise
alone would allow.

Configuration
~~~~~~~~~~~~~

``MU``, ``MU_K``, ``BETA`` and ``FLOOR`` come from the ring registers. The
lattice latches them when it admits a sample, and the sample uses those
values in every stage, for its own power and for its step. A configuration
published while a sample is in the lattice applies first to the sample
admitted at a later frame start.

``FREEZE`` (release 1.1) has one bit per carrier and comes from the ring in
the same publish. While bit ``c`` is set in the core, every sample of
carrier ``c`` is issued to the lanes with a zero step, so its coefficients
stay as they are in every lane (the lane update above). Everything else runs
as before. The lanes still read and write the coefficient and history
words, the output and ``S(n)`` come from the held coefficients, and the
lattice still adapts its reflection coefficients and powers, writes its
backward errors and forms ``e_w(n)`` and ``step(n)``. The carrier's
cancelled output is therefore the held filter applied to ``x(n)``, and
the other carriers are not affected.

The input stage takes the bit when it issues the slot, at edge ``t+1`` for
a received beat seen at edge ``t`` (section Lane schedule), and holds it
with the slot, so a sample uses one ``FREEZE`` value in both lanes. Note
that this is earlier than for the other fields. The lattice latches
``MU`` to ``FLOOR`` at the end of its admitting frame start cycle, which is
edge ``t+2`` at the earliest and ``t+29`` at the latest. A publish that
the core takes at edge ``t+1`` or later, but before the admitting edge,
gives the sample the old ``FREEZE`` with the new ``STEP`` and ``FLOOR``.

When the bit clears, the carrier's next issued sample applies
``step(n-1)``, which the lattice formed from the held coefficients for the
previous sample, so adaptation resumes at once from where it stopped. A
frozen sample changes no schedule, so the latency stays 27 cycles and the
sample interval 28 cycles.

Core reset sets the core's ``FREEZE`` to zero. The core is not ready
until it has captured a publish, and it uses the first publish that it
captures after the reset. That can be an older publish already in flight,
and the ring's current ``FREEZE`` then follows with the pending publish, so
a few samples can be taken with the older value. BIST entry and exit leave
the core's ``FREEZE`` as it is.

Neither core reset nor BIST clears the ring's ``FREEZE``. Both end with
the SRAM clear, so a carrier that is frozen across either stays frozen
with zero coefficients. ``Y(n)`` is then zero and its output equals
``d(n)``, which means the echo passes uncancelled until the bit is cleared.
Software must clear or rewrite ``FREEZE`` after every core reset and BIST
session. The register map is in the interface description, section
Registers, and how software sees a freeze take effect in its section
Freezing a carrier.

Lanes
-----

Each lane owns one 64x64 SRAM. Carrier ``c`` owns words ``16c`` to
``16c+15``.

=============== ========================================================
Word            Contents
=============== ========================================================
``16c + j``     coefficient of local tap ``j``: ``[63:40]`` w.I, ``[39:16]`` w.Q
``16c + 8 + p`` history slot ``p``: ``[63:52]`` x.I, ``[51:40]`` x.Q,
                ``[39:24]`` u.I, ``[23:8]`` u.Q
=============== ========================================================

Bits and words that the maps do not name read zero.

A history word ``m`` holds ``x(m)`` and ``u(m-1)``. Lane ``L`` holds the
words of global taps ``8L`` to ``8L+7``. A head pointer per carrier, shared
by all lanes, points at the oldest slot. For sample ``n`` each lane reads
its oldest word and hands it to lane ``L+1`` as that lane's new word, then
writes its own new word into the oldest slot (lane 0's new word is
``{x(n), u(n-1)}``), and the head advances. Core reset and the clear after
BIST set every head pointer to 0, so the k-th sample of a carrier after
either (k from 0) is written into history slot ``k mod 8``.

The whitened partial of tap ``k`` needs ``u(n-k)``, which is in the history
word of tap ``k-1``. Lane ``L`` therefore hands lane ``L+1`` the u field of
its word for local tap 7 (``m = n-8L-7``, its second-oldest word before the
overwrite) together with its oldest word. Tap 0 of lane 0 is formed by the
lattice, since ``u(n)`` does not exist yet.

A slot costs 16 reads (eight coefficients, seven history words and the
oldest word), eight coefficient writes and one history write, 25 of the 28
cycles. The updated coefficients wait in an eight-entry write-back buffer.

Lattice
-------

The lattice runs on a free-running 28-cycle frame that starts at core reset
and again at the end of every BIST session, at the edge at which the SRAM
clear starts.
A sample accepted at port cycle ``t`` is admitted at the first frame start
after ``t + 1``, at most 28 cycles later. The lattice must hand ``u(n)`` and
``step(n)`` to the lanes within 80 cycles of that frame start, and must have
written back every SRAM word of that sample within 84 cycles of it. The
modulo schedule that meets these bounds is in the lattice schedule section
below.

The lattice SRAMs hold, for carrier ``c`` and stage ``m``:

===================== =====================================================
Word                  Contents
===================== =====================================================
A ``8c + m - 1``      ``[63:40]`` k.I, ``[39:16]`` k.Q, ``[14:0]`` P
A ``32 + c``          ``[14:0]`` Pu
B ``8c + m - 1``      ``[63:48]`` b.I, ``[47:32]`` b.Q, ``[31:16]`` c.I,
                      ``[15:0]`` c.Q (of ``b_{m-1}``, ``c_{m-1}``)
===================== =====================================================

Bits and words that the maps do not name read zero.

Register file
~~~~~~~~~~~~~

``u_rf`` has 16 entries of 32 bits (16-bit I and Q), six read ports and
three write ports. A read address registered in cycle ``t`` gives the entry's
data at the consumer's operand register at the end of cycle ``t``. A write
in cycle ``t`` is returned by a read of the same entry in cycle ``t``. When
two ports write one entry in one cycle the higher-numbered port wins, in the
bypass as in the array. The sequencer never does this, and the testbench
asserts it. Each entry has its own clock gate.

Lane schedule
-------------

Every accepted received sample gives each lane one slot of 28 cycles. The
lanes run the slot in lockstep, all with the same carrier ``c`` and head
pointer ``h``. We count cycles of the slot from cycle 0, the cycle in which
``slot_start`` is high. A beat seen at port edge ``t`` is in the port
register after edge ``t``, and ``slot_start`` is high after edge ``t+1``, so
cycle ``k`` of the slot ends at edge ``t+2+k``.

SRAM schedule
~~~~~~~~~~~~~

The SRAM port is busy in cycles 0 to 24. All reads come first, because the
last read sets the latency, and the writes follow from the write-back
buffer. The word map is in the specification, section Lanes.

=========== ============================= ==================================
Cycle       Access                        Address
=========== ============================= ==================================
0           read, oldest history word     ``16c + 8 + h``
1           read, coefficient 0           ``16c``
2j          read, history word of tap j   ``16c + 8 + ((h - j) mod 8)``
2j+1        read, coefficient j           ``16c + j``
16          write, new history word       ``16c + 8 + h``
17+j        write, coefficient j          ``16c + j``
25 to 27    idle
=========== ============================= ==================================

In the read rows ``j`` runs from 1 to 7, in the write rows from 0 to 7.
Data read in cycle ``k`` is in the
read register (``sram_q``) during cycle ``k+2``. The new history word goes
into the slot of the oldest one, which was read in cycle 0, and the head
pointer of the carrier then advances in the input stage.

While ``clear_active`` is high the port writes zero to ``clear_addr`` and
there is no functional access. Samples never arrive then, because the core
is not ready.

Datapath per tap
~~~~~~~~~~~~~~~~

The full-rate multiplier forms the update product ``step * conj(u)`` in the
even cycles and the whitened product ``hi16(w) * u`` in the odd ones. The
half-rate multiplier is two real 16x12 multipliers, which form the I part
of ``hi16(w) * x`` in one cycle and the Q part in the next.

===================================== =================================
Step for local tap j (0 to 7)         Cycle
===================================== =================================
update product                        2j+2
coefficient update and sat24          2j+3
output product, I then Q part         2j+4, 2j+5
whitened product, taps 1 to 7         2j+5
whitened product, tap 0               18
===================================== =================================

Each product is accumulated in the cycle after it is formed, so both
partial sums are final at the end of cycle 20 and hold until the next slot
starts. The updated coefficient of tap ``j`` waits in entry ``j`` of the
write-back buffer until its write in cycle ``17+j``. Entry 0 also supplies
``hi16(w_0(n))`` for the lattice.

Hand-off between lanes
~~~~~~~~~~~~~~~~~~~~~~

Lane ``L`` passes two values to lane ``L+1``:

* its oldest word, which lane ``L+1`` takes as its new word, straight from
  lane ``L``'s read register in cycle 2. Lane ``L+1`` forms its tap-0
  update product from it in that cycle and keeps a copy for the output
  product, the tap-1 whitened product and the history write.
* the u field of its word for local tap 7. That word is read in cycle 14
  and its u field is held from cycle 17 to the next slot. Lane ``L+1``
  forms its tap-0 whitened product with it in cycle 18.

Lane 0 takes ``{x(n), u(n-1)}`` from the slot as its new word, and its
hand-in u is tied to zero, because the lattice forms the whitened product
of global tap 0.

As an example, take sample ``n = 100`` of one carrier. Lane 0 holds the
words ``m = 99`` to ``92`` (a word ``m`` holds ``x(m)`` and ``u(m-1)``). It
reads word 92 in cycle 0 and hands it to lane 1, whose tap 8 needs
``x(92)`` and, for its update, ``u(91)``. Lane 0 then writes
``{x(100), u(99)}`` over word 92. The whitened product of tap 8 needs
``u(92)``, which is not in word 92 but in word 93, lane 0's word for local
tap 7, so lane 0 hands over the u field of word 93. Handing over the u
field of the oldest word instead would give every lane after the first a
whitened product one sample too old.

Latency
~~~~~~~

The table gives the registers that a sample passes on its way from the
received port to the cancelled port, by the edge at which each is loaded.

============ ===================================================
Edge         Register loaded
============ ===================================================
``t``        port register
``t+1``      slot issue, ``slot_start`` high in cycle 0
``t+2``      SRAM takes read 0 (to ``t+17`` for read 15)
``t+18``     read register holds coefficient 7
``t+19``     updated coefficient of tap 7
``t+20``     output product of tap 7, I part
``t+21``     output product, Q part
``t+22``     lane partial sums final
``t+23``     hand-back ``hb_*`` to the lattice
``t+25``     ``v = (d << 15) - Y`` from the lane sums
``t+26``     rounded and saturated ``out_tdata``, ``out_tvalid``
============ ===================================================

So ``out_tvalid`` is high after edge ``t+26`` and a receiver sees the
cancelled beat at edge ``t+27``, 27 cycles after the received one. The lane
sums hold from edge ``t+22`` until the next slot starts, so the combine
stage adds them in the cycle that forms ``v`` (or ``S(n)``) and needs no
register for the sums. The hand-back is valid in cycle 22 of the slot,
within the 26 cycles that the lattice allows.

The hand-back of ``u(n)`` and ``step(n)`` must reach the input stage before
the carrier's next sample is issued. The input stage does not bypass a
hand-back that arrives in the same cycle as that issue. The lattice's
bound of 80 cycles after its frame start keeps the two well apart.

Lattice schedule
----------------

The lattice runs a fixed modulo schedule with an initiation interval of 28
cycles. A free-running frame counter starts at core reset (and again after
``datapath_clear``), and at most one sample is admitted in each frame start
cycle. Every operation of that sample then happens at a fixed cycle after
that frame start, so the same table serves every frame. The last operation
of a sample falls in cycle 42, so two samples overlap: the one admitted at
this frame start and the one admitted 28 cycles earlier.

Admission
~~~~~~~~~

A request (``slot_start`` with its carrier, ``x`` and ``d``) is held in a
pending register until the next frame start. A request that comes in the
frame start cycle itself is admitted at once, unless an older one is
pending, in which case the older one is admitted and the new one waits for
the next frame. Samples come at least 28 cycles apart, so at most one
request is pending. The configuration (``cfg_mu``, ``cfg_muk``,
``cfg_beta``, ``cfg_floor``) is latched with the sample in the admitting
cycle and used by all of its operations.

``S(n)`` and ``hi16(w0(n))`` come from the combine stage at most 26 cycles
after ``slot_start``, and so at most 26 cycles after the frame start. They
are kept in one register pair per carrier and loaded into the register
file in cycles 28 and 29.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Operation
     - Timing, for an issue in cycle t
   * - Multiplier 0 and 1
     - ``sat(A - (a * b) >>> 15, 16)``, also with ``conj(a)``, and in cross
       mode ``sat(((a * b) >>> 12) - A, 16)``
     - operands read in t, addend A taken in t+2, result written in t+3
   * - Power accumulator
     - ``Es = min((|a|^2 + |b|^2) >> 13, 32767)`` and ``a - b``
     - operands read in t, ``a - b`` in t+2, Es from t+3 until the next Es
   * - Reciprocal
     - ``(y, z) = recip(p)``
     - p in t, y and z from t+5 until the next result
   * - Scaler
     - a complex value times an unsigned 15-bit real, then shifted
     - operands in t, ``conj(h) Es`` and the step from t+3, ``k'`` written to
       SRAM A in t+4

The multipliers' addends are the power accumulator's captured operands
(``f`` and ``b'``, or ``g`` and ``c'``) for the four lattice products, the
scaler's ``conj(h) Es`` for the cross term, and ``d_w - S`` for ``P0``. A
lattice stage therefore reads the power accumulator's ports in the cycle
after its multipliers issue.

Stage operations
~~~~~~~~~~~~~~~~

Stage ``m`` of a sample runs three cycles after stage ``m - 1``. Its cycles
below count from ``e = 7 + 3 (m - 1)``, the cycle in which the power
accumulator reads ``f = f_{m-1}`` and ``b'``.

======== =====================================================================
Cycle    Operations of stage m
======== =====================================================================
e - 5    SRAM A read of ``k`` and ``P``
e - 3    SRAM B read of ``b'`` and ``c'``
e - 1    ``h`` and ``b'`` into the register file, ``k`` and ``P`` into the
         stage buffer; F (``conj(h) b'``) on multiplier 0, B (``h f``) on
         multiplier 1
e        ``c'`` into the register file; G (``conj(h) c'``) and C (``h g``);
         E, the power read of ``f`` and ``b'``
e + 1    A, the power read of ``g`` and ``c'`` for the addends of G and C;
         SRAM B write of ``b_{m-1}`` and ``c_{m-1}``
e + 2    ``f_m`` into the register file
e + 3    ``g_m`` into the register file; H (``conj(h) Es``) on the scaler;
         R, ``Pn`` and its reciprocal
e + 4    X (``f conj(b') - conj(h) Es``, giving ``gs``) on multiplier 0
e + 8    K (``conj(gs) y``) on the scaler
e + 12   SRAM A write of ``k'`` and ``Pn``
======== =====================================================================

The chain from one stage to the next is only the addend path: ``f_{m-1}``
is written in ``e - 1``, read by the power accumulator in ``e``, met by the
product of F in ``e + 1`` and written back as ``f_m`` in ``e + 2``. Stage 8
forms ``b_8`` and ``c_8`` too, on multiplier 1, and drops them.

Once per sample, in cycles after the frame start: SRAM A read of ``Pu`` (27),
``hi16(w0)`` and ``S`` into the register file (28, 29), the power read of
``u, u`` for ``|u|^2`` (30), P0 (``hi16(w0) u``) on multiplier 0 with the
power read of ``d_w`` and ``S`` for its addend (31), ``Pu_n`` and its
reciprocal (33), SRAM A write of ``Pu_n`` (35), the step on the scaler (39)
and the hand-back (42). The step's scaler operation waits for ``yu``, which
is ready in cycle 38.

Modulo table
~~~~~~~~~~~~

Each row is one cycle of the frame. Names without parentheses belong to the
sample admitted at this frame start, names in parentheses to the one
admitted 28 cycles earlier, and the number is the stage. Reads counts the
busy register file read ports (two for each multiplier, two for the power
accumulator). SRAM accesses are ``rd`` and ``wr`` with the stage, and
``rdPu`` and ``wrPu`` for the carrier's ``Pu``.

=====  ======  ======  ======  =====  =====  =====  ======  ======  ======  ======  ======
Cycle  Mult 0  Mult 1  Scaler  Power  Recip  Reads  Port 0  Port 1  Port 2  SRAM A  SRAM B
=====  ======  ======  ======  =====  =====  =====  ======  ======  ======  ======  ======
0      (G8)    (C8)    (H7)    (E8)   (R7)   6      (g7)    (c'8)   (w0)    (wr4)
1      (X7)                    (A8)          4      (S)                             (wr8)
2                      (K6)    (U)           2      (f8)                    rd1
3      (P0)            (H8)    (D)    (R8)   4      (g8)                    (wr5)
4      (X8)                                  2                                      rd1
5                      (K7)           (Ru)                                  rd2
6      F1      B1                            4      f0      h1      b'1     (wr6)
7      G1      C1              E1            6      g0      c'1             (wrPu)  rd2
8                      (K8)    A1            2                              rd3     wr1
9      F2      B2                            4      f1      h2      b'2     (wr7)
10     G2      C2      H1      E2     R1     6      g1      c'2                     rd3
11     X1              (step)  A2            4                              rd4     wr2
12     F3      B3                            4      f2      h3      b'3     (wr8)
13     G3      C3      H2      E3     R2     6      g2      c'3                     rd4
14     X2                      A3            4                              rd5     wr3
15     F4      B4      K1                    4      f3      h4      b'4
16     G4      C4      H3      E4     R3     6      g3      c'4                     rd5
17     X3                      A4            4                              rd6     wr4
18     F5      B5      K2                    4      f4      h5      b'5
19     G5      C5      H4      E5     R4     6      g4      c'5             wr1     rd6
20     X4                      A5            4                              rd7     wr5
21     F6      B6      K3                    4      f5      h6      b'6
22     G6      C6      H5      E6     R5     6      g5      c'6             wr2     rd7
23     X5                      A6            4                              rd8     wr6
24     F7      B7      K4                    4      f6      h7      b'7
25     G7      C7      H6      E7     R6     6      g6      c'7             wr3     rd8
26     X6                      A7            4                                      wr7
27     F8      B8      K5                    4      f7      h8      b'8     rdPu
=====  ======  ======  ======  =====  =====  =====  ======  ======  ======  ======  ======

Use per frame
~~~~~~~~~~~~~

================================= ========= =======
Resource                          Per frame Limit
================================= ========= =======
Multiplier 0 (F, G, X, P0)        25        28
Multiplier 1 (B, C)               16        28
Both multipliers                  41        56
Scaler (H, K, step)               17        28
Power accumulator                 18        28
Reciprocal                        9         28
Register file reads in one cycle  6 at most 6
Register file write port 0        19        28
Register file write port 1        16        28
Register file write port 2        9         28
SRAM A                            18        28
SRAM B                            16        28
================================= ========= =======

Port 0 takes the results of multiplier 0 (``f_m``, ``g_m``) and the loads of
``f_0 = x << 2``, ``g_0 = d << 2`` and ``S``. Port 1 takes ``h`` and ``c'``
from the SRAM registers, port 2 ``b'`` and ``hi16(w0)``. Multiplier 1's
results, E, ``gs``, ``e_w``, the reciprocals and ``k'`` never enter the
register file: ``b_m`` and ``c_m`` go to SRAM B's write register, the
others to the unit that uses them.

Latency
~~~~~~~

The hand-back (``ub_valid``) comes in cycle 42 after the admitting frame
start, against a bound of 80. The last SRAM write of a sample is the SRAM A
write of stage 8 in cycle 40, against a bound of 84 (SRAM B's last is in
cycle 29, ``Pu`` in cycle 35).

Register file entries
~~~~~~~~~~~~~~~~~~~~~

The sixteen entries form two banks of eight, one for each sample in flight.
A sample uses the bank given by the parity of its admitting frame, so its
value in bank entry ``i`` is held in register file entry ``8 p + i``, where
``p`` is that parity. The sample admitted at this frame start and the one
admitted 28 cycles earlier are therefore always in different banks, and
neither can overwrite a value that the other still reads. With one shared
set of entries the separation would rest on a gap of one or two cycles,
between the older sample's last reads in its cycles 31 and 32 (cycles 3 and
4 of the new frame) and the new sample's first writes in cycle 6, and every
change to the schedule would have to keep that gap.

Within a bank, entries are given to values by kind and stage parity, the
same for every sample. The table gives the cycles, after the admitting frame
start, from the first write of an entry to its last read. A sample's bank
is busy from cycle 6 to cycle 32, and the next sample in the same bank
writes it first in cycle 62.

============= ====================================================== =========
Bank entry    Holds                                                  Cycles
============= ====================================================== =========
0             ``h`` of the current stage                             6 to 28
0             ``S``                                                  29 to 31
1             ``c'`` of the current stage                            7 to 29
2             ``g_m`` (``g_0 = d << 2``, and ``g_8 = d_w``)          7 to 31
3             ``b'`` of the odd stages                               6 to 29
4             ``b'`` of the even stages                              9 to 32
5             ``f_m`` of even m (``f_0`` and ``u = f_8``)            6 to 31
6             ``f_m`` of odd m                                       9 to 32
7             ``hi16(w0)``                                           28 to 31
============= ====================================================== =========

``S`` shares entry 0 with ``h`` because it is loaded in cycle 29, the cycle
after G8 reads ``h`` of stage 8 for the last time. They are the only two
values in the table whose cycles do not overlap. A value is read at most
five cycles after it is written, and its entry is written again only after
that read.

The stage buffer beside the register file holds ``k`` and ``P`` of four
stages, from the SRAM A read until the write of ``k'``. ``P`` is replaced
by ``Pn`` when the reciprocal is issued.

Control, reset and BIST
-----------------------

After core reset ``u_ctrl`` writes zeros to every word of the four SRAMs (64
cycles) and the core requests a publish of the configuration. The core is
ready when both are done.

When ``bist_en`` rises, the core stops accepting samples and lets the
frames in flight finish. The SRAMs are switched to the BIST ports exactly
192 cycles after ``bist_en`` is first seen high, and accesses before then
are ignored. When ``bist_en`` falls, the SRAMs return to functional mode,
every per-carrier register of the datapath is cleared as at core reset
(configuration, ``FREEZE`` included, and status are kept), and the SRAM
clear starts one cycle later (``clear_hold``), so that no access meets the
edge after the SRAMs' ``A_BIST_EN`` falls. For the same reason the SRAMs'
``A_BIST_EN`` rises on the switch (``bist_switch``), an edge before the
first BIST access. ``bist_en`` may fall before the switch (an aborted
memory test). The SRAMs then stay in functional mode, and the datapath
clear and the SRAM clear wait until the frames in flight have finished. The interface description gives the BIST timing.

Clocks
------

``clk`` (7.142 ns) clocks everything but the ring node, which runs on
``ring_clk`` (40 ns). Configuration and status cross by four-phase
handshakes with two-flop synchronizers. Both resets are asserted
asynchronously and released through reset synchronizers, which
``test_mode`` bypasses.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the core centre and reaches every flop and the
eight SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of each SRAM) within
2.7 ns at every corner, with at most 0.6 ns of
skew. The SRAM clock pins sit on the same tree level as the flops, with no
planned offset, because the tree's own skew already takes about half of the
skew limit. The SRAM read path sets the clock: clock-to-output is 5.15 to
5.46 ns at the slow corner, which leaves about 0.7 ns after derate and
uncertainty, so every ``A_DOUT`` goes straight into a register placed at
the SRAM's pins. SRAM input hold is 0.99 to 1.22 ns at the slow corner, so
hold repair puts delay cells on the data, address and BIST inputs of every
SRAM (about 1,500 cells). ``ring_clk`` has its own small tree.

Floorplan
---------

The outline is 1.5 times as wide as it is tall, and utilization
(standard-cell plus macro area over core area) is 52% at the floorplan. The
four SRAMs (784 x 64 um, pins on one long edge) lie horizontally with their
pins facing the logic that uses them.

::

                         north: ring_*, bist_* (between the SRAMs)
    +------------------------------------+-----------------------------------+
    | ring, BIST port, configuration     | [LANE 0 SRAM, pins down]          |
    | [LAT B SRAM, pins down] (0.86 H)   | lane 0 logic, combine -> out_*    |
    |                                    |                                   |
    | lattice region: register file,     |          lane 1 region            |
    | multipliers, scaler, reciprocal,   |                                   |
    | input stage                        |                                   |
    | [LAT A SRAM, pins up] (south edge) | [LANE 1 SRAM, pins up]            |
    +------------------------------------+-----------------------------------+
     west: rx_*, ref_* between the lattice SRAM rows
     south: clk, rst_n, scan_*, test_mode (between the SRAMs)

The lattice SRAMs are flush with the core's west edge, lattice A on the
south edge and lattice B centred at 0.86 of the height. The lane SRAMs are
flush with the east edge, lane 0's in the north-east corner with its pins
down and lane 1's on the south edge with its pins up, so that no SRAM lies
between lane 1 and the combine stage. Every SRAM has a 40 um halo, and two
SRAMs in the same rows (lattice A and lane 1) leave rows between their
halos. The lattice, register file, multipliers, scaler, power accumulator,
reciprocal and input stage form one region between the lattice SRAMs, and
lane 1 is held in its band above its own SRAM. The boundary between the
lattice region and the lane bands is set by area with every flop counted
as its scan twin, and never reaches past a lane SRAM's west end.

The ring and BIST pins (231) use the 144 um of the north edge between
lattice B and lane 0's SRAM, on Metal2 and Metal4, so that the BIST bus
runs straight down the channel between them. The clock, reset and test
pins use the south edge between lattice A and lane 1's SRAM, which puts
the clock's root near the middle of the core.

Outline
~~~~~~~

The outline was fixed from the synthesized netlist of the frozen RTL.

=================================== ====================================
Quantity                            Value
=================================== ====================================
standard cells (synthesis)          815,234 um2
SRAMs (4 x 784.48 x 64.36 um)       201,957 um2
core at 52%                         1,956,135 um2
core height, sqrt(area / 1.5)       1,142.0 um
core on the site grid               1,713.12 x 1,145.34 um (51.8%)
core margins                        60.48 um west, 100.80 um east,
                                    52.92 um north and south
die                                 1,874.40 x 1,251.18 um (1.498:1)
=================================== ====================================

After the BIST change of commit 8741640 synthesis gives 813,002 um2 of
standard cells, and the frozen outline holds them at 51.7%.

The SRAMs block Metal1 to Metal4 and sit flush with the core's edges, so
the margins outside the core are routing channels round their outer ends.
The east margin was sized wider when lane 1's partial sums passed there on
their way to the combine stage, and stays so with the frozen outline. An
80 um soft blockage lies beside each SRAM's inner end.

================== ===================== ============ ============
Region             Box (um)              Synthesized  Scan flops
================== ===================== ============ ============
lattice            60 to 1107 x 117 to   52.3%        58.3%
                   1005
lane 1             1107 to 1774 x 53 to  49.1%        54.5%
                   626
rest of the core                         51.6%        58.2%
================== ===================== ============ ============

Supply grid
~~~~~~~~~~~

Signals use Metal1 to Metal5. The supply grid has Metal1 rails, Metal5
straps (1.4 um every 75.6 um, in mid-row, joined to TopMetal1), TopMetal1
straps (2.2 um every 75.6 um) that carry the block's supply pins, and a
Metal5 macro grid (2.0 um every 15.12 um) crossing each SRAM's Metal4
supply pins. TopMetal2 belongs to the chip. The static drop must stay
within 3% on each rail.

Size
----

The plan estimated 33,000 cells for three lanes. The first synthesis of the
whole design (slow corner, registers kept under their own names, before
scan) gave these counts, buffers included.

================================== ============ ============
Unit                               LANES = 3    LANES = 2
================================== ============ ============
Lanes (each)                       11,700       11,750
Lattice with register file         31,840       31,710
Input stage                        2,520        2,530
Combine stage                      2,420        1,710
Ring node and crossings            1,090        1,090
BIST pipeline                      1,260        1,110
Control and top                    320          250
Total                              74,630       61,910
================================== ============ ============

The lanes are over the plan because the library has no full-adder cell, so
each 16 x 16 multiplier takes about 900 cells, and a lane has six of them
besides an eight-entry write-back buffer. The lattice holds sixteen
multipliers and squarers. The lane count is set to the value nearest
33,000 cells, so ``LANES = 2`` (four lanes would be about 86,000). The
filter then has 16 taps, and the block holds four SRAMs.

RTL freeze
----------

The RTL was frozen at commit 348bcf9, after the first whole sign-off run of
the routed layout passed. From then on an RTL change needs a reason from a
report, a review or a failing test, named in its commit, and the outline in
the section Floorplan stays fixed.

Release 1.1 ECO
---------------

Release 1.1 adds ``FREEZE`` (section Configuration) as an ECO on the
routed database of release 1.0. Release 1.0 is signed off, and its RTL,
testbench, cases, constraints, flow scripts and synthesis script stay
frozen, so that the build still rebuilds the 1.0 database bit for bit.
Release 1.1 is a script that works on that database, plus patches in
``eco/freeze/`` that the build applies to a copy of the sources under
``build/``. A fresh layout would instead redo the narrow global route of
run 13 (Layout runs, record 8) and every sign-off figure with it, for a
change of twenty flops and a few hundred gates.

This section is the plan. It was reviewed against the requirements
(Design review, section Release 1.1) and corrected where the ECO scripts
in ``eco/freeze/`` settled a point. Counts of the 1.0 design come from the
release 1.0 netlist and from the detailed-route database of run 13. The
other 1.1 figures are estimates, apart from the sign-off bounds, which are
derived from the measured counts of the ECO run.

Changed registers
~~~~~~~~~~~~~~~~~

================================= ======== ===== =========================
Register                          Clock    Flops Change
================================= ======== ===== =========================
``u_ring.u_node.freeze_reg``      ring_clk 4     new, FREEZE
``u_ring.u_node.publish_data``    ring_clk 4     new bits 29:26, FREEZE
``u_ring.u_node.status_copy``     ring_clk 4     new bits 84:81,
                                                 ACTIVE_FREEZE
``u_ring.u_core.cfg_freeze``      clk      4     new, the core's FREEZE
``u_ring.u_core.status_data``     clk      4     new bits 84:81
``u_ring.u_node.publish_pending`` ring_clk 1     set by a FREEZE write too
``u_ring.u_node.read_low[3:0]``   ring_clk 4     read multiplexer
``u_input.slot_step``             clk      32    zero while frozen
================================= ======== ===== =========================

That makes 12 new flops on ``ring_clk``, 8 on ``clk`` and 37 existing
flops whose next-state logic is replaced. ``ring_out_data`` and bits 7:4
of ``read_low`` are not on the list. They keep their 1.0 function, because
the new registers read zero in those bits as an unused address did, and
they keep their 1.0 cones in the layout.

The list is declared in ``eco/freeze/registers.txt``, and the import takes
the cones of exactly these registers. Its completeness is proved on the
result. A register missing from the list would keep its 1.0 next state in
the layout, so the equivalence of the ECO's final netlist with the patched
RTL fails on it. That is the project's own equivalence check, and
sign-off's checks of the final netlist against the synthesized netlist and
the RTL. ``publish_pending`` shows what is at stake. Its 1.0 cone decodes
only the STEP and FLOOR addresses, and without its new cone an idle write
to FREEZE would start no publish.

Size of the change
~~~~~~~~~~~~~~~~~~

A cone is the next-state logic of a register traced back to register
outputs, ports and constants. The 1.0 counts are gates of the release 1.0
netlist, buffers included. The 1.1 estimates add what the RTL change needs
to the 1.0 cone, or scale a similar 1.0 register by its width.

======================= ======== ========== ================================
Cone                    1.0      1.1        Basis of the estimate
                        (count)  (estimate)
======================= ======== ========== ================================
``read_low[3:0]``       73       87         two more four-bit sources and
                                            two more address compares
``publish_pending``     19       23         one more address compare
``slot_step``           223      260        the carrier's bit picked by
                                            ``rx_carrier``, a zero force on
                                            32 bits and its fanout buffers
``freeze_reg``                   15         ``floor_reg``, 46 gates for 15
                                            bits
``publish_data[29:26]``          12         71 gates for 26 bits in 1.0
``status_copy[84:81]``           10         190 gates for 81 bits in 1.0
``cfg_freeze``                   8          ``cfg_floor``, 23 gates for 15
                                            bits
``status_data[84:81]``           10         194 gates for 81 bits in 1.0
all, shared gates once  305      about 380
======================= ======== ========== ================================

The changed cones overlap. ``read_low`` shares its address decode with the
bits that keep their cones, and ``slot_step`` shares the acceptance logic
with the other slot registers. Of the 305 gates of the 1.0 cones, 129 also
feed registers that do not change and stay in place, so 176 drive nothing
once the new cones take over. The import copies the shared gates into the
new cones too. Run 13's detailed-route database holds 348 cells in the
same cones, 43 more than the netlist, most of them buffers from the
placement and routing repairs, and 201 of them feed only the changed
registers.

One new net is long. ``cfg_freeze`` sits with the ring core in the
north-west corner, while the ``slot_step`` registers sit in the input
stage near the south edge, about 1.9 mm away, so the repair will buffer
it. In area the change is small. About 450 new cells (20 flops of
63.5 um2, a few clock leaf buffers and some 430 gates and buffers of about
9 um2) add some 5,200 um2, and the 201 removed cells free some 1,700 um2, a
net growth of under 0.2% of the 1,962,106 um2 core.

Procedure
~~~~~~~~~

Each stage starts from the database that the stage before it saved and
saves its own under ``build/freeze/``, so that a failed stage can be run
again from its input.

1. Synthesis. The patched copy of the sources is synthesized with the
   frozen synthesis script and the 1.0 settings, registers under their own
   names. This netlist is also the reference for the equivalence check of
   the final layout.

2. Import. For each register of the list, its cone in the new netlist is
   copied into the 1.0 routed database with new instance and net names.
   Each leaf is joined to the net of the same register in the database,
   found through the register's output pin because synthesis names the
   nets afresh. A port leaf joins the output of the port's input buffer,
   and a constant gets a tie cell of its own. A changed register keeps its
   1.0 instance, and only its D pin moves to the new cone.

   A new register is created as the scan twin of the flop that synthesis
   chose for it, under the name that synthesis gives it. Its clock, reset
   and scan-enable pins go on the nets of a register of the 1.0 layout that
   has the same clock net and the same reset net in the 1.1 netlist,
   preferably one of its own RTL module. So ``status_data[84:81]`` and
   ``publish_data[29:26]`` stay without reset like the other bits of their
   registers, because ``status_data`` must hold through core reset and
   ``publish_data`` through ring reset.

   The 1.0 gates that then drive nothing are removed, and so on until none
   is left, so that a buffer feeding only a removed gate goes too. The
   stage writes the names of the cells it added and removed.

3. Placement. Fill is removed first. Each new cell starts at the mean
   position of the placed cells and pins that share a net with it, leaving
   out nets of more than 16 pins, and the cones are placed from their
   placed ends inwards. The new cells are then legalized while every 1.0
   cell is locked. The 1.0 fill cells come back with their names and
   places wherever no new cell stands, and the gaps left over get fill of
   their own. The stage reports where each new cell was placed.

4. Scan. Each new flop goes into a chain of its own clock, just ahead of
   the nearest flop of the shortest such chain. It takes over that flop's
   scan input and drives it in turn, so full scan holds and chain 8 stays
   on ``ring_clk``. The last flop of every chain stays the same, so each
   ``scan_out`` buffer keeps its driver. Chain 8 grows from 187 to 199
   flops. The ring core's eight ``clk`` flops go one by one into the
   shortest ``clk`` chains, which keeps the eight ``clk`` chains within one
   flop of each other, as the floorplan check requires, at the cost of scan
   hops of up to about 1 mm from the ring core to the chain's flop. ECO
   run 1 put each flop ahead of the nearest ``clk`` flop instead, which
   lengthened one chain to 805 flops against 796 and 797 and failed the
   floorplan check (Layout runs, record 12). The chain report is written
   again in the same form, so that the scan shift check and the floorplan
   check trace the new chains.

5. Clock. The library's fanout limit of 8 holds on clock nets. Each new
   flop joins the nearest leaf net within 100 um that has fewer than 8
   sinks and the same clock and the same clock gates as the register that
   lent it its nets in stage 2, so that no flop can load on another
   register's enable. Flops that find no such leaf share new leaf buffers
   in groups of equal size (eleven flops make groups of six and five).
   Each new buffer is the same cell as the buffer of the nearest leaf of
   that clock and gating, and is placed on that leaf's parent net, which
   must have fewer than 8 sinks itself. The new buffers are legalized with
   every 1.0 cell locked. Insertion and skew are checked with the
   project's clock report, with the SRAM clock pins included, against
   2.7 ns and 0.6 ns.

6. Routing. The wires of every net whose pins changed are removed. Global
   routing runs incrementally with the 1.0 layer adjustments (Metal2 0.45,
   Metal3 0.4, Metal4 0.1, Metal5 0.15), which the session sets again.
   Detailed routing follows, then the antenna check, with diodes and a new
   route of the touched nets until the check is clean. Nothing is repaired
   before this route, so that no cell changes for the sake of a parasitic
   estimate. If the narrow routing headroom of 1.0 stops the route, the
   cause is found in the congestion map and fixed inside the ECO, for
   example by spreading or moving the new cells. The floorplan is not
   reopened.

7. Repair. Sign-off's timing checks run on the routed ECO layout, and the
   repair reads their parasitics (the slow corner extracted with the
   largest wire values, the fast one with the smallest). Slew,
   capacitance, fanout and setup are repaired by sizing and buffering
   only, with no buffer removal, gate cloning, restructuring, pin swapping
   or cell moves. Hold is repaired with a margin of 0.03 ns, as in the 1.0
   repair on sign-off's parasitics. Sizing can act on 1.0 cells as well as
   on the ECO's own. Changed cells are legalized with every unchanged cell
   locked, the 1.0 fill comes back as in stage 3, and the nets whose pins
   changed are routed again, with the same antenna loop. Fill and the GDS
   follow.

The final layout then goes through the project's own checks and sign-off
with the targets and the table below.

Clock tree room and fill
~~~~~~~~~~~~~~~~~~~~~~~~

Run 13's ``ring_clk`` tree has 24 leaf nets, of which 19 have 8 sinks and
5 have 7, so most of the 12 new ``ring_clk`` flops need a new leaf buffer
(stage 5). The ECO run of release 1.1 (Layout runs) added two ``ring_clk``
leaf buffers, for six and five flops, and one ``clk`` leaf buffer for the
eight flops of the ring core, which found no leaf within 100 um behind the
same clock gates as the registers that lent them their nets. One ring flop
(``publish_data[26]``) joined an existing leaf. The buffers count in the
added cells below and their nets in the rerouted nets.

The 1.0 fill cells keep their names and places wherever no new or resized
cell stands. The ones that give way are taken out of sign-off's
comparison by the frozen table, and the bound on removed cells below
leaves them out.

Verification of FREEZE
~~~~~~~~~~~~~~~~~~~~~~

The frozen 1.0 testbench never writes 0x0A, and its model has no
``FREEZE``. The test patch in ``eco/freeze/`` adds a four-bit ``FREEZE``
to the patched copy's model, has the case generator write the 1.1 cases
with ``--release 1.1`` (without it, the 1.0 cases come out byte for byte),
and lets the testbench write FREEZE and read FREEZE and ACTIVE_FREEZE.
Every run reads both as zero after bring-up, and every output is compared
bit-exactly with the model as in 1.0. These runs exercise the new function.

================ ==========================================================
Run              What it checks of FREEZE
================ ==========================================================
``config``       carrier 2 frozen and released in mid-traffic while the
                 others adapt, its held outputs bit-exact; the freeze
                 written three times back to back (the value, 0, the value),
                 the first on an idle ring and the others meeting a publish
                 in flight, and ACTIVE_FREEZE read back after each event
``ring_reset``   carriers 0 and 2 frozen at the start and released by the
                 defaults published after a ring reset in mid-frame; a
                 FREEZE write in a frame in the first ring cycle after a
                 ring reset dropped; two writes back to back, read back
                 through PUBLISH and then ACTIVE_FREEZE
``core_reset``   FREEZE written during core reset, once while the publish of
                 a STEP write waits for the core and once while the next
                 publish is pending; the core's FREEZE cleared by core reset,
                 read through ACTIVE_FREEZE first and second in a core reset
                 inside ring reset; the ring's FREEZE published again after
                 core reset alone; carriers 0 and 3 frozen with zero
                 coefficients after the SRAM clear
``bist``         carrier 3 frozen through a whole session and the SRAM clear
                 after it, so frozen with zero coefficients
``rules``,       the register map: FREEZE written on an idle ring and read
``counters``     back, data bits above bit 3 dropped, ACTIVE_FREEZE read
                 only, 0x0C reading zero, STEP and FLOOR unchanged by a
                 FREEZE publish (``counters`` at node address 0x12)
================ ==========================================================

The ECO layout is proved against the patched RTL by equivalence (section
Changed registers), and the scan shift check traces its chains. Mutants
and coverage of the patched copy are run by sign-off's 1.1 configuration,
in CI and in the whole run, and this page gives none of their results.

Sign-off targets
~~~~~~~~~~~~~~~~

The ECO's own targets are bounds on sign-off's comparison of the final
layout with the 1.0 layout (check frozen, figures of the same names). They
come from the counts of ECO run 1 (Layout runs, record 12), with about a
fifth of margin, and replace the plan's first bounds, which rested on
estimates and counted some nets twice. The bound on moved cells is the
exception, for the reason in its row. Run 2 is release 1.1.

================ ======= ======= ======= =====================================
Figure           Run 1   Run 2   Bound   What it counts
================ ======= ======= ======= =====================================
cells_added      434     447     520     369 cone cells, 20 flops, 3 clock
                                         leaf buffers and the repair's
                                         buffers (run 2: 37 for slew,
                                         capacitance and fanout, 18 for
                                         hold), fill left out
cells_removed    201     201     240     the 1.0 gates that the new cones
                                         leave driving nothing
cells_moved      3       5       8       1.0 cells that the repair made
                                         larger and the legalizer had to
                                         move, with no room at the old
                                         site. Every other 1.0 cell is
                                         locked. The count follows the
                                         repair's choices, not the change:
                                         run 2 moved five where run 1 moved
                                         three, so the first bound of 3,
                                         with no margin, became 8.
nets_rerouted    1,147   1,173   1,380   every net whose wires changed: the
                                         nets of new cells, the leaf nets,
                                         kept 1.0 gates that lost sinks,
                                         the clock, scan and repair nets,
                                         and neighbours that the router
                                         moved
================ ======= ======= ======= =====================================

The repair also resized 1.0 cells (13 in run 1), which needs no bound of
its own. The nets inside the removed cones disappear with them and are
left out of the count of rerouted nets.

Frozen table
~~~~~~~~~~~~

The 1.1 sign-off configuration compares the final layout with the 1.0
routed layout. It keeps the ports, pin shapes, pin order, outline and
placement. The netlist and the logic are not kept, because the function
changes, and equivalence with the patched RTL covers them instead. The
clock tree is not kept either, because it gains 20 sinks and three leaf
buffers (section Clock tree room and fill), so the project's clock report
stands in for it.

Sign-off counts a removed or moved cell as a change of placement, and fill
that gives way to new cells is not counted. The exceptions are therefore
the 201 gates that the import removes and the 5 resized cells that the
legalizer moved in run 2, each group under a comment that gives its
reason. The
names follow the layout, so the table is written from the import's and
the repair's reports by a script of the ECO, and the build fails while the
committed table differs from the one that it writes.

::

    [frozen]
    start = "build/flow/final.def"
    keep = ["ports", "pins", "pin_order", "outline", "placement"]
    reason = "release 1.1 adds FREEZE by a functional ECO on the signed-off 1.0 layout"
    except = [
        # 1.0 gates that drive nothing once the new cones are in, removed by the import
        "fanout75180",
        # ... 201 names in all
        # 1.0 cells that the repair resized and the legalizer moved, with no room left at
        # the old site for the larger cell
        "hold73326",
        # ... 5 names in all
    ]

Ports, pins, pin order and outline have no exception, since FREEZE adds no
port.

Three-lane derivative
---------------------

Release 2.0 is the block as the requirements plan it: three lanes of eight
taps, 24 taps in all, and five 64x64 SRAMs. It carries the function of
release 1.1, ``FREEZE`` included, and is laid out as a design of its own
with its own outline, floorplan and sign-off configuration
(``signoff/kirriemuir_ec_3lane.toml``). Releases 1.0 and 1.1 stay as they
are. The build applies release 1.1's patches to a copy of the 1.0 sources,
then the derivative's own in ``derivative/`` (the lane count in the RTL
top, the testbench and the model, and the cases that the model writes at
24 taps). The released flow scripts run in that copy, with the
derivative's settings appended to its ``flow/settings.tcl`` and its own
floorplan script in place of the released one.

This section is the plan. Its figures come from the derivative's first
synthesis and its first floorplan, placement and global route, and were
corrected after the design review (Design review, section Three-lane
derivative) with those of the routed layout, run 17 (Layout runs, record
14). The derivative's limits are the specification's, in
``signoff/kirriemuir_ec_3lane.limits.toml``: the clocks, modes, port
budgets, drop, routing layers and bench goals of release 1.0, a planned
size of 75,000 cells and a die of at most 2,870,000 um2.

What differs
~~~~~~~~~~~~

================================ =============================== ===============================
Item                             Release 1.1                     Derivative
================================ =============================== ===============================
``LANES``                        2                               3
filter taps ``T``                16                              24
SRAMs                            lattice A and B, lanes 0 and 1  lattice A and B, lanes 0 to 2
``bist_sel`` with an SRAM        0, 1, 4, 5                      0, 1, 2, 4, 5
``bist_sel`` that reads zero     2, 3, 6, 7                      3, 6, 7
lane partial sums at the combine 2                               3
``clk`` SRAM clock pins          8                               10
registers                        0x00 to 0x0B                    the same
================================ =============================== ===============================

Tap ``k`` belongs to lane ``k / 8``, so lane 2 holds taps 16 to 23 and
carrier ``c``'s words ``16c`` to ``16c+15`` of its own SRAM, laid out as in
the section Lanes. No register names a lane or a tap, and the coefficients
are not readable from the ring, so the register map does not change. The
only new encoding that software sees is BIST select 2, which reaches lane
2's SRAM instead of reading zero. The ports are the same, bit for bit.

Lane schedule and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three lanes run the slot of the section Lane schedule in lockstep. The
hand-off chain grows by one link: lane 1 passes its oldest word and the u
field of its word for local tap 7 to lane 2 exactly as lane 0 passes them
to lane 1, in cycles 2 and 17 of the slot. Lane 2's own oldest word is
overwritten and goes nowhere, because tap 23 is the last. Continuing the
example of the section Hand-off between lanes, for sample ``n = 100``
lane 1 holds words 91 to 84, hands word 84 to lane 2 for tap 16, and hands
the u field of word 85, ``u(84)``, for the whitened product of tap 16. Lane
2 holds words 83 to 76 and discards word 76.

Lane 2 lies below lane 1's SRAM (section Floorplan below), so the oldest
word runs from lane 1's read register at that SRAM's pins round its end to
lane 2's update multiplier, within cycle 2, the longest wire that the
derivative adds. On run 17 its worst bit ends at lane 2's ``m1_ii[27]``
with +0.55 ns at the slow corner (``make 3lane-paths``, with sign-off's
derate applied by the script). Sign-off's worst setup path over the block,
+0.604 ns, lies in the lattice, as in release 1.0. Should a later change cost this
path its margin, lane 2 would take the word into a hand-in register and
run its slot one cycle behind the other lanes, which the 28-cycle slot and
the lattice's hand-back bound both allow.

Combine stage
~~~~~~~~~~~~~

The combine stage adds the partial sums of three lanes where it used two,
in the same cycles: ``v`` from the three output sums and ``d << 15`` at
edge ``t+25``, and the hand-back ``hb_s`` from the three whitened sums at
edge ``t+23``. Both are single-cycle paths from the lanes' sum registers,
timed as such, with no exception. Each is one adder deeper than in the
two-lane block, and its inputs come from three bands of the core. The
floorplan therefore puts the combine stage in the middle lane's band
beside the ``out_*`` pins, so that lanes 0 and 2 reach it from either side.
On run 17 the worst path from the lanes into the combine stage ends at
``hb_s[5]`` with +1.04 ns at the slow corner, so no register is added.

Latency
~~~~~~~

The lanes work in parallel, so a third lane adds no cycle. A received beat
seen at port edge ``t`` leaves as before at edge ``t+26``, 27 cycles, within
the 36 that the requirements allow. The sustained workload run prints
``FIGURE latency_cycles`` and ``FIGURE sample_interval_cycles`` (one sample
every 28 cycles, as the lane slot requires).

Size
~~~~

The derivative's first synthesis (slow corner, before scan, buffers
included) gave 75,146 cells and 1,267,016 um2, five SRAMs included. The
specification's planned size is 75,000 cells.

================================== ============ ============
Unit                               Cells        Area (um2)
================================== ============ ============
Lane 0 (with its SRAM)             11,765       201,318
Lane 1 (with its SRAM)             11,976       203,953
Lane 2 (with its SRAM)             11,892       203,313
Lattice (two SRAMs, register file) 31,838       505,895
Input stage                        2,533        48,365
Combine stage                      2,406        29,697
Ring node and crossings            1,168        23,228
BIST pipeline                      1,268        48,060
Control, reset and top             300          3,186
Total                              75,146       1,267,016
================================== ============ ============

A lane costs about 11,900 cells, as in the two-lane design. The combine
stage grows by 700 cells for the third partial sum, and the BIST pipeline
by one SRAM's stage.

Outline
~~~~~~~

The floorplan derives the outline from the synthesized netlist after it
has removed synthesis's buffers, and the derivative's settings fix the
result.

=================================== ====================================
Quantity                            Value
=================================== ====================================
standard cells (synthesis)          983,586 um2
SRAMs (5 x 784.48 x 64.36 um)       252,446 um2
core at 52%                         2,376,984 um2
core height, sqrt(area / 1.5)       1,258.8 um
core on the site grid               1,888.32 x 1,262.52 um (51.8%)
core margins                        60.48 um west, 100.80 um east,
                                    52.92 um north and south
die                                 2,049.60 x 1,368.36 um (1.498:1),
                                    2,804,591 um2
=================================== ====================================

The die is within the specification's ceiling of 2,870,000 um2. The
margins are those of the two-lane block, for the same reason: the SRAMs
block Metal1 to Metal4 and sit flush with the core's edges, so the
margins are the routing channels round their outer ends.

Floorplan
~~~~~~~~~

The lattice SRAMs and the lattice region are placed as in the two-lane
block. The three lane SRAMs are flush with the east edge, one in each
lane's band of a third of the core's height, each with its pins facing its
lane: lane 0's in the north-east corner with its pins down, lanes 1 and 2
at the foot of their bands with their pins up.

::

                         north: ring_*, bist_* (between the SRAMs)
    +------------------------------------+-----------------------------------+
    | ring, BIST port, configuration     | [LANE 0 SRAM, pins down]          |
    | [LAT B SRAM, pins down] (0.86 H)   | lane 0 logic                      |
    |                                    +-----------------------------------+
    | lattice region: register file,     | lane 1 region, combine -> out_*   |
    | multipliers, scaler, reciprocal,   | [LANE 1 SRAM, pins up]            |
    | input stage                        +-----------------------------------+
    |                                    | lane 2 region                     |
    | [LAT A SRAM, pins up] (south edge) | [LANE 2 SRAM, pins up]            |
    +------------------------------------+-----------------------------------+
     west: rx_*, ref_* between the lattice SRAM rows
     south: clk, rst_n, scan_*, test_mode (between the SRAMs)

The combine stage takes the sums of all three lanes and drives
``out_*``, so it joins lane 1's region in the middle band, and the
``out_*`` pins sit on the east edge of that band above lane 1's SRAM. Lane
0's logic lies directly above it. Lane 2's logic lies below lane 1's SRAM,
so lane 2's traffic to the north passes that SRAM's ends: the hand-off
from lane 1 (88 wires), its partial sums (136), and its BIST data, mask,
address and read data (about 200), some 420 wires. Most take the channel
at the SRAM's west end, between the lattice region and the SRAM's halo,
and the rest the east margin. The soft blockage beside each SRAM's inner
end is therefore 120 um wide in the derivative, against 80 um in the
two-lane block, so that the placer leaves the channel to these wires.

The region boundary is set by area with every flop counted as its scan
twin, as in the two-lane block. The first floorplan of the derivative put
it at x = 951.12 um:

================== ============================ ============ ============
Region             Box (um)                     Synthesized  Scan flops
================== ============================ ============ ============
lattice            60 to 951 x 117 to 1108      55.1%        61.4%
lane 1, combine    951 to 1949 x 474 to 895     55.7%        61.6%
lane 2             951 to 1949 x 53 to 474      52.5%        58.2%
rest of the core                                44.5%        50.2%
================== ============================ ============ ============

On the final layout of run 17 the lattice region's cells fill 70.7% of its
813,471 um2 of rows (65.2% in release 1.0), with a peak of 100% in a 20 um
bin, and the worst slack on paths into the register file is +1.372 ns at
the slow corner (``make 3lane-region``). The global route of run 17 had no
overflow.

The ring and BIST pins (231) use the north edge between lattice B and
lane 0's SRAM, now 319 um wide. The clock, reset and test pins use the
south edge between lattice A and lane 2's SRAM.

Clock tree
~~~~~~~~~~

The ``clk`` tree reaches every flop and ten SRAM clock pins (``A_CLK`` and
``A_BIST_CLK`` of each SRAM) within 2.7 ns at every corner, with at most
0.6 ns of skew, by the same settings as the two-lane block. The SRAM pins
sit on the flops' level with no planned offset. The tree of the first
placement reached 7,546 sinks with 1.540 ns of insertion and 0.284 ns of
skew at the slow corner (0.784 and 0.171 ns at the fast one), so the
larger die costs about 0.15 ns of insertion and leaves half the skew
limit free. On the final layout of run 17, with extracted wires, the
project's clock report read 1.444 ns of insertion and 0.347 ns of skew at
the slow corner and 0.633 and 0.137 ns at the fast one.

Supply grid
~~~~~~~~~~~

The grid is the two-lane block's: Metal1 rails, Metal5 and TopMetal1
straps every 75.6 um, and a Metal5 macro grid over each SRAM's supply
pins. The core is 22% larger and the power grows with the lanes. We first
expected about 100 mW at the sustained workload against 88 mW for release
1.1, and sign-off measured 108.9 mW on run 17, with 4,096 more SRAM bits
and a third more lane logic. The static drop must stay within 3% on each
rail. The project's drop report on the first global route read 0.31% on
VDD and 0.34% on VSS, and sign-off's drop check passed on run 17.

Scan
~~~~

Nine chains as in the two-lane block: eight on ``clk``, balanced by
location, and chain 8 on ``ring_clk``. The first placement stitched
7,735 flops, 942 on each ``clk`` chain and 199 on ``ring_clk``. Scan
flops and the stitch are added after the floorplan, so the chain lengths
follow the flop count and need no setting of their own.

Release 2.1 spare cells
-----------------------

Release 2.1 is release 2.0 laid out again with spare cells spread through
the core, so that a fix after tape-out can be made in the metal and via
layers alone. The RTL, the function, the testbench, the outline, the pins
and their order, the clocks and the budgets are those of release 2.0, and
only the layout differs. The build copies the derivative's sources, adds
the files of ``spares/`` and runs the same flow from the derivative's
synthesized netlist, with one more stage, the spares, between global
placement and the scan stitch. The configuration is
``signoff/kirriemuir_ec_3lane_spares.toml``, which includes the three-lane
limits.

The requirements ask that every cell serve the function. Spare cells are
the one exception that a block owner expects: they serve no function of
this release and are there only for a later change in metal. They take
about 2.7% of the standard-cell area (Count and places below).

This plan was reviewed before the first placement with spares (Design
review, section Release 2.1 spare cells). The review found five faults,
and the plan below is the fixed one.

Changes the spares serve
~~~~~~~~~~~~~~~~~~~~~~~~

A change in metal can only rewire cells that are already there. We size
the spares for changes of a few bits:

* a ring register field of up to eight bits, with its address decode, its
  write enable, its read-back and its copy on ``clk``;
* an enable or a polarity on a control signal (a gate, a multiplexer or
  an inverter on one net);
* a gate or a multiplexer on a few datapath bits, such as a saturation or
  a bypass;
* a counter bit (a flop, an exclusive OR and an AND for the carry).

Every new enable is a hold multiplexer in front of a flop's D, so that no
change touches the clock tree. A datapath or control change takes the
cells of one to three clusters near its logic. A ring field takes the
register group beside the ring node. Buffers for a long new wire may come
from any cluster along its path, and are counted apart from that rule.
A change beyond this needs new base layers.

Cluster contents
~~~~~~~~~~~~~~~~

Every cluster holds the same mix. The seven clusters that are the nearest
cluster of some ``ring_clk`` flop add two flops on ``ring_clk``.

==================== ===================== ===== ==========================
Kind                 Cell                  Count Inputs
==================== ===================== ===== ==========================
flop on ``clk``      ``sg13g2_sdfrbpq_1``  2     D low, RESET_B high
NAND                 ``sg13g2_nand2_1``    2     tied low
NOR                  ``sg13g2_nor2_1``     2     tied low
AND                  ``sg13g2_and2_1``     1     tied low
OR                   ``sg13g2_or2_1``      1     tied low
XOR                  ``sg13g2_xor2_1``     1     tied low
multiplexer          ``sg13g2_mux2_1``     2     tied low
inverter             ``sg13g2_inv_1``      2     tied low
buffer               ``sg13g2_buf_2``      2     tied low
tie low              ``sg13g2_tielo``      4     (up to 8 inputs each)
tie high             ``sg13g2_tiehi``      1     (RESET_B)
flop on ``ring_clk`` ``sg13g2_sdfrbpq_1``  2     ring clusters only
==================== ===================== ===== ==========================

A cluster takes 290.3 um2 (76.8 um of row), and a ring cluster 417.3 um2.
The flop is the scan flop that the design's own registers use, with an
asynchronous reset, so a new register is made exactly like an old one:
its RESET_B moves from the tie to the unit's reset net. The buffers are a
size 2 so that each can drive a new wire of a few hundred microns. There
is no spare clock gate. A gate off the tree would need its scan enable,
its delay and the skew of its flops settled by the change itself, and a
hold multiplexer does the same job on the data side.

The register group sits at the centre of the ``ring_clk`` flops after
global placement, in the strip north of lattice B. It holds one 8-bit
field: eight flops on ``ring_clk`` for the register, eight flops on
``clk`` for its copy in the core, 24 multiplexers (write enable, load
enable of the copy and read-back for each bit), four NANDs, four NORs, two
ANDs and two inverters for the decode, 14 tie-low and two tie-high cells,
1,655 um2 in all.

Every input of a gate is tied through its own cluster's tie cells, and no
tie cell drives more than eight inputs (the library's fanout limit). No
gate output has a load. Gates and tie cells, and the tie nets, are marked
dont_touch, so that no repair resizes, buffers or removes them. The spare
flops are left free: the clock tree builder stops on a dont_touch flop, and
the flops must be on the tree and in the scan chains so that a flop taken
later already has its clock and its test access. Their scan input and
output are therefore the only wires that a spare has besides its ties, and
repairs may buffer or resize them like any other flop's.

Count and places
~~~~~~~~~~~~~~~~

The places come from release 2.0's floorplan by ``spares/plan.py``, which
reads the floorplan's rows, soft blockages and SRAMs. Distances are
measured on a 5 um grid that goes round the SRAMs, because no wire below
Metal5 crosses one, and each end may be off by one square, so 10 um is
added to every grid distance. Clusters sit on a lattice of rows 120 um
apart, with 240 um between clusters in a row and every other row shifted
by 120 um, so a point of the core lies within 120 um (Manhattan) of a
lattice point. A lattice point inside an SRAM, its halo or a channel
blockage moves to the nearest free row point. Then every row point, in
the blockages too because repairs may put cells there, must lie within
130 um of a cluster by the grid, and the farthest point that does not gets
a cluster at the nearest free point, until none is left. The lattice is
shifted by 40 um along the rows, which of the offsets tried in 40 um steps
needed the fewest added clusters.

The spares are fixed where they are packed, three rows of about 26 um
around the place, so no spare moves in legalization. A cell of a cluster
then lies at most about 19 um from its place, and the farthest standard
cell is at most 130 + 19 um from each kind, within the 150 um that a
change may take. The spare check measures it again on the final layout,
the same way.

On the 2.0 floorplan the plan gives 110 clusters, 88 from the lattice and
22 added at the SRAMs' ends and beside the channel blockages.

============== ======== =============================================
Region         Clusters Spare area (um2), at placement
============== ======== =============================================
lattice        38       11,229, with 770 cells
lane 1         17
lane 2         26
rest of core   29       the register group and the ring clusters too
total          110      34,477, 2.77% of the standard-cell area
============== ======== =============================================

The share falls as the clock tree and the repairs add cells, so the final
layout's figure is a little lower.

Insertion
~~~~~~~~~

The spares are created after global placement, packed at their places
and fixed, and each joins the region whose box holds its place (lattice,
lane 1 or lane 2), as the repairs join any new cell. The regions keep
their single box and no blockage is added inside them, so each region
stays one rectangle. The released scan stitch then takes the spare flops
in location order with the others, and detailed placement legalizes the
design's cells around the fixed spares. Nothing else in the flow changes.

Lattice region
~~~~~~~~~~~~~~

The lattice region is the densest part of the core: 70.7% of its rows on
release 2.0's final layout and 100% in the fullest 20 um bin. Its 38
clusters add 11,229 um2, 1.4% of its rows, so it ends near 72%. A cluster
lands where the lattice puts it, inside the register file too, because
the file is about 350 x 375 um and its middle is more than 150 um from any
point outside it. The legalizer moves the design's cells around each fixed
cluster. Against release 2.0, whose global placement is the same, the
design's cells moved 2.4 um on average in detailed placement, against
2.3 um, and 209,222 um in all, against 192,578 um (8.6% more). On the
final layout of run 19 the region is 72.5% full with its peak bin at 100%,
and the region report gives +1.582 ns on the register file's worst path,
against +1.372 ns in release 2.0.

Clock tree
~~~~~~~~~~

The ``clk`` tree gains 228 sinks, from 7,546 to 7,774, and ``ring_clk``
22, from 199 to 221. They are spread over the core, so the insertion delay
changes little. The tree builder read 1.251 to 1.445 ns over the ``clk``
sinks with spares, against 1.197 to 1.466 ns in release 2.0. The targets
are those of release 2.0 over every sink, spare flops and the ten SRAM
clock pins included: at most 2.7 ns of insertion and 0.6 ns of skew. The
project's clock report on run 19 read 1.452 ns of insertion and 0.255 ns
of skew at the slow corner.

Scan
~~~~

The spare flops join the chains by location, like any flop. The eight
``clk`` chains grow from 942 to 970 or 971 flops and chain 8 on
``ring_clk`` from 199 to 221. The shift run of the project's scan check
covers the spare flops too.

Power
~~~~~

Spare gates have constant inputs and draw only leakage. The spare flops
draw clock power: 250 more clock pins, about 3% more sinks, so we expect
about 1 mW more than release 2.0's 108.9 mW at the workload, mostly in
the tree. The static drop stays far within the 3% limit. Sign-off measured
111.0 mW on run 19, 2.1 mW more than release 2.0, and 0.12% of drop.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops' D is tied low and their output reaches only the next
flop's scan input, which is not selected while ``scan_en`` is low. In the
functional mode, where equivalence and sign-off's logic checks compare the
layout with the RTL, no output depends on a spare, so the layout's netlist
stays equal to release 2.0's RTL. Sign-off's frozen check holds the ports,
the pin shapes, the pin order and the outline against release 2.0's final
layout.

A change on paper
~~~~~~~~~~~~~~~~~

As an example, take a new one-bit ring register at address 0x0C, bit 0,
written and read like STEP, whose value must reach an enable in lane 2.
The ring node writes STEP and FLOOR in ``ring_clk`` and the core takes
their values in ``clk`` through the publish handshake, whose request and
acknowledge are synchronized while the data stand still. The new bit
crosses the same way:

* the register: a ``ring_clk`` flop of the register group, its RESET_B
  moved from the tie to the ring node's reset net, with a multiplexer as
  its write enable (S from the decode, A0 from its own Q, A1 from
  ``ring_in_data[0]``);
* the decode of ``write_last`` and ``reg_addr == 0x0C``: three NORs for
  the zero bits in pairs (7 and 6, 5 and 4, 1 and 0), an AND for bits 3
  and 2, then two NANDs, a NOR, a NAND and an inverter to combine the five
  terms, nine gates of the group's twelve;
* the copy in the core: a ``clk`` flop of the group, with a multiplexer
  whose select is the existing load enable of the published configuration
  registers, so that the copy changes exactly when ``cfg_valid`` does;
* the read-back: a multiplexer that puts the register's Q on bit 0 of the
  read value when the address is 0x0C, ahead of the read register.

The group holds eight such bits and one decode, and bits beyond the first
need no gates of their own besides their three multiplexers. The new
wires inside the ring strip stay within about 150 um. The copy's output
then runs on ``clk`` from the strip to lane 2, about 830 um at the least,
south past lattice B's east end and west of lane 1's SRAM, through the
channel that lane 2's hand-in already uses. It takes three or four
buffers from the clusters along the way and is timed as any ``clk`` path.
The new data crossing must be listed in the next release's crossing table
beside the publish's. The old connections of the moved pins are cut on
their lowest layers, and the tie cells of the taken inputs keep driving
the inputs left behind.

The general clusters serve a field of one bit in each cluster (two flops
and two multiplexers hold one register bit and its copy, with the decode
from a second cluster), so a field of more than two or three bits away
from the ring node needs the register group's cells carried over.

Release 2.2 LANE_HOLD
---------------------

Release 2.2 adds ``LANE_HOLD``, a ring register with one bit for each lane,
to release 2.1 by a change in metal and vias alone. The RTL is release
2.0's with ``hold/rtl.patch``, and the layout is release 2.1's routed
database with the spare cells that the change takes wired in.

The register answers a weakness of the 24-tap filter. The depth study of
release 2.0 (Verification, section Results of the derivative)
found that the longer filter loses 1.2 to 1.5 dB of depth to misadjustment
and that 10 of 40 seeds fall below 30 dB. At a site whose echo path fits
the first 16 taps, lane 2 held at zero from reset leaves lanes 0 and 1 to
cancel the echo. Lane 2 then writes nothing back, but it still forms each
sample's products with the coefficients updated in that sample's slot (see
below), so it is not a 16-tap filter exactly. The gain is measured in
Verification, section Depth with lane 2 held.

Function
~~~~~~~~

``LANE_HOLD`` sits at ring address 0x0C, bits 2 to 0, bit ``l`` for lane
``l`` (lane 0 holds taps 0 to 7, lane 1 taps 8 to 15 and lane 2 taps 16 to
23). It is written and read like ``FREEZE``: a write takes bits 2 to 0 of
the frame's last data byte, bits 15 to 3 read zero, and the write starts a
publish. Every publish carries ``STEP``, ``FLOOR``, ``FREEZE`` and
``LANE_HOLD`` together, and the core takes its copy of ``LANE_HOLD`` at the
same ``clk`` edge as the others.

Each lane takes the core's copy once a slot, at the edge that ends the
slot's first cycle, and keeps it for the whole slot. For a received beat
seen at edge ``t``, the slot starts at edge ``t+1`` and the lanes take the
copy at edge ``t+2``, one edge after the input stage takes ``FREEZE``. A
slot is therefore held when the core took the publish at edge ``t+1`` or
earlier. A publish that lands while a lane is in its slot, its write-back
included, does not change that slot. The slot's eight coefficient writes
are all made or all left out, and the new value applies from the next slot.

In a held slot the lane leaves out its coefficient writes (slot cycles 17
to 24). The SRAM is idle in those cycles, with its enable and write enable
low. Everything else runs as in an unheld slot. The lane reads its
coefficient and history words, writes its new history word in cycle 16,
hands the oldest word and ``u`` on to the next lane, and forms the update,
the output product and the whitened product. The products use the
coefficients updated in the slot, the held value plus this sample's step,
as every lane does (section Lanes), and in lane 0 the first tap's updated
coefficient goes on to the lattice. Only the write-back is missing, so the
SRAM keeps the held coefficients of every carrier and the update of one
sample never adds to the next. The other lanes adapt as before. In the
model a held lane's ``w_k`` are put back after the sample, once the
lattice has taken ``w_0``.

``LANE_HOLD`` and ``FREEZE`` act independently. A frozen carrier updates
with a zero step, so its coefficients do not change in any lane. In a held
lane no carrier's coefficients are written. With both, the frozen carrier's
held lane neither updates nor writes.

The ring reset clears ``LANE_HOLD``. The core reset leaves it and clears
the core's copy and every lane's slot value. After a core reset the core is
not ready until it has taken a publish, and as for ``FREEZE`` the first one
can be an older publish still in flight, so a few samples can run with the
older hold before the current value follows. After a ring reset the boot
publish carries ``LANE_HOLD`` as zero, and the core keeps its copy until it
takes that publish. The SRAM clear that follows the core reset and every
BIST session writes zeros into every SRAM, held lanes included, and leaves
``LANE_HOLD``, the core's copy and the slot values as they were. A lane
held across a clear stays held with zero coefficients.

A frame that starts in the first ring cycle after the ring reset is
dropped, as every frame then (interface description, section Collisions on
the ring), and the next read of 0x0C returns zero. A read in the first
ring cycle after a core reset alone returns the value last written. There is
no read-back of the core's copy. Software knows that a new value is in
force in the core once ``PUBLISH`` (0x09) reads zero after its write, and
the lanes use it from the next slot.

The change in metal
~~~~~~~~~~~~~~~~~~~

This is the plan of the change, written from release 2.1's final layout
and reviewed before the change was routed for release (Design review,
section Release 2.2 LANE_HOLD). ``hold/map.py`` reads release 2.1's final
netlist and DEF and writes the connection map ``hold/eco_map.txt``: every
spare taken with its new function, every new net and every pin that moves.
The ECO stages read the map, so the figures below are the map's and the
spare-use report's.

The logic is that of the 2.2 RTL, put together from two-input gates. The
ring side uses the register group beside the ring node:

* the decode of address 0x0C from the node's address register and two of
  its existing terms (``reg_addr[7:4]`` ORed, ``reg_addr[3]`` inverted),
  with three NORs, a NAND and an inverter, and the write from the node's
  existing ``write_last`` term with an AND;
* three ``ring_clk`` flops for ``LANE_HOLD``, each with a write multiplexer,
  their RESET_B moved from the tie to the ring reset;
* a multiplexer that sets ``publish_pending`` on a ``LANE_HOLD`` write,
  placed in front of the pending flop's D, with its A1 on the group's
  tie-high;
* three ``ring_clk`` flops for bits 32 to 30 of the publish register, each
  with a load multiplexer on the node's existing ``publish_start``, left
  without reset like the other publish bits;
* three read multiplexers that put ``LANE_HOLD`` on bits 2 to 0 of the read
  value at address 0x0C, between the node's read-value terms and the low
  read register, where the old value is zero;
* three ``clk`` flops for the core's copy, each with a load multiplexer on
  the core's existing load enable of ``cfg_freeze``, their RESET_B moved to
  the core reset.

Each lane takes three clusters: the one nearest to its cycle counter
(decode), the next nearest (hold) and the one nearest to its SRAM's
control pins (gate). The hold cluster keeps the slot value: a flop with a
load multiplexer on ``slot_start`` and RESET_B on the lane's reset. The
decode cluster forms ``keep_write``, low exactly when the lane is held,
``cycle_count[3:0]`` is not zero and no clear is under way, and
``keep_enable``, which is ``keep_write`` or ``slot_start``. The counter, the
clear and the slot start all have copies within 60 um of it. The gate
cluster passes ``A_WEN`` while ``keep_write`` is high and gives zero
otherwise, and passes ``A_MEN`` while ``keep_enable`` is high or the old
write enable is low. The old write enable is high for the clear and for
cycles 16 to 24, so together with ``cycle_count[3:0] != 0`` it marks the
coefficient writes. The memory enable also covers the reads of cycles 0 to
15, so its term needs the old write enable and no slot start. Both
expressions equal the RTL's for every value of the counter, the
unreachable 25 to 31 included, which is what lets equivalence prove them.

Three rules shape the map:

* Antennas. No diode may be added, so every wire that the map makes or
  joins must stay within the antenna budget of the input it ends on, as if
  all of its length sat on that input's side: 90% of the kit's ratio of
  200 times the input's gate area over a 0.2 um wire. That allows 192 um
  into a buffer, 203 um into a multiplexer's data input, 218 um into a NAND,
  NOR or inverter input, 163 um into an OR, and 366 um into a multiplexer's
  select input. Lattice clusters are 240 um apart, so every wire between
  clusters ends on a select input: a repeater is a buffer within 192 um or
  a multiplexer whose A0 stays tied low and A1 goes to its cluster's
  tie-high. The map's worst wire comes to a ratio of 180.
* Loads. Every net that gains a load keeps within the library's fanout of
  eight. A counter bit without room is taken from an inverted copy and a
  cluster inverter. The clear and the slot start are taken from copies near
  the decode cluster, never from the weak flops that drive their trees.
* Spares. Every spare that the map takes must be idle in release 2.1, with
  its inputs on ties and no load on its output but a scan input, through
  scan hold buffers. Every taken flop must be on an ungated clock tree.
  The map stops on either, and on a spare taken twice.

Spares taken, as the spare-use report gives them:

=================================== ======
Use                                 Spares
=================================== ======
register group (ring strip)         28
lane 0 logic                        14
lane 1 logic                        14
lane 2 logic                        13
repeaters of the core's copy        14
repeaters of the lanes' two terms   14
total                               97
=================================== ======

Spares left, by region, as the same report gives them (lane 0 and the ring
strip have no region box and count in the rest of the core):

============== ==== ===== ===== ===== ==== ==== ===== ===== ==== ======= ======
Region         flop NAND  NOR   AND   OR   XOR  mux   inv   buf  tie     total
============== ==== ===== ===== ===== ==== ==== ===== ===== ==== ======= ======
lattice        78   76    76    39    39   39   73    76    77   195     768
lane 1         32   32    32    15    15   16   23    30    31   85      311
lane 2         50   50    50    25    25   26   44    53    50   125     498
rest of core   78   59    57    29    28   29   56    57    54   161     608
total          238  217   215   108   107  110  196   216   212  566     2,185
============== ==== ===== ===== ===== ==== ==== ===== ===== ==== ======= ======

The rest of the core's flops include its 16 ``ring_clk`` flops.

Nets cut and made
~~~~~~~~~~~~~~~~~

The change makes 85 new nets and 291 connections, and 251 nets change
their pins. Ten pins of release 2.1's own cells move to new nets:
``publish_pending``'s D, the A2 inputs of the three read multiplexers
that feed ``read_low[2:0]``, and ``A_WEN`` and ``A_MEN`` of each lane's
SRAM. The other changed nets are existing nets that gain a load (address
bits, counter bits, resets, clear, slot start, load enables, ring data,
the old enables, tie-high nets) and the tie nets that lose the inputs of
taken spares. A taken spare keeps on its tie only the inputs whose
constant the new function uses, the zero on a multiplexer's A0. No cell is
added, removed, moved or resized.

Channels and free tracks
~~~~~~~~~~~~~~~~~~~~~~~~

``hold/tracks.py`` measured the tracks on release 2.1's final layout on the
7.2 um global-route grid before anything was routed, and wrote
``hold/tracks.txt``. For each new wire of 40 um or more it takes the
better of the two L-shaped ways from the driver, or from the nearest pin of
the existing net that it joins, and gives each layer's fewest free tracks
over the way, against the real capacity and against the capacity that the
flow's adjustments leave (0.45, 0.4, 0.1 and 0.15 of Metal2 to Metal5
kept in reserve). A way's score is the fewest adjusted free tracks of its
best layer in each direction, and the map prefers hops with a score of at
least one.

The copies leave the ring strip eastwards on the strip's clusters, where
Metal5 has 6 to 10 free tracks within the adjusted capacity, and turn south
near x = 1,000 um, between lattice B's east end and lane 0's counter. Of
the 91 wires measured, 88 have a way with a free adjusted track in each
direction. Three do not: two hops along the south edge of lane 0's SRAM
into its gate cluster (scores 0 and -2, with 4 to 7 free Metal3 tracks
but none in the adjusted capacity) and one hop of lane 0's copy through the
lattice row at y = 1,055 um (score -1, 4 free Metal3 tracks). These
figures count the detailed wires of release 2.1 on the grid, which is not
what the global router sees, so the decision is taken from the incremental
global route of the change itself. Before any detailed routing, that route
of the 251 changed nets reported no overflow and stored no congestion
marker of its own. Its tightest area, in the ring strip, was at 60% of
what detailed routing can fill. Release 2.1's two reserved tracks above
cluster 67 stay as they were.

Crossings
~~~~~~~~~

================================== ================================== ============ ==========================
From (``ring_clk``)                To (``clk``)                       Scheme       Held by
================================== ================================== ============ ==========================
``publish_req``                    ``u_publish_req_sync``             synchronizer two flops
``publish_data[29:0]``             ``cfg_*``                          qualified    request and acknowledge
``spare_g0_ring_flop3`` to ``5``   ``spare_g0_flop0`` to ``2``        qualified    request and acknowledge
(publish bits 32 to 30)            (the core's ``LANE_HOLD``)
================================== ================================== ============ ==========================

The new bits are loaded with the rest of the publish register at
``publish_start``, before the request rises, and held until the
acknowledge returns, and the core's copy loads on the same enable as
``cfg_freeze``. The sign-off configuration lists them beside the publish's
entry by the spare flops' names.

Scan and clocks
~~~~~~~~~~~~~~~

A taken flop keeps its clock, its scan input, its scan enable and its
output net, so it keeps its place in its chain. Only D and, for the
registers with a reset, RESET_B move. The chains stay 8 x 970 or 971 flops
on ``clk`` and 221 on ``ring_clk``. In test mode the reset pins drive every
reset directly, so the moved RESET_B pins stay controllable. Every taken
flop hangs on its clock's tree through buffers alone, with no clock gate,
so the lanes' slot values load at every slot start and the core's copy at
every publish. The map lists each taken flop's clock.

Timing
~~~~~~

Estimated on the placed cells before routing, the core's copy reaches
lane 2's hold cluster through six repeaters with more than 3 ns of setup
slack at the slow corner, and lanes 0 and 1 with more. The SRAM enable
paths, old and new alike, keep 2.5 to 3.6 ns of setup at the slow corner,
against 3.3 to 4.1 ns in release 2.1, because the gate multiplexer and the
new terms add 0.4 to 0.8 ns. Their hold at the fast corner rises from 0.22
to 0.30 ns to 0.33 to 0.46 ns. The tightest new hold is the ring flops'
own load multiplexers, +0.27 ns at the fast corner. The worst slew on any
tapped net is 0.67 ns, on ``publish_start`` in the ring strip, within the
flow's 0.75 ns. ``hold/paths.tcl`` gives these figures on any stage.

No repair may add a cell, so a path that misses is mended by the map
alone: a different cluster, a copy of a tapped net nearer to the load, or
another repeater, and the map is written again.

Proof before routing
~~~~~~~~~~~~~~~~~~~~

The hand-built logic is proven before it is routed. The connection stage's
database goes out as a netlist, and sign-off's equivalence check compares
it with the resynthesized 2.2 RTL register by register, the twelve taken
flops matched to the RTL's ``hold_reg``, ``publish_data[32:30]``,
``cfg_hold`` and the three ``hold_slot`` registers by their logic. The
bench's gate-level run of sign-off then runs the LANE_HOLD tests on the
final netlist.

Expected figures
~~~~~~~~~~~~~~~~

* 97 spares taken, 2,185 left, by region as above;
* 251 nets with changed pins, all routed again, and up to 400 nets
  rerouted in all, since the detailed router also moves neighbours to
  clear its violations (sign-off's ``nets_rerouted`` goal);
* no cell added, removed, moved or resized;
* setup and hold met at every corner in both modes, with the SRAM enable
  paths at 2.5 ns or more of setup, and the clock tree unchanged apart
  from its wiring;
* no antenna violation, by the router's check, sign-off's and the strict
  reading of the GDS;
* no global-route overflow in the change's own route, and release 2.1's
  two reserved tracks, no more.

If a spare that the plan needs is not where the map says, is not idle or is
taken twice, or a net is not as the map expects, ``hold/map.py`` stops
with the name of what it did not find, and the connection stage stops on
the first map line that the database does not hold. The map is then
written again from what is there, and the spare-use report fails on a
taken spare whose input floats or a spare that two functions take.

Release 2.3 power
-----------------

Release 2.3 is release 2.2's function from a new synthesis and a new
layout, with the power on the sustained workload cut by at least 15%, from
111.1 mW to 94.4 mW or less, on the workload, corner (typical, 1.2 V,
25 C) and settings of sign-off's power check. Ports, pins, the register
map and every output stay as in 2.2, so 2.3 is a drop-in for it. The RTL
is 2.2's with ``power/rtl.patch``, and the model does not change.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown of 2.2 (``power/breakdown.py``, runs, record 20) gives the
power by group and by unit from a gate-level run of the workload on the
final netlist. Every figure in this section is on that basis. Flops take
41% of the 111.1 mW and the clock tree 16%. The clocks of about 7,200
``clk`` flops toggle in every cycle, but the workload changes the content
of most of them once in a sample period (28 cycles) or never. A flop that
is clocked and never changes, such as a BIST data register, takes 6.0 uW,
nearly all of it at its clock pin, and a flop of the lanes' write-back
buffer, which changes once a period, 4.7 uW.

The SRAM macros take 15%. Each lane's SRAM is enabled in 25 of the 28
cycles of a sample period (16 reads, the history write and eight
coefficient writes), and each read feeds a product or the hand-off. The
lattice SRAMs are enabled in 17 of 28 cycles. Every access carries data
that the schedule uses, so the SRAMs are left as they are. Skipping the
rewrite of an unchanged coefficient would help only a frozen or held
carrier, which the workload does not have.

The changes
~~~~~~~~~~~

Every change is a clock gate, ``kirriemuir_ec_clock_gate`` (the
latch-based ``sg13g2_slgcp_1``, with ``scan_en`` as its test enable), on a
group of registers. A gate's enable is high in the cycles in which its
registers load, and the registers keep the rest of their 2.2 code. Two
kinds are used:

* Exact. The enable is the registers' own load condition in 2.2,
  synchronous clears included, and every register behind the gate loads
  the same value at the same edge as in 2.2. A register with two load
  conditions keeps its 2.2 multiplexer for the choice between them, and
  registers that load on different conditions get different gates.
* Taken. The registers loaded in every cycle in 2.2. They now load only in
  the cycles whose result some register takes at the next edge, and hold
  a stale value otherwise.

The table gives each gate's enable and the saving, which is the group's
flop power in the 2.2 breakdown times the share of cycles in which its
gate is closed on the workload.

===== ============================================= ===== ===== ==================================================== =======
Group Registers, and gates                          Flops Kind  Enable                                               Saving
===== ============================================= ===== ===== ==================================================== =======
G1    lane write-back buffer, a gate per entry (24) 1,152 exact ``m1_update & (w_new_index == entry)``               5.3 mW
G2    BIST port registers ``addr_q``, ``din_q``,    134   taken ``bist_en`` (port)                                   4.9 mW
      ``bm_q`` (1)
G2    BIST per-SRAM registers ``addr_p``,           670   taken ``hit``, the D input of ``men_p``
      ``din_p``, ``bm_p`` (5)
G3    lane ``dout_q``                               192   exact ``read_issued | bist_mode``                          5.0 mW
G3    lane ``new_word``                             168   exact ``at_cycle2``
G3    lane ``x_early``                              72    exact ``update_issue``
G3    lane ``u_newest``; ``u_middle`` and           288   exact ``u_load``; ``u_shift``
      ``u_oldest``
G3    lane ``w_last_hi``                            96    exact ``m1_update``
G3    lane ``s_acc_i``, ``s_acc_q``                 216   exact ``slot_start | datapath_clear | m1_whitened``
G3    lane ``y_acc_i``; ``y_acc_q``                 192   exact ``slot_start | datapath_clear | m2_real``;
                                                                the same with ``m2_imag``
G4    lane ``m1_ii``, ``m1_qq``, ``m1_iq``,         384   taken ``update_issue | whitened_issue``                    2.0 mW
      ``m1_qi``
G4    lane ``m2_first``, ``m2_second``              168   taken ``output_issue``
G5    input, each carrier's reference word          96    exact ``datapath_clear | ref_accept & (ref_carrier == c)`` 2.2 mW
G5    input, each carrier's ``u`` and step          256   exact ``datapath_clear | ub_valid & (ub_carrier == c)``
G5    input slot registers (all but                 117   exact ``datapath_clear | rx_accept``
      ``slot_start``)
G6    lattice ``s_value`` and ``w0_value``,         256   exact ``datapath_clear | hb_valid & (hb_carrier == c)``    1.2 mW
      each carrier
G7    lattice ``sram_a_q``; ``sram_b_q``            128   exact ``a_read_done | bist_mode``; the same                0.3 mW
                                                                with ``b_read_done``
total 78 gates                                      4,541                                                            20.9 mW
===== ============================================= ===== ===== ==================================================== =======

The 78 gates cost 0.35 mW (4.5 uW each, as the register file's gates in
the breakdown), which leaves 20.6 mW, or 90.5 mW in all (-18.5%). The
leaf buffers behind a closed gate stop as well, which the table leaves
out. Against that, the tree builder may add buffers to balance gated
branches with free ones, and hold repair may add more. Neither is
estimated here, and the 4.1 mW of margin must cover them. The breakdown
of 2.3 at global route, then on the final layout, checks the sum and each
row.

The readers of the taken groups are:

* ``m1_*``: the update sum, read by the write-back buffer and ``w_last_hi``
  when ``m1_update`` is set, and ``s_acc`` when ``m1_whitened`` is set.
  Both flags load ``update_issue & ~datapath_clear`` and
  ``whitened_issue & ~datapath_clear`` at the same edge as the products,
  so a flag is never set without the products having loaded with it.
* ``m2_*``: ``y_acc_i`` and ``y_acc_q``, when ``m2_real`` or ``m2_imag``
  is set, which load ``output_issue & (even or odd) & ~datapath_clear`` at
  the same edge as the products.
* ``addr_q``, ``din_q``, ``bm_q``: the per-SRAM registers, at an edge at
  which ``hit`` is high, which needs ``bist_en_q`` high, loaded from
  ``bist_en`` at the edge at which the port registers loaded.
* ``addr_p``, ``din_p``, ``bm_p``: their SRAM's BIST port, which samples
  them at the edge after ``men_p`` rose. They load at the same edge as
  ``men_p`` from the same ``hit``, so the SRAM sees the access's address
  and data, as in 2.2. The SRAM clear after a session writes through the
  owners' functional ports and not through these registers.

Nothing else is gated. In particular:

* The lattice's stage values ``k_value`` and ``p_value`` feed the
  multiplier operands, and a gate there would add insertion delay on the
  launch side of the register file to multiplier paths (the mission's
  main timing risk). They stay on the free clock, at a cost of 1.2 mW.
* There is no operand isolation. In the cycles in which no product is
  taken, a lane's full-rate multiplier sees ``w_last_hi`` and
  ``u_oldest`` and the output multiplier ``w_last_hi`` and ``x_late``, all
  of which change only when they load. An isolating gate in front of the
  lattice's multipliers would sit on the one-cycle read.
* The register file's read addresses are left as they are, because a held
  address would put a multiplexer on the one-cycle read.
* The layout keeps 2.1's clock-tree settings and repairs. Sizing recovers
  nothing beyond the flow's own repairs, and the release keeps at least
  +0.2 ns of setup slack at the slow corner in func.

Timing
~~~~~~

A gate's enable must settle before the rising edge at the gate's latch,
which the tree reaches about 0.5 ns before the flops behind it. Every
enable but one is decoded from registers of its own unit within a few
gate levels, with about 6 ns of the 7.142 ns period to spare. ``rx_accept``
and ``ref_accept`` come from the input stage's registered stream beats and
counters, not from the pins. The exception is ``bist_en``, which comes
from its port with the BIST budget of sign-off's settings (arrival
2.857 ns after the clock, 40% of the period), which leaves about 3.4 ns.
``make power-gates`` times every gate's enable at the slow corner on
sign-off's parasitics, and each must have at least +0.2 ns.

No gate is on the data path of the register file's one-cycle read or of a
multiplier operand, since ``k_value`` and ``p_value`` stay free. The
gates are placed by the placer with their flops, and the tree builder
balances the gated branches with the free ones within the 0.6 ns skew
limit. Hold at the gated flops is repaired as for any flop.

Scan
~~~~

Every gate takes ``scan_en`` as its test enable, so in shift every gated
flop is clocked in every cycle and every flop stays in its chain. In
capture the enables come from the scan state. The chains are stitched
after the gates exist, as for the register file's gates in 2.2.
``test_mode`` is not used by the gates.

Mode changes
~~~~~~~~~~~~

* Core reset and ring reset act on the flops asynchronously and need no
  clock. A gate's latch is transparent only while the clock is low, so an
  enable that changes with a reset does not glitch the gated clock, and at
  reset release the latch holds the enable computed from the reset
  values, which is what 2.2's multiplexer saw.
* The datapath clear after a core reset is in the enables of every exact
  group whose registers it clears (G3's accumulators, G5, G6). The SRAM
  clear after a core reset or a BIST session runs through the owners'
  functional ports and clears no gated register.
* In the first cycle after each reset the exact enables follow the same
  conditions as 2.2's loads, and the stream and BIST enables follow their
  ports, so a beat or an access in that cycle loads as in 2.2.
* ``FREEZE`` and ``LANE_HOLD`` change what the lanes compute and write, not
  when a register loads. A held lane still loads its write-back buffer,
  and its SRAM's write strobes stay low as in 2.2. The taken groups'
  readers above do not depend on either.
* A publish changes only the core's configuration registers, which are not
  gated.
* BIST: each access reaches its SRAM with the address and data of 2.2 (see
  the readers above). The lane's ``dout_q`` and the lattice's SRAM read
  registers keep ``bist_mode`` in their enables, so BIST reads land as
  before.

Checks
~~~~~~

* The locked bench runs unchanged on the 2.3 RTL, in two-state and
  four-state simulation and on the netlist as sign-off runs it.
* A lockstep comparison runs the 2.2 and 2.3 RTL on the bench's stimuli
  and compares every register of the exact groups in every cycle, the
  taken groups in every cycle in which a reader takes them, and every
  output in every cycle.
* Assertions in the test patch of 2.3 check the access schedule: each
  SRAM's enables and writes in a sample period, the taken groups held in
  the cycles in which their gates close, and a reader never taking a taken
  register that did not load at that edge.
* Mutants of the new lines run against the bench, the lockstep comparison
  and the assertions.
* Power: the breakdown of 2.3 at global route and on the final layout, and
  sign-off's power check, whose goal in 2.3's configuration is 94.4 mW.
  There is no proof of equivalence between the 2.2 and 2.3 RTL, since the
  taken groups hold different values.

Release 2.4 160 MHz
-------------------

Release 2.4 is release 2.3's function, clock gates included, closed at
160 MHz (6.25 ns) in 2.3's outline and at 2.3's pins, so that it drops
into 2.3's place in a chip whose clock is 160 MHz. The schedule stays one
carrier sample every 28 cycles, which at 160 MHz carries four carriers at
up to 1.43 Msps each. The power on the sustained workload, run at the
6.25 ns period, must stay within the 111.1 mW that the chip holds for the
three-lane block. The limits are the three-lane limits with the core
clock at 6.25 ns. Port budgets in ns stay as they are, and the budgets
that we derive from the period scale with it (BIST and core scan at 40%
of it, 2.5 ns in func; the reset and crossing bounds at one period).

Where the time goes
~~~~~~~~~~~~~~~~~~~

We timed 2.3's routed layout (run 24) at 6.25 ns with sign-off's timing,
at the slow corner in func (runs, record 23). The worst setup slack is
-0.539 ns, and 244 of 16,854 endpoints miss, by 32 ns in all. Hold, the
ports and the ring are met. ``speed/classes.py`` sorts every endpoint into
the classes below from sign-off's own endpoint list. The classes count
every max-delay check (setup, recovery and output), so their endpoints
add up to more than sign-off's count of setup endpoints.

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

In the worst path of each class that misses, cells take 5.3 to 6.0 ns and
wires under 0.2 ns (the load-dependent part of a wire's delay is counted
in its driver), and the capture clock arrives 0.11 to 0.29 ns before the
launch clock. The register-file read into multiplier 0's operand is the
worst, with its capture clock 0.158 ns early. No class misses for a wire
or for the tree alone.

Every class that misses does so for one reason: the 2.3 netlist was
synthesized for 7.142 ns. Its multipliers, the register file's read
multiplexers and the lanes' operand multiplexers were built for area where
they had slack at 140 MHz, and layout repair can size cells but cannot
rebuild an adder tree. By synthesis' own estimate (``synth_estimate.txt``
of 2.3), the latest path of 2.3's netlist, from the schedule registers
into the reciprocal's power register, arrives 0.143 ns before its edge at
7.142 ns, so 0.75 ns late at 6.25 ns. Synthesized again from 2.3's RTL
with the 160 MHz constraints, the same paths are built for speed, and the
estimate of the layout misses by 0.09 ns at medium effort and meets the
clock, with 0.01 ns to spare, at high effort.

Our first layout of 2.3's RTL synthesized at 6.25 ns (run 27, the released
flow unchanged) met setup at sign-off with +0.196 ns after detailed
routing, before any ECO, and hold with +0.076 ns at the fast corner. The
register-file read into multiplier 0, the worst path of 2.3 at 6.25 ns,
had +0.552 ns, and every class met. Its global route still left four
edges over the adjusted capacity above the multipliers, which the layout
changes below act on.

The changes
~~~~~~~~~~~

No class needs a register stage, so the RTL stays 2.3's, unchanged, and
the model with it. Each failing class is fixed as the table says:

====================== ==================================================== ====================
Class                  Cause at 6.25 ns                                     Fix
====================== ==================================================== ====================
register-file read     read multiplexer and write-through built for area;   synthesis at 6.25 ns
into operands          capture clock 0.16 ns early in 2.3
multipliers            partial-product trees built for area                 synthesis at 6.25 ns
power, reciprocal,     reciprocal product and power accumulator adders      synthesis at 6.25 ns
scaler                 built for area
lanes                  operand multiplexer in front of the 16 x 16          synthesis at 6.25 ns
                       multiplier, decoded from ``update_issue``
lane hand-in           lane 1's hand-off word into lane 2's multiplier      synthesis at 6.25 ns
                       operand, the same multiplexer
combine                lane sums into ``hb_s``, adder built for area        synthesis at 6.25 ns
SRAM pins              lanes' SRAM read data into ``dout_q``, behind the    sizing (the flow's
                       SRAM's 5.49 ns clock-to-output at the slow corner    repairs at 6.25 ns)
ring, BIST and control BIST read-back multiplexer into ``bist_dout``        synthesis at 6.25 ns
====================== ==================================================== ====================

Beside that, the layout changes where 2.3 missed a target of its own:

* Synthesis runs at high effort (``tools/synth_160.tcl``). At medium it
  missed the estimate by 0.09 ns. The high build met it with 2% fewer
  cells. The estimate is 0.3 to 0.6 ns away from sign-off, so the
  candidate that is released is chosen by sign-off's timing at every
  corner in both modes, not by the estimate.
* The cells of the lattice's two multipliers and power accumulator get
  one site of padding on each side in global placement
  (``speed/global_place.tcl``). The timing-driven placement packs them,
  with the register file's read multiplexers, to 85-94% of 36 um bins,
  against 70% over the lattice region, and global routing then overflows
  by one track on a few edges across the middle of that cluster. 2.3's
  eight edges lie there (between y = 670 and 857 um, x = 482 to 561 um),
  and so did the four of run 27. Lower density targets in 2.3 (0.58 and
  0.55) moved the whole core and left the cluster as dense, and
  routability-driven placement (run 28) swelled the read multiplexers
  with the rest and left seven edges. The padding leaves the read
  multiplexers packed beside the register file, whose read is the path
  that wire decides.
* Everything else is 2.3's flow: 2.0's floorplan and outline, the lattice
  region, 2.1's spare stage and plan, 2.2's pins from ``power/pins.txt``,
  2.3's clock gates and settings, the clock tree builder's settings, the
  ECO stage on sign-off's parasitics and the antenna stage.

The released layout
~~~~~~~~~~~~~~~~~~~

Run 29 is the layout with both changes. Its global route leaves no edge
over the adjusted capacity, and sign-off gives setup +0.125 ns at the
slow corner in func and hold +0.086 ns at the fast corner. Every class
but one keeps at least +0.30 ns. The exception is the lanes' SRAM read
into ``dout_q``: the macro's clock-to-output of 5.49 ns at the slow
corner, a setup time of 0.33 ns and the uncertainty leave about 0.2 ns
for the two buffers and the skew, so this path sets the release's
margin. The floor of +0.1 ns holds. A later release that needs more
could capture ``dout_q`` on a later clock (useful skew), since its paths
onward have 0.3 ns to spare.

What stays
~~~~~~~~~~

* The RTL, the register map, the ports and the model are 2.3's. The
  latency stays 27 cycles and the interval 28 cycles, so in time a sample
  takes 169 ns from its beat at ``rx_*`` to its output, against 193 ns at
  140 MHz.
* The register file's one-cycle read with write-through, 2.3's clock
  gates, 2.1's spare plan, 2.2's pins and the outline.
* The locked constraints stay 1.0's. Release 2.4 has its own
  (``constraints/kirriemuir_ec_160.sdc``), which are 1.0's with the core
  period at 6.25 ns, and sign-off settings of its own
  (``signoff/kirriemuir_ec_160_setup.toml``) with the BIST and core scan
  budgets at 2.5 ns in func. Shift stays at 40 ns on every clock.
* Since no register moves, nothing changes at a reset, in the first cycle
  after one, at FREEZE, at LANE_HOLD, at a publish or at a BIST access.
  Scan keeps 2.3's nine chains and the same flops, stitched again by
  location.

Ports at 6.25 ns
~~~~~~~~~~~~~~~~

The limits count port budgets from the mean clock arrival at the
block's registers, as sign-off's port check does in every release, so
the insertion delay of the tree is on both sides of a port path and
cancels to within the registers' spread about the mean. The chip must
therefore clock the neighbours of ``out_*`` and ``ref_*`` with the
block's insertion delay (about 1.6 ns at the slow corner). Counted from
the block's clock pin instead, ``out_*`` would miss by about 0.4 ns at
6.25 ns, so the integration guide states the insertion delay at each
corner. At 6.25 ns, ``out_*``
leaves 6.25 - 3.2 - 0.2 = 2.85 ns for a flop's clock-to-output and the
wire to its pin, and ``ref_*`` leaves 6.25 - 3.6 - 0.2 = 2.45 ns for the
wire to the input stage's registers. 2.3's layout at 6.25 ns has +1.30 ns
at ``out_*`` and +1.26 ns at ``ref_*``.

Power
~~~~~

The clock and data power scale with the clock, so 2.3's 88.1 mW becomes
about 100.5 mW at 160 MHz. The new synthesis changes the cell count by a
few percent. The goal is 111.1 mW. ``power/breakdown.py`` runs on 2.4 at
6.25 ns beside 2.3, by group and by unit.

Checks
~~~~~~

* The locked bench and 2.3's assertions run on the RTL at 6.25 ns, in
  two-state and four-state simulation, and on the netlist as sign-off
  runs it, with 2.4's ``config`` case.
* The RTL does not change, so a lockstep comparison of registers would
  compare 2.3 with itself. Instead the output samples of 2.3 at 7.142 ns
  and 2.4 at 6.25 ns are compared sample by sample, with the latency of
  each in clk cycles (``speed/samples.py``). ``ring_reset``, ``rules``
  and ``config`` publish over the 40 ns ring in mid-traffic, and at
  6.25 ns a publish lands on a later sample than at 7.142 ns. Both
  benches accept those streams, and they are left out of the comparison.
* Synthesis keeps every register under its own name, as for 2.3, so the
  netlist has 2.3's 7,747 registers, and scan shifts through all nine
  chains.
* The locked ``config`` case expects the LANE_HOLD publish request 31 to
  36 clk cycles after its ring write starts, which is 5.5 to 6.5 ring
  periods at 7.142 ns only. ``speed/test.patch`` gives the case
  generator the clk period and derives the window from the ring period,
  and 2.4's copy writes its ``config`` case for 6.25 ns (36 to 41
  cycles). The same case at 7.142 ns is the locked one, byte for byte.
  The locked case at 6.25 ns fails and is a listed miss
  (``make speed-locked-config``).
* Equivalence of the final netlist with the RTL.
* No netlist run with delays is made, since sign-off times every path at
  every corner in both modes.
* Sign-off at 6.25 ns with every target of the limits, and the project's
  own checks as on 2.3. The floor for setup slack at the slow corner in
  func is +0.1 ns.

Release 2.5 compact outline
---------------------------

Release 2.5 is release 2.4's function at 160 MHz in a die 15% smaller,
so that the chip with the 160 MHz grade gets the block's area back. It
replaces 2.4 in a smaller place: the ports, the pin sides and the order of
the pins on each side are 2.4's, while the outline and the pin positions
change. The RTL, the 160 MHz constraints, 2.3's clock gates, the ring
register map and the port budgets in ns stay as they are, and so does the
netlist: 2.4's synthesis is used unchanged. The limits are the 160 MHz
limits with the die at most 2,384,000 um2. The build copies 2.4's sources
and adds the files of ``compact/``, and the configuration is
``signoff/kirriemuir_ec_3lane_160_compact.toml``.

Where 2.4's area goes
~~~~~~~~~~~~~~~~~~~~~

``compact/area_budget.py`` splits 2.4's final layout (runs, record 26):

======================= ========== ========== =========== =======
Zone                    Area (um2) Rows (um2) Cells (um2) Density
======================= ========== ========== =========== =======
lattice region          828,191    825,668    589,533     71.4%
lane 1 region           314,408    313,187    241,669     77.2%
lane 2 region           270,700    268,177    199,114     74.2%
lane 0 band             308,217    306,997    204,956     66.8%
north-west strip        94,205     92,984     51,377      55.3%
channel keep-outs (5)   72,148     72,053     6,062       8.4%
SRAMs (5)               252,446    --         --          --
halos (40 um)           243,726    --         --          --
core margins            420,549    --         --          --
die                     2,804,591  1,879,065  1,292,711   68.8%
======================= ========== ========== =========== =======

The core margins hold 420,549 um2, which is almost exactly the 420,591 um2
that the die must lose, and the halos another 243,726 um2. No cell may
stand in either. 2.4's global route used at most 6.4% of any layer in the
margins (``compact/headroom.tcl``), except at the outer end of lane 1's
SRAM. The rows, in contrast, are already full: every region is at 67 to
77% after the repairs, and the densest 36 um bins of the lattice's
multipliers and register-file read multiplexers are at 90 to 100%. By
2.4's demand per bin, the first of those bins fills Metal3 when the
lattice region as a whole reaches 74%, and Metal2 at 77%.

The SRAMs are 784.48 um wide. The lattice SRAMs on the west edge and the
lane SRAMs on the east edge take 1,569 um of the core's width between
them whatever the outline, so only the gap between the two columns, with
its halos and channels, shrinks with the core. The white space that no
cell needs is the margins and the halos. Of the 421,645 um2 that the die
loses, 213,611 um2 come from the margins, 63,031 um2 from the halos (40
to 30 um) and 145,003 um2 from the rows, which fall by 7.7%. The rows
cannot stay whole: the trials found no outline within the limit that
keeps them (runs, record 27).

The cells grow by 36% between the floorplan and the final layout: scan
flops 112,449 um2, spares 34,350 um2, repair buffers and rebuilt logic at
placement 135,091 um2, and the clock tree with its hold buffers and repairs
67,813 um2.

Timer against sign-off
~~~~~~~~~~~~~~~~~~~~~~

The layout flow timed with the kit's cell library (revision 0.1.4), and
sign-off times with the platform's copy (revision 0.1.3). On 2.4's final
layout with sign-off's parasitics, OpenROAD with 0.1.3 gives sign-off's
figures exactly (setup +0.1249 ns at the slow corner, hold +0.0863 ns at
the fast corner), and with 0.1.4 it gives +0.0734 ns and +0.0789 ns, as
the layout tool does. Derates, uncertainty, clock propagation, CRPR and
the parasitics are the same in both timers (runs, record 26). The cause is
the pin capacitance ranges: 0.1.4 gives 392 of 412 of them a spread, and
the timer takes the top for late paths, a median 8.9% above 0.1.3's single
value. With the ranges removed, 0.1.4 gives sign-off's figures too.

2.5's flow therefore times with the platform's 0.1.3 cell libraries, set
in ``compact/settings.tcl``. Its repairs and ECO then aim at the slacks
that sign-off will report. The SRAM views stay the kit's, which equal the
copy that sign-off reads. Synthesis, whose netlist 2.5 keeps, ran with
0.1.4 and is not redone. The locked flow stays as it is.

Outline
~~~~~~~

The die is 1893.12 x 1258.74 um on the site and row grid, 2,382,946 um2
at aspect 1.504, within the 2,384,000 um2 of the limit. With 2.4's
margins its core would be 1731.84 x 1152.90 um at 60.3% utilization, and
the lattice region would start at 74.4% with scan flops (trial A, runs,
record 27). We keep the rows instead and cut the margins and the halos to
what the wires need:

============ ======== =====================================================
Margin       Width    Reason
============ ======== =====================================================
west         30.24 um wires round the west ends of the lattice SRAMs, from
                      the strip above lattice B to its pins below; at
                      20 um it was one track over beside B (trial G)
east         80.64 um about 130 wires of lane 2 pass the outer end of lane
                      1's SRAM to the combine stage; at 40 um it was three
                      tracks over there (trial C)
north, south 18.90 um five rows for the pins and the rings of the power
                      grid; 2.4's global route used under 5% of them
============ ======== =====================================================

The core is 1782.24 x 1220.94 um (2,176,008 um2). The netlist's 1,203,416
um2 of cells and SRAMs fill 55.3% of it at the floorplan, and the
floorplan check holds the layout to that. It is less than the 60% that
the limits assumed with 2.4's margins, because most of the area comes
from the margins and halos. The floorplan sees only the start, so the
regions are budgeted at their end as well, with 2.4's growth from the
floorplan to the final layout (1.34 in the lattice region, 1.44 in lane
1, 1.47 in lane 2 and 1.49 in the rest of the core):

============== ========== ============== =============== ===============
Region         Rows (um2) Start, as      Expected end    2.4's end
                          synthesized
============== ========== ============== =============== ===============
lattice        762,884    58.3%          78%             71%
lane 1         300,343    58.2%          84%             77%
lane 2         277,763    52.5%          77%             74%
rest of core   400,874    46.3%          69%             64%
============== ========== ============== =============== ===============

The lattice region ends past the density at which 2.4's densest
read-multiplexer bins would fill Metal3 (74%), so its cluster of
multipliers is expected to leave a few edges over the adjusted capacity.
The trials that aimed at it are in record 27.

Floorplan
~~~~~~~~~

The floorplan is 2.0's, drawn from the data flow, on the new outline
(``derivative/floorplan.tcl`` with ``compact/settings.tcl``):

* The lattice SRAMs are flush with the west edge: A at the south-west
  corner with its pins up, B at 0.86 of the core's height with its pins
  down. The lattice region lies between them from the west edge to a
  boundary at 882.84 um, which the floorplan sets so that the lattice and
  lane 1 start equally full. It is 852.6 x 952.5 um with 762,884 um2 of
  rows, 58.3% full as synthesized and 65.0% with scan flops (2.4: 832,484
  um2, 53.4% and 59.6%). The input stage shares it, next to the stream
  pins.
* The lane SRAMs are flush with the east edge, at x = 1028.00 um: lane 0
  at the top of its band with its pins down, lanes 1 and 2 at the foot of
  their bands with their pins up. Each lane band is a third of the core's
  height. Lanes 1 and 2 are held to their bands east of the boundary (58.2%
  and 52.5% as synthesized), and lane 0 shares the rest of the core with
  the ring and the BIST pipeline (46.3%).
* The combine stage joins lane 1's region, above lane 1's SRAM, beside
  the ``out_*`` pins, so lanes 0 and 2 reach it from either side.
* Halos are 30 um on every side of every SRAM (2.4: 40 um). At 20 um,
  horizontal wires over lane 1's SRAM's north-west corner ran one or two
  tracks over (trials G and H1). At 40 um, lane 1's region starts at
  60.3%, over the floorplan's 60% limit (trial J).
* The channel keep-outs beside each SRAM's inner end stay 120 um wide. They
  keep the placer's cells out of the mouths through which the north-south
  wires pass, and repair buffers may still go in. On the south edge only
  153.28 um lie between the halos of lattice A and lane 2, so the two
  keep-outs overlap and fill that gap, and the lane SRAMs' keep-outs
  reach 4.84 um into the lattice region.
* Lattice B stays at 0.86. At 0.87 and 0.88 the strip above it is too thin
  for the ring and BIST logic, and the BIST bus overflowed round B's
  north-east corner and beside the west margin (trials E and I).
* The lattice multipliers and power accumulator keep 2.4's one site of
  padding. Two sites made the lattice region denser around them and left
  13 edges over (trial F).

Pins
~~~~

The pins stay on 2.4's sides, in 2.4's order along each side, on 2.4's
layers: the streams in on the west between the lattice SRAMs, the
cancelled stream out on the east above lane 1's SRAM, ring and BIST on
the north between lattice B and lane 0's SRAM, clocks, resets and test on
the south between lattice A and lane 2's SRAM. ``compact/pins.py`` maps
each pin from its window between those SRAMs' ends in 2.4 to the same
window in 2.5, and puts it on the nearest track that keeps 2.4's spacing
of two tracks between pins on one layer. Pins that share a position in
2.4 share one in 2.5. The result is ``compact/pins.txt``, which the
floorplan reads and ``make compact-pins-check`` writes again and compares.

========= ===== ==================== ==================== =================
Side      Pins  Window in 2.4 (um)   Window in 2.5 (um)   Layers
========= ===== ==================== ==================== =================
north     231   844.96 to 1164.32    814.72 to 1028.00    Metal2, Metal4
south     22    844.96 to 1164.32    814.72 to 1028.00    Metal2, Metal4
west      54    117.28 to 1107.54    83.26 to 1035.72     Metal3
east      27    536.86 to 1251.08    491.50 to 1175.48    Metal3
========= ===== ==================== ==================== =================

The north window is 213 um against 319 um, since the SRAMs keep their
width. The 231 pins need 112 um on each of Metal2 and Metal4 at two
tracks apart, so they fit with room.

Power grid
~~~~~~~~~~

The grid is 2.0's, laid out again on the outline: Metal1 rails, Metal5
straps 1.4 um wide every 75.6 um and TopMetal1 straps 2.2 um wide every
75.6 um, with the SRAM grid on Metal4 and Metal5 and the supply pins on
TopMetal1. TopMetal2 is left to the chip. The core has 24 TopMetal1
straps against 25 in 2.4, and each feeds an equal share of the same
current over a shorter span. Scaled by the power density, 2.4's 0.09%
becomes about 0.10%, far within 3%, and sign-off's drop check measures
it. The TopMetal1 straps sit half a pitch east of 2.4's place (offset 51.4
um), off the west end of the lane SRAMs, where the wires round lane 1's
SRAM turn (trial L1).

Clock tree
~~~~~~~~~~

The tree is built as in 2.4: one root buffer, leaf clusters of eight, and
the 2.3 clock gates. The core's half-perimeter is 3,003 um against 3,151
um, so insertion should fall slightly from 2.4's 1.610 ns at the slow
corner and skew stay near its 0.294 ns. The limit is 2.7 ns of insertion
and 0.6 ns of skew over every sink, SRAM clock pins included, at every
corner, by the project's clock report.

Spares
~~~~~~

2.1's plan scaled to the area. The spares serve changes of the logic,
whose size does not change, so the release keeps 2.1's number of spare
cells per cell of logic. At 2.1's 120 um pitch the smaller core would
take 97 clusters, which the reach rule alone needs, so the lattice of
cluster places is drawn at 110 um. The plan gives 112 clusters, 16 of
them added for cover, against 2.4's 110, which keeps the share of cell
area near 2.7%. Every row point
is within 130 um of a cluster by the grid that goes round the SRAMs, so
every cell is within 150 um of a spare of each kind. The register group
stays at the centre of the ``ring_clk`` flops.

Timing
~~~~~~

The flow times with sign-off's libraries. Its slacks at global route are
estimates on estimated parasitics, and the layout is judged by sign-off
on the routed layout. The ECO stage times with sign-off's libraries and
sign-off's parasitics of the routed layout, so its setup repair aims
straight at the slack it wants, a margin of 0.3 ns, which the
register-file read kept in 2.4 (``compact/eco_setup.tcl``). That repair runs on the functional mode's
constraints: in the flow's own mode the crossing bound of one clk period
also covers scan_en's buffer tree into the ring_clk flops, which no
sign-off mode times so, and the repair stopped on it. After the hold
repair, which sizes buffers down to add delay, the slew and load limits
are mended again (``compact/eco_hold.tcl``), since one such buffer left an
SRAM data pin over its 0.595 ns slew limit.

The classes of 2.4 are watched on sign-off's timing (``make
compact-classes``). The register-file read into a multiplier operand had
+0.30 to +0.55 ns in 2.4 and must keep at least +0.30 ns in the denser
lattice. (The +1.148 ns of the region report counts the paths into the
file.) The lanes' SRAM read into ``dout_q`` had +0.125 ns behind the
macro's 5.49 ns clock-to-output, and its SRAMs move. If it falls under
+0.1 ns, the ``dout_q`` flops are clocked later as a leaf group of their
own, since their onward paths keep 0.3 ns. ``ref_*`` enters on the west
edge next to the input stage, and ``out_*`` leaves on the east edge
beside the combine stage, as in 2.4.

Power
~~~~~

The same netlist at the same clock, with the core's half-perimeter 5%
shorter and a clock tree of the same size. Power should stay near 2.4's
101.8 mW, an estimate until the workload is run. The goal is 111.1 mW.

What is judged
~~~~~~~~~~~~~~

Ideas are judged at global route, by the overflow against the flow's
adjusted capacity and the flow's timing, and a layout goes to detailed
routing only with setup met there. Every target of 2.4 holds, with the die
at most 2,384,000 um2, and the checks run on 2.5 as on 2.4.

Release 2.6 reset mends
-----------------------

Release 2.6 is release 2.5 with two faults of the RTL mended, both about
core reset. It has 2.5's ports, outline, pins, pin order, clocks and
ring register map, from a new synthesis and a new layout with 2.5's flow.
Its floorplan is 2.5's with one region more, for the ring node. The
limits are 2.5's. The build copies 2.5's sources, applies
``reset/rtl.patch`` and the bench's new checks, and adds ``reset/``, and
the configuration is ``signoff/kirriemuir_ec_3lane_160_reset.toml``.

The faults
~~~~~~~~~~

* A core reset while the SRAMs are on the BIST ports. The ``A_BIST_EN``
  registers in ``u_bist`` were cleared by core reset, so ``A_BIST_EN``
  changed between two edges, next to whatever access the SRAM had at the
  last edge. ``u_ctrl`` also reset ``clear_active`` to 1, which the lanes
  decode into their SRAM enables, so every lane SRAM was written at word 0
  at each edge while core reset was asserted. The SRAMs allow no access at
  the edge before or after ``A_BIST_EN`` changes.
* A core reset cleared the core side's status request, so a word that the
  ring side had not yet sampled never reached the copy, against the rule
  of the interface description (section Collisions on the ring, row Core
  reset during a status copy).

BIST mode through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``A_BIST_EN`` registers (one beside each SRAM) have no reset. They are
set at the switch and cleared when the session is left, as before, and
core reset leaves them as they were. ``u_ctrl`` raises ``reset_exit`` in
the second cycle after core reset ends, from two registers that core
reset clears, since the reset net itself must reach no data input.
``reset_exit`` clears the ``A_BIST_EN`` registers at the edge that ends
that cycle and starts the clear as ``leave`` does at the end of a session,
so ``clear_hold`` holds the next cycle and the first lane write is at the
fourth edge after core reset ends, three edges later than in 2.5. Until
then ``clear_busy`` is high, so the status word waits as before.
``clear_active`` resets to 0. Under
core reset every SRAM enable is low: the lanes' because ``clear_active``
and their slot counters are in reset, the lattice's and the BIST
pipeline's because they are reset registers.

``A_BIST_EN`` therefore changes only at a clock edge, and the edge before
and the edge after each change carry no access, whatever the reset's
phase and length. The registers that make ``reset_exit`` are cleared
asynchronously, so a test-mode pulse on ``rst_n`` that meets no edge still
gives ``reset_exit`` and the clear.

Two points are not seen in simulation without delays. If core reset is
asserted within a register's setup window of an edge at which an
``A_BIST_EN`` register would change (the switch, the end of a session or
``reset_exit``), that register can take either value at that edge. No
access meets it, since every enable is already in reset, and it settles
at the next edge. After power-up the ``A_BIST_EN`` registers are unknown
until the end of the second cycle after core reset, so the SRAMs may sit in
BIST mode under the power-up reset with no access.

The status request
~~~~~~~~~~~~~~~~~~

``status_req`` is cleared only when both resets are asserted together, as
at power-up, when the status word is undefined. Its clear comes from a
third reset synchronizer on ``clk``, ``u_reset_sync_both``, whose input is
``rst_n | ring_rst_n``. Core reset alone takes ``status_load`` and the
acknowledge's synchronizer low, so a raised request stays until the ring
side acknowledges it, and no new word is loaded until the clear has ended
and the old acknowledge has gone. Where one reset is asserted as the other
is released, the OR of the two pins can give a runt that clears the
request. The ring side is then itself entering or leaving reset, and the
core holds every status load through its clear, so no undefined word
reaches the copy.

Constraints and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~

``constraints/kirriemuir_ec_160_reset.sdc`` is 2.4's with the paths from
``ring_rst_n`` into ``clk`` registers (the new synchronizer, and in test
mode the request's clear) bounded to one ``clk`` period. Synthesis runs
with inferred clock gating off (``tools/synth_reset.tcl``): the clock
gates are the RTL's 94 wrappers, as in 2.5, whose build inferred none.
With gating on, 2.6's RTL got ten gates on 57 ring registers in sets of
five and six (runs, record 29).

Ring node region
~~~~~~~~~~~~~~~~

2.5's floorplan leaves the ring node free in the part of the core that no
region takes, and the ring_clk registers have no timing pressure at 40
ns. In 2.6's first layouts the placer moved up to a fifth of them into the
lattice and the lanes, after the core-side registers that their crossing
paths reach. The spare plan then put ring flops in 34 clusters instead of
2.5's 8, which took the spares to 3.01% of the cell area, over the 3.0%
that the spare check allows, and the ring's wires went round lattice B
through the west margin (runs 38 and 39, record 29). 2.6 holds the ring
node (``u_ring.u_node`` and its reset synchronizer) to an inclusive
region, the north band from lattice B's south edge to lane 0's SRAM halo
(``reset/global_place.tcl``), where it sits beside the ring pins as in
2.5. Other cells may join it there.

Global route
~~~~~~~~~~~~

After the repairs on global-routed wires the design is routed again in
full (``reset/global_route.tcl``). The setup repair at that stage resizes
about 7,000 cells, and the incremental update of their routes leaves 21
gcell edges over the adjusted capacity, where a full route leaves 4, the
figure of 2.5 (runs, record 30).

Assertions across core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL's assertions that look back with ``$past`` leave out every
attempt whose history reaches back across a core reset. These are the
lanes' SRAM schedule, which looks back up to 27 edges to the slot start,
and the one-edge checks of the taken registers in the lanes, the lattice,
the input stage and the BIST pipeline. ``disable iff`` reads ``rst_n`` at
the current edge only, and in test mode a pulse on ``rst_n`` can fall
between two edges. Each of these modules counts the falling edges of its
``rst_n`` in the pass action of an assertion (``resets_seen``), and an
attempt counts only where that count is the same at both ends of its
history. A slot that no core reset cuts is checked as before. Synthesis
and the equivalence reference leave assertions out, so the count adds no
logic.

What is judged
~~~~~~~~~~~~~~

The bench's new checks fail on 2.5's RTL and pass on 2.6's, every run of
2.5's bench still passes (verification, section Release 2.6), and every
target of 2.5 holds on the new layout, with sign-off on the routed layout
as the judge.
