The kit's extra DRC rules
=========================

Whole sign-off runs leave out the kit's extra DRC rules
(``[decks] extra_rules = false``), which sign-off allows over 10,000 cells,
because they run on one core and add about half an hour. To see whether the
layout also keeps them, the drc check was run once with them, from a copy
of the configuration without that setting, on the signed-off GDS (the
layout of commit 336eef7)::

    signoff run <copy of signoff/kirriemuir_ec.toml without [decks]> --only drc

It passed in 2,133 s::

    PASS  drc          3 of 3 items passed, 2133 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database of the run (front end, back end, wells and the six
parts of the extra rules) is empty. The density rules were not run, and
the block has no metal fill of its own, so they stay open for the chip's
fill step.

Run 13
------

The same drc-only run, from a copy of the configuration without the
``[decks]`` table, on the GDS of run 13 (the layout that commit 02e550d
builds), passed in 2,889 s::

    PASS  drc          3 of 3 items passed, 2889 s
            pass deck: ran 862 KLayout rules; markers in .../drc
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty.

Release 1.1
-----------

The same drc-only run, from a copy of the 1.1 configuration whose setup
file lacks the ``[decks]`` table, on the GDS of run 15 (release 1.1, the
layout that commit 90a995c builds), passed in 1,880 s::

    PASS  drc          3 of 3 items passed, 1880 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 rules, and every marker database (front end, back end, wells
and the six parts of the extra rules) is empty.

Release 2.0
-----------

The same drc-only run, from a copy of the derivative's configuration whose
setup file lacks the ``[decks]`` table, on the GDS of run 17 (release 2.0,
the layout that commit 820799b builds), passed in 1,805 s::

    PASS  drc          3 of 3 items passed, 1805 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty.

Release 2.1
-----------

The same drc-only run, from a copy of the 2.1 configuration whose setup
file lacks the ``[decks]`` table, on the GDS of run 19 (release 2.1, the
layout that commit 98eaf39 builds), passed in 1,992 s::

    PASS  drc          3 of 3 items passed, 1992 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty, so the spare clusters and their tie cells add no
rule that the main deck leaves out.

Release 2.2
-----------

The same drc-only run, from a copy of the 2.2 configuration whose setup
file lacks the ``[decks]`` table and which plants no faults, on the GDS of
run 22 (release 2.2, the layout that commit 449b92b builds), passed in
2,147 s::

    PASS  drc          3 of 3 items passed, 2147 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty, so the new wires of the change add no rule that the
main deck leaves out.

Release 2.3
-----------

The same drc-only run, from a copy of the 2.3 configuration whose setup
file lacks the ``[decks]`` table and which plants no faults, on the GDS of
run 24 (release 2.3, final DEF 516094d8, which commit 12ea055 rebuilds),
passed in 2,388 s::

    PASS  drc          3 of 3 items passed, 2388 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty.

Release 2.4
-----------

The same drc-only run, from a copy of the 2.4 configuration whose setup
file lacks the ``[decks]`` table and which plants no faults, on the GDS of
run 29 (release 2.4, final DEF 33cb75c9, which commit 7c1ff53 rebuilds),
passed in 1,804 s::

    PASS  drc          3 of 3 items passed, 1804 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked

Every marker database (front end, back end, wells and the six parts of the
extra rules) is empty.
