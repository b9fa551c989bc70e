# Faults that the spare check and the project's other own checks must
# catch on release 2.3's layout

# Spare check
[[fault]]
name = "spares_on_release_2_0_layout"
build = "cp build/3lane/flow/final.def build/power/flow/final.def && cp build/3lane/flow/final.odb build/power/flow/final.odb"
command = "make power-check"
says = "the layout has no spare cells"
needs = ["build/3lane/flow/final.def", "build/3lane/flow/final.odb", "build/power/flow/final.def", "build/power/flow/final.odb", "build/power/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py build/power/flow/final.def 40"
command = "make power-check"
says = "cluster 40 of the plan is missing"
needs = ["build/power/flow/final.def", "build/power/flow/final.odb", "build/power/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/float_spare_input.py build/power/flow/final.def spare_c040_nand0 A"
command = "make power-check"
says = "spare_c040_nand0/A is floating"
needs = ["build/power/flow/final.def", "build/power/flow/final.odb", "build/power/flow/reports/spare_plan.txt"]

# Scan shift
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/power/flow/final.v build/power/flow/reports/scan_chains.txt --chain 0"
command = "make power-scan"
says = "flops are on no chain"
needs = ["build/power/flow/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/power/flow/final.v build/power/flow/reports/scan_chains.txt --chain 0"
command = "make power-scan"
says = "shift run failed"
needs = ["build/power/flow/final.v"]

# Unknowns after reset
[[fault]]
name = "bist_dout_without_reset"
build = "patch -p1 -i tests/faults/bist_dout_reset.patch"
command = "make power-xcheck"
says = "bist_dout is xxxxxxxxxxxxxxxx"

# Floorplan and scan targets
[[fault]]
name = "output_pin_on_west_edge"
build = "python3 tests/faults/move_pin.py build/power/flow/6_detail_place.def out_tvalid"
command = "make power-floorplan-check"
says = "out_tvalid (west)"
needs = ["build/power/flow/6_detail_place.def", "build/power/flow/1_floorplan.def", "build/power/flow/6_detail_place.odb"]

# Clock report
[[fault]]
name = "clock_delay_chain"
build = "make -f tests/faults/faults.mk clock-delay-chain FLOW=build/power/flow"
command = "make power-clocks"
says = "FAIL slow clk skew"
needs = ["build/power/flow/final.odb", "build/power/flow/final.spef"]

# Lattice region
[[fault]]
name = "register_file_flop_outside_region"
build = "python3 tests/faults/move_cell.py build/power/flow/final.def 'u_lattice.u_rf.gen_entry[0].value[0]' 1500 279.72"
command = "make power-region"
says = "cells outside the lattice region"
needs = ["build/power/flow/final.def", "build/power/flow/final.spef", "build/power/flow/1_floorplan.def"]

# Path report between units
[[fault]]
name = "path_report_negative_slack"
build = "python3 tests/faults/scale_spef.py build/power/flow/final.spef build/power/flow/final.spef 20"
command = "make power-paths POWER_PATHS_SPEF=build/power/flow/final.spef"
says = "worst slack -"
needs = ["build/power/flow/final.def", "build/power/flow/final.spef"]

# Hand-off views
[[fault]]
name = "handoff_dropped_arc"
build = "python3 tests/faults/drop_lib_arc.py build/power/handoff/kirriemuir_ec_typical.lib rx_tvalid"
command = "make power-handoff-check"
says = "typical view has no setup arc at rx_tvalid"
needs = ["build/power/handoff/kirriemuir_ec.lef", "build/power/handoff/kirriemuir_ec.v", "build/power/handoff/kirriemuir_ec_slow.lib", "build/power/handoff/kirriemuir_ec_typical.lib", "build/power/handoff/kirriemuir_ec_fast.lib", "build/power/handoff/kirriemuir_ec_slow.spef", "build/power/handoff/kirriemuir_ec_typical.spef", "build/power/handoff/kirriemuir_ec_fast.spef", "build/power/handoff/kirriemuir_ec_func.sdc", "build/power/handoff/kirriemuir_ec_shift.sdc", "build/power/handoff/constraints.sdc", "build/power/handoff/check/kirriemuir_ec_slow.ports", "build/power/handoff/check/kirriemuir_ec_typical.ports", "build/power/handoff/check/kirriemuir_ec_fast.ports", "build/power/flow/final.def"]

# LANE_HOLD taken one edge late (mutant 20 of 2.2)
[[fault]]
name = "lane_hold_taken_late"
build = "python3 tests/faults/hold_late.py build/power/src/rtl/kirriemuir_ec_lane.v"
command = "make power-hold-timing-check"
says = "Assertion failed in lane_hold_tb"
needs = ["build/power/src/rtl/kirriemuir_ec_lane.v", "build/power/src/rtl/kirriemuir_ec_sram.v", "build/power/src/rtl/kirriemuir_ec_clock_gate.v", "build/power/src/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv", "build/power/src/tb/cells/sg13g2_slgcp_1.v"]

# Clock gate enables
[[fault]]
name = "gate_enable_negative_slack"
build = "python3 tests/faults/scale_spef.py build/power/flow/final.spef build/power/flow/final.spef 20"
command = "make power-gates POWER_GATES_SPEF=build/power/flow/final.spef"
says = "FAIL gates"
needs = ["build/power/flow/final.def", "build/power/flow/final.spef"]
