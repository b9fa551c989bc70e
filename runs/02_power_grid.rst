Power grid with Metal5 core straps
==================================

The grid has Metal1 rails, TopMetal1 straps (2.2 um every 75.6 um) that are
the block's supply pins, and a Metal5 grid over each SRAM (2.0 um every
15.12 um) that crosses the SRAMs' Metal4 supply pins. The core's Metal5
straps had been left out, because the grid builder stopped with PDN-0179.

Cause
-----

Metal5 runs horizontally, like the rails. Three placements were tried:

* A 2 um strap over a rail, joined to Metal1, gives a via bar along the
  whole row (``via1_2_1713120_220_1_4178``), which closes Metal2 to Metal4
  across the die at every strap.
* Without a Metal1 to Metal5 connection, a strap over a rail or between two
  rails stops the builder, which reports a Metal1 channel it can't repair
  from (60.48, 116.96) to (1773.60, 132.52) um on VSS
  (tools/log_excerpts.rst).

  Each channel lies round one Metal5 strap. The Metal5 landing of each
  rail's via stack to TopMetal1 comes too close to the strap, the builder
  drops those stacks, and the rails beside the strap are left unjoined.
* A strap in the middle of a row, between two rails, passes up to 1.4 um
  wide and fails at 1.6 um.

Fix
---

The core grid has Metal5 straps of 1.4 um every 75.6 um, in the middle of a
row, joined to the TopMetal1 straps only. The rails join TopMetal1 by their
own via stacks, as before.

Drop
----

``make ir-report`` runs the analysis at the typical corner with one source
every 10 um along each TopMetal1 pin, as the chip's straps would feed it.
Every net toggles once in ten clock periods, since the workload's activity
is not yet available. That gives 68.4 mW, of which the SRAMs take 23.6 mW.

=============================== ========= ========= ===========================
Layout                          VDD       VSS       Worst place
=============================== ========= ========= ===========================
Placed, no Metal5 core straps   0.35%     0.29%
Placed, Metal5 core straps      0.34%     0.22%     east end of a rail under
                                                    lane 1's halo
Global route stage              0.42%     0.34%
=============================== ========= ========= ===========================

The limit is 3% per rail. A rail end that runs past its last TopMetal1
strap, such as the 34 um at the east edge below lane 1, is the worst place.
We could not reproduce the earlier estimate of 8%, whose sources are not
recorded. With the block fed along its pins the Metal5 straps change little.
They would carry more if the chip fed the block at fewer points.

Check
-----

``IR_LIMIT_PCT=0.1`` makes the check fail, as it should::

    FAIL VDD worst drop 4.0 mV (0.34% of 1.20 V, limit 0.1%) from 2530 source points

Open
----

The drop has not been run with the workload's own activity, which is what
sign-off uses.
