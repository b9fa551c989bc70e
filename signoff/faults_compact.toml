# Faults that the spare check and the project's other own checks must
# catch on release 2.5's layout

# Spare check
[[fault]]
name = "spares_on_release_2_0_layout"
build = "cp build/3lane/flow/final.def build/compact/flow/final.def && cp build/3lane/flow/final.odb build/compact/flow/final.odb"
command = "make compact-check"
says = "the layout has no spare cells"
needs = ["build/3lane/flow/final.def", "build/3lane/flow/final.odb", "build/compact/flow/final.def", "build/compact/flow/final.odb", "build/compact/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py build/compact/flow/final.def 40"
command = "make compact-check"
says = "cluster 40 of the plan is missing"
needs = ["build/compact/flow/final.def", "build/compact/flow/final.odb", "build/compact/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/float_spare_input.py build/compact/flow/final.def spare_c040_nand0 A"
command = "make compact-check"
says = "spare_c040_nand0/A is floating"
needs = ["build/compact/flow/final.def", "build/compact/flow/final.odb", "build/compact/flow/reports/spare_plan.txt"]

# Scan shift
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/compact/flow/final.v build/compact/flow/reports/scan_chains.txt --chain 0"
command = "make compact-scan"
says = "flops are on no chain"
needs = ["build/compact/flow/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/compact/flow/final.v build/compact/flow/reports/scan_chains.txt --chain 0"
command = "make compact-scan"
says = "shift run failed"
needs = ["build/compact/flow/final.v"]

# Unknowns after reset
[[fault]]
name = "bist_dout_without_reset"
build = "patch -p1 -i tests/faults/bist_dout_reset.patch"
command = "make compact-xcheck"
says = "bist_dout is xxxxxxxxxxxxxxxx"

# Floorplan and scan targets
[[fault]]
name = "output_pin_on_west_edge"
build = "python3 tests/faults/move_pin.py build/compact/flow/6_detail_place.def out_tvalid"
command = "make compact-floorplan-check"
says = "out_tvalid (west)"
needs = ["build/compact/flow/6_detail_place.def", "build/compact/flow/1_floorplan.def", "build/compact/flow/6_detail_place.odb"]

# Clock report
[[fault]]
name = "clock_delay_chain"
build = "make -f tests/faults/faults.mk clock-delay-chain FLOW=build/compact/flow"
command = "make compact-clocks"
says = "FAIL slow clk skew"
needs = ["build/compact/flow/final.odb", "build/compact/flow/final.spef"]

# Lattice region
[[fault]]
name = "register_file_flop_outside_region"
build = "python3 tests/faults/move_cell.py build/compact/flow/final.def 'u_lattice.u_rf.gen_entry[0].value[0]' 1500 279.72"
command = "make compact-region"
says = "cells outside the lattice region"
needs = ["build/compact/flow/final.def", "build/compact/flow/final.spef", "build/compact/flow/1_floorplan.def"]

# Path report between units
[[fault]]
name = "path_report_negative_slack"
build = "python3 tests/faults/scale_spef.py build/compact/flow/final.spef build/compact/flow/final.spef 20"
command = "make compact-paths COMPACT_PATHS_SPEF=build/compact/flow/final.spef"
says = "worst slack -"
needs = ["build/compact/flow/final.def", "build/compact/flow/final.spef"]

# Hand-off views
[[fault]]
name = "handoff_dropped_arc"
build = "python3 tests/faults/drop_lib_arc.py build/compact/handoff/kirriemuir_ec_typical.lib rx_tvalid"
command = "make compact-handoff-check"
says = "typical view has no setup arc at rx_tvalid"
needs = ["build/compact/handoff/kirriemuir_ec.lef", "build/compact/handoff/kirriemuir_ec.v", "build/compact/handoff/kirriemuir_ec_slow.lib", "build/compact/handoff/kirriemuir_ec_typical.lib", "build/compact/handoff/kirriemuir_ec_fast.lib", "build/compact/handoff/kirriemuir_ec_slow.spef", "build/compact/handoff/kirriemuir_ec_typical.spef", "build/compact/handoff/kirriemuir_ec_fast.spef", "build/compact/handoff/kirriemuir_ec_func.sdc", "build/compact/handoff/kirriemuir_ec_shift.sdc", "build/compact/handoff/constraints.sdc", "build/compact/handoff/check/kirriemuir_ec_slow.ports", "build/compact/handoff/check/kirriemuir_ec_typical.ports", "build/compact/handoff/check/kirriemuir_ec_fast.ports", "build/compact/flow/final.def"]

# Clock gate enables
[[fault]]
name = "gate_enable_negative_slack"
build = "python3 tests/faults/scale_spef.py build/compact/flow/final.spef build/compact/flow/final.spef 20"
command = "make compact-gates COMPACT_GATES_SPEF=build/compact/flow/final.spef"
says = "FAIL gates"
needs = ["build/compact/flow/final.def", "build/compact/flow/final.spef"]
