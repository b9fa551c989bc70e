Kirriemuir-EC specification
===========================

Kirriemuir-EC cancels the transmit leakage of a four-carrier on-frequency
repeater. For each carrier it receives the donor samples ``d(n)`` and the
delayed transmit reference ``x(n)``, whitens both with an order-8 gradient
adaptive lattice, adapts a 24-tap complex NLMS filter on the whitened pair,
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
  after the sample arrives. They update the 24 coefficients with the step of
  the carrier's previous sample, form the cancelled output and the whitened
  partial sum ``S(n)``, and pass ``S(n)`` and ``hi16(w_0(n))`` to the
  lattice.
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
after reset) and sets the carrier's sticky stale flag.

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

Tap ``k`` (0 to 23) belongs to lane ``k / 8``. For sample ``n`` of carrier
``c``, with ``u(n-1)`` and ``step(n-1)`` from the lattice (zero after reset):

::

    w_k(n)  = sat(w_k(n-1) + ((step(n-1) * conj(u(n-1-k))) >>> 4), 24)
    Y(n)    = sum over k = 0..23 of  hi16(w_k(n)) * x(n-k)
    Sacc(n) = sum over k = 1..23 of  hi16(w_k(n)) * u(n-k)
    S(n)    = sat(Sacc(n) >>> 15, 16)

Samples before reset count as zero. Sums are exact (``Y`` needs 35 bits a
part and ``Sacc`` 39).

Output
~~~~~~

::

    v     = (d(n) << 15) - Y(n)
    out   = sat(rne(v, 15), 12)

``rne(v, 15)`` divides by 2^15 and rounds to nearest, ties to even. An
output counts as saturated when either part was clamped.

Configuration
~~~~~~~~~~~~~

``MU``, ``MU_K``, ``BETA`` and ``FLOOR`` come from the ring registers. The
lattice latches them when it admits a sample, and the sample uses those
values in every stage, for its own power and for its step. A configuration
published while a sample is in the lattice applies first to the sample
admitted at a later frame start.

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

A history word ``m`` holds ``x(m)`` and ``u(m-1)``. Lane ``L`` holds the
words of global taps ``8L`` to ``8L+7``. A head pointer per carrier, shared
by all lanes, points at the oldest slot. For sample ``n`` each lane reads
its oldest word and hands it to lane ``L+1`` as that lane's new word, then
writes its own new word into the oldest slot (lane 0's new word is
``{x(n), u(n-1)}``), and the head advances.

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

The lattice runs on a free-running 28-cycle frame that starts at core reset.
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

Register file
~~~~~~~~~~~~~

``u_rf`` has 16 entries of 32 bits (16-bit I and Q), six read ports and
three write ports. A read address registered in cycle ``t`` gives the entry's
data at the consumer's operand register at the end of cycle ``t``. A write
in cycle ``t`` is returned by a read of the same entry in cycle ``t``. When
two ports write one entry in one cycle the higher-numbered port wins, in the
bypass as in the array. The sequencer never does this, and the testbench
asserts it. Each entry has its own clock gate.

Control, reset and BIST
-----------------------

After core reset ``u_ctrl`` writes zeros to every word of the five SRAMs (64
cycles) and the core requests a publish of the configuration. The core is
ready when both are done.

When ``bist_en`` rises, the core stops accepting samples and lets the
frames in flight finish. The SRAMs are switched to the BIST ports exactly
192 cycles after ``bist_en`` is first seen high, and accesses before then
are ignored. When ``bist_en`` falls, the SRAMs return to functional mode,
every per-carrier register of the datapath is cleared as at core reset
(configuration and status are kept), and the SRAM clear starts. The
interface description gives the BIST timing.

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
five SRAM clock pins within 2.7 ns at every corner, with at most 0.6 ns of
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

The outline is 1.5 times as wide as it is tall. Utilization is standard-cell
plus macro area over core area, 52% at the floorplan. The five SRAMs (784 x
64 um, pins on one long edge) lie horizontally with their pins facing the
logic that uses them.

::

     north: ring_*, bist_* (west half)
    +------------------------------------+-----------------------------------+
    | ring, configuration, BIST pipeline | [LANE 0 SRAM, pins down]          |
    | [LAT B SRAM, pins down] (3/4 H)    | lane 0 logic                      |
    |                                    | [LANE 1 SRAM, pins down] (2/3 H)  |
    | lattice region: register file at   | lane 1 logic, combine -> out_*    |
    | the centre, multipliers on either  | [LANE 2 SRAM, pins down] (1/3 H)  |
    | side, input stage                  | lane 2 logic                      |
    | [LAT A SRAM, pins up] (south edge) |                                   |
    +------------------------------------+-----------------------------------+
     west: rx_*, ref_* between the lattice SRAM rows   south: clk, rst_n, scan

The lattice SRAMs are flush with the west edge, lattice A on the south edge
and lattice B at about three quarters of the height. The lattice, register
file, multipliers, scaler, power accumulator and reciprocal form one
contiguous region between them. The lane SRAMs are flush with the east edge,
each at the top of its lane's band, with 40 um halos. A lattice SRAM and a
lane SRAM never share a row. The boundary between the lattice region and
the lane bands is set by area, so that no region starts above 60%.

Signals use Metal1 to Metal5. The supply grid has Metal1 rails, Metal5
straps and TopMetal1 straps carrying the block's supply pins, and a Metal5
macro grid crosses each SRAM's Metal4 supply pins. TopMetal2 belongs to the
chip. The static drop must stay within 3% on each rail.
