Clock tree
==========

The clk tree starts from one buffer at the core centre, which takes the
clock from its pin on the south edge. Leaf clusters have 8 sinks at most,
the tree's own skew is bounded at 0.25 ns, and the SRAM clock pins are
sinks like the flops. ring_clk has its own tree from its pin.

Cause
-----

The first tree had over 1 ns of skew at the slow corner: latency from
1,318 to 2,498 ps, skew 1,180 ps and a largest register clock slew of
622 ps, as the tree builder reported it (tools/log_excerpts.rst).

The late sinks were in the lattice, and their leaf buffers stood far from
them (``clkbuf_leaf_352`` at (412.8, 945.0) for a flop at (359.5, 404.5)).
Not one of the 1,048 clock buffers lay inside the lattice region: the tree
builder keeps its new cells out of a region whose members they are not.

Fix
---

The regions are removed at the start of the clock tree stage. They have
done their work by then, since every cell is placed.

Results
-------

From ``make clock-report`` (placement parasitics, each corner in its own
session, every register clock pin and both clock pins of each SRAM):

============ =========== ========== ========== =========
clk          Insertion   Skew       Limit      Sinks
============ =========== ========== ========== =========
First tree   2.62 ns     1.24 ns    2.7, 0.6   6,375
Slow         1.48 ns     0.27 ns    2.7, 0.6   6,379
Typical      0.99 ns     0.18 ns    2.7, 0.6   6,379
Fast         0.73 ns     0.14 ns    2.7, 0.6   6,379
============ =========== ========== ========== =========

The first row is the slow corner, counted before the SRAMs' BIST clock pins
were added to the report. ring_clk has 0.51 ns of insertion and 0.01 ns of
skew at the slow corner. The tree builder made 986 buffers for clk, below
the root buffer, with 136,900 um of wire, and 29 for ring_clk.

After the tree the port budgets count from the tree's mean arrival, and
timing is repaired at both corners with 0.1 ns of hold in hand. By the end
of the global route stage that has put in 1,339 hold cells, 1,160 of them
delay cells and 775 of them right at an SRAM pin. With placement
parasitics the clock tree stage ends at +0.57 ns (setup) and +0.17 ns
(hold) at the slow corner, and +2.67 ns and +0.07 ns at the fast one.

Check
-----

``CLOCK_MAX_SKEW=0.1 make clock-report`` fails at every corner, as it
should::

    FAIL slow clk skew 0.274 ns over 0.100 ns

Open
----

Insertion and skew have not been measured on extracted wires.
