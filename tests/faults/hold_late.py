#!/usr/bin/env python3
"""Planted fault: the lane takes LANE_HOLD one edge late, at the end of the slot's second cycle."""

import sys

path = sys.argv[1]
text = open(path).read()
declaration = "  reg hold_slot;\n"
load = "    end else if (slot_start) begin\n      hold_slot <= lane_hold;\n"
if text.count(declaration) != 1 or text.count(load) != 1:
    sys.exit(f"hold_late: {path} has no single hold_slot load to move")
text = text.replace(declaration, declaration + "  reg slot_start_late;\n\n  always @(posedge clk) slot_start_late <= slot_start;\n")
text = text.replace(load, load.replace("(slot_start)", "(slot_start_late)"))
open(path, "w").write(text)
