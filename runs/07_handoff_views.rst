Hand-off views and their check
==============================

The hand-off check used to compare only the abstract and the timing views
with the RTL's ports, and to require the clock-to-output to fall from the
slow to the fast view. It said nothing about the netlist, the SPEF files or
the constraints, and nothing about whether a model's arcs were the block's.
The views now include the constraints of both modes, and the check reads
every view against the RTL's ports and sets each corner's model against the
block's own timing from the session that wrote it (integration notes,
section Views).

Good views
----------

The views were built into a folder of their own from the final layout
(``build/flow/final.*``, after the ECO, die and pins as in run 9). Another
run was building that layout at the time, so make was told not to remake
it::

    make -j 2 handoff HANDOFF=build/handoff_dev -o build/flow/final.def -o build/flow/final.gds

The six sessions took 48 s of wall time in all (slow 15 s, typical 15 s,
fast 12 s, the modes' constraints 3 s and 2 s, the abstract 1 s), and the
check 1.3 s. It printed::

    Abstract: 1874.40 x 1251.18 um, 334 signal pins, supplies VDD VSS
    Netlist: 334 ports
    Parasitics slow: 334 ports
    Parasitics typical: 334 ports
    Parasitics fast: 334 ports
    Constraints func: 334 ports named
    Constraints shift: 334 ports named
    PASS hand-off views
    Timing view slow: 334 pins
    Model slow: setup up to -0.078 ns, hold up to 0.774 ns, clock to output 1.592 to 2.398 ns
    Model against block, slow: largest differences setup 0.0000 ns (ref_tuser[1]), hold 0.0000 ns (rx_tdata[20]), latest 0.0006 ns (out_tdata[23]), earliest 0.0001 ns (out_tuser[0])
    PASS slow view, within 0.010 ns of the block

and the same three lines for the typical and fast views. The model's
figures and the largest difference from the block over the 54 stream
inputs and 27 stream outputs are:

======== ========= ========= ================= ============================
Corner   Setup,    Hold,     Clock-to-output   Largest difference (ps):
         most (ns) most (ns) (ns)              setup, hold, latest, earliest
======== ========= ========= ================= ============================
slow     -0.078    0.774     1.592 to 2.398    0.0, 0.0, 0.6, 0.1
typical  -0.070    0.515     1.020 to 1.523    0.0, 0.0, 0.4, 0.4
fast     -0.052    0.362     0.690 to 1.011    0.0, 0.0, 0.4, 0.1
======== ========= ========= ================= ============================

Between any two corners, hold differs by at least 83 ps and
clock-to-output by at least 330 ps at every port. Setup at some inputs
differs by under a picosecond, because the data and clock paths slow down
together, so it alone cannot tell the corners apart.

Bad views
---------

Each bad view was made in a copy of the good folder and checked there
with ``make handoff-check HANDOFF=<copy>``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad view
     - The check printed
   * - setup arc of ``rx_tvalid`` dropped from the typical view
       (``tests/faults/drop_lib_arc.py``)
     - ``FAIL typical view has no setup arc at rx_tvalid``
   * - slow view copied in as the typical one, its library renamed
     - 159 faults, the first ``FAIL typical view, setup at rx_tvalid:
       model -0.1934 ns, block -0.1516 ns``
   * - ``ring_node_id[3]`` renamed in the abstract
     - ``FAIL abstract lacks 1 ports of the RTL: {ring_node_id[3]}``
   * - ``scan_out`` declared an input in the netlist
     - ``FAIL netlist has scan_out[0] as input, the RTL as output``, and
       the same for each bit
   * - ``bist_din[7]`` renamed in the fast SPEF's port section
     - ``FAIL fast parasitics lacks 1 ports of the RTL: {bist_din[7]}``
   * - a load put on ``rx_tvalid`` in the func constraints
     - ``FAIL func constraints apply set_load to rx_tvalid, an input``
   * - ``out_tdata[3]`` renamed in the shift constraints
     - ``FAIL shift constraints name out_data[3], which is no port of the
       RTL``

Each failed the check, and make stopped with an error. The dropped arc
first went unseen: with all three corners loaded in one session, the
typical corner took the missing arc from the slow view, and the check
passed 9.5 ps off. Each corner's model is now checked in a session of its
own. The abstract, netlist, SPEF and constraints cases above were tried on
the views of the routed layout before the ECO, the others on the final
views.

Not checked
-----------

The GDS is copied and not compared with anything. The constraints'
reference pins are not looked up in the netlist. A pin group renamed
inside a bus of a Liberty view is not reported as a pin, because the bus
declares its bits, but the arcs that it carried are missed. Only the stream
ports' arcs are set against the block. Because the model and the block's
figures come from the same session, a fault in that session's setup, such
as a driver left in the constraints, would reach both alike, so the check
looks for ``set_driving_cell`` in those constraints by text.

Run 13
------

``make handoff`` rebuilt the views from the run 13 layout into
``build/handoff`` and the check passed again, with 334 ports in every view
and each model within a picosecond or two of the block::

    Model slow: setup up to -0.030 ns, hold up to 0.706 ns, clock to output 1.601 to 2.397 ns
    PASS slow view, within 0.010 ns of the block
    Model typical: setup up to -0.045 ns, hold up to 0.465 ns, clock to output 1.020 to 1.523 ns
    PASS typical view, within 0.010 ns of the block
    Model fast: setup up to -0.043 ns, hold up to 0.327 ns, clock to output 0.687 to 1.015 ns
    PASS fast view, within 0.010 ns of the block

The largest differences were 1.8 ps (earliest clock-to-output, slow),
0.9 ps (typical) and 0.5 ps (fast). The dropped-arc fault now runs in every
whole sign-off run (``signoff/faults.toml``), on a copy of these views.
