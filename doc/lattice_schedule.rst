Lattice schedule
================

The lattice runs a fixed modulo schedule with an initiation interval of 28
cycles. A free-running frame counter starts at core reset (and again after
``datapath_clear``), and at most one sample is admitted in each frame start
cycle. Every operation of that sample then happens at a fixed cycle after
that frame start, so the same table serves every frame. The last operation
of a sample falls in cycle 42, so two samples overlap: the one admitted at
this frame start and the one admitted 28 cycles earlier.

Admission
---------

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
-----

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
----------------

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
------------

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
-------------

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
-------

The hand-back (``ub_valid``) comes in cycle 42 after the admitting frame
start, against a bound of 80. The last SRAM write of a sample is the SRAM A
write of stage 8 in cycle 40, against a bound of 84 (SRAM B's last is in
cycle 29, ``Pu`` in cycle 35).

Register file entries
---------------------

Entries are given to values by kind and stage parity, the same for every
sample. A value is read at most six cycles after it is written and the same
entry is written again no sooner than that, and two samples are 28 cycles
apart, so a sample never finds an entry still in use by the one before.

======= =================================================================
Entry   Holds
======= =================================================================
0       ``h`` of the current stage
1       ``c'`` of the current stage
2       ``g_m`` (``g_0 = d << 2``, and ``g_8 = d_w``)
3, 4    ``b'`` of stage m in entry ``3 + (m - 1) mod 2``
5, 6    ``f_m`` in entry ``5 + m mod 2`` (``f_0`` and ``u = f_8`` in 5)
7       ``hi16(w0)``
8       ``S``
9 to 15 unused
======= =================================================================

The stage buffer beside the register file holds ``k`` and ``P`` of four
stages, from the SRAM A read until the write of ``k'``. ``P`` is replaced
by ``Pn`` when the reciprocal is issued.
