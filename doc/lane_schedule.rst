Lane schedule
=============

Every accepted received sample gives each lane one slot of 28 cycles. The
lanes run the slot in lockstep, all with the same carrier ``c`` and head
pointer ``h``. We count cycles of the slot from cycle 0, the cycle in which
``slot_start`` is high. A beat seen at port edge ``t`` is in the port
register after edge ``t``, and ``slot_start`` is high after edge ``t+1``, so
cycle ``k`` of the slot ends at edge ``t+2+k``.

SRAM schedule
-------------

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
----------------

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
----------------------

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
-------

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
``t+25``     ``v = (d << 15) - Y`` from the three lane sums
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
