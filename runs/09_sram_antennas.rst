Antennas at the SRAM pins
=========================

Nets that end on an SRAM input are the ones an antenna check can miss: the
router repairs only what the pin's abstract tells it about the gate behind
the pin, and the kit's KLayout deck takes any diffusion on the finished net
as its protection diode. This record covers both.

The SRAM's abstract
-------------------

The kit's abstract of ``RM_IHPSG13_1P_64x64_c2_bm_bist`` gives a gate area
on every input. All 278 inputs carry ``ANTENNAGATEAREA 0.20085`` on Metal2
in the OXIDE1 model, and the 64 outputs an ``ANTENNADIFFAREA``. The router
reads them. On the rebuilt run 9 layout, ``check_antennas -net`` on the net
into lane 0's ``A_ADDR[3]`` reported the SRAM pin with its ratios layer by
layer, ending at Metal5 with a cumulative area ratio of 150.22 against the
limit of 200 (tools/log_excerpts.rst). So the flow's repair already sees
these nets, and no run-time copy of the abstract with added gate areas was
made: it would have equalled the kit's. Sign-off reads the same abstract,
named under ``[[macro]]``.

The strict reading
------------------

``make antenna-strict`` (``scripts/strict_antenna.py``) runs a run-time copy
of the kit's antenna deck in which a layer's metal counts only until
diffusion joins the net at or below that layer, and the diode flag is never
set. Each of its three edits must match the kit's deck exactly once, or the
script stops.

It was first seen to fail on a probe written for it
(``tests/faults/antenna_probe.py``): an inverter input on a 400 um Metal2
wire whose driver joins only through Metal3. The strict reading gave 12
markers (Ant.b from Metal2 up, on both gate polygons). The kit's own reading
of the same GDS gave none, which is the case the strict reading is for.

================================== ========== ==========================
GDS                                Markers    Run
================================== ========== ==========================
probe                              12         strict reading
probe                              0          the kit's deck as shipped
run 9 rebuilt (commit fc720fa)     0          strict reading, 25 min
run 13, signed off                 0          strict reading, 30 min
run 15, release 1.1 (90a995c)      0          strict reading, 24 min
run 17, release 2.0 (820799b)      0          strict reading, 22 min
run 19, release 2.1 (98eaf39)      0          strict reading, 25 min
run 22, release 2.2 (449b92b)      0          strict reading, 23 min
run 24, release 2.3 (12ea055)      0          strict reading, 26 min
================================== ========== ==========================

With no marker left on any of these layouts there was nothing to repair, and no
marker stands with a ratio above 200. The reading is conservative in one
way: a layer's ratio, once counted, stays in the sums of the layers above
it even after diffusion has joined, so it can flag a net that the rule
passes, never the other way round.
