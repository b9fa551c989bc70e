# Faults that the spare check and the project's other own checks must
# catch on release 2.6's layout

# Spare check
[[fault]]
name = "spares_on_release_2_0_layout"
build = "cp build/3lane/flow/final.def build/reset/flow/final.def && cp build/3lane/flow/final.odb build/reset/flow/final.odb"
command = "make reset-check"
says = "the layout has no spare cells"
needs = ["build/3lane/flow/final.def", "build/3lane/flow/final.odb", "build/reset/flow/final.def", "build/reset/flow/final.odb", "build/reset/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/faults/remove_spare_cluster.py build/reset/flow/final.def 40"
command = "make reset-check"
says = "cluster 40 of the plan is missing"
needs = ["build/reset/flow/final.def", "build/reset/flow/final.odb", "build/reset/flow/reports/spare_plan.txt"]

[[fault]]
name = "spare_input_floating"
build = "python3 tests/faults/float_spare_input.py build/reset/flow/final.def spare_c040_nand0 A"
command = "make reset-check"
says = "spare_c040_nand0/A is floating"
needs = ["build/reset/flow/final.def", "build/reset/flow/final.odb", "build/reset/flow/reports/spare_plan.txt"]

# Scan shift
[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/reset/flow/final.v build/reset/flow/reports/scan_chains.txt --chain 0"
command = "make reset-scan"
says = "flops are on no chain"
needs = ["build/reset/flow/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/reset/flow/final.v build/reset/flow/reports/scan_chains.txt --chain 0"
command = "make reset-scan"
says = "shift run failed"
needs = ["build/reset/flow/final.v"]

# Unknowns after reset
[[fault]]
name = "bist_dout_without_reset"
build = "patch -p1 -i tests/faults/bist_dout_reset.patch"
command = "make reset-xcheck"
says = "bist_dout is xxxxxxxxxxxxxxxx"

# Floorplan and scan targets
[[fault]]
name = "output_pin_on_west_edge"
build = "python3 tests/faults/move_pin.py build/reset/flow/6_detail_place.def out_tvalid"
command = "make reset-floorplan-check"
says = "out_tvalid (west)"
needs = ["build/reset/flow/6_detail_place.def", "build/reset/flow/1_floorplan.def", "build/reset/flow/6_detail_place.odb"]

# Clock report
[[fault]]
name = "clock_delay_chain"
build = "make -f tests/faults/faults.mk clock-delay-chain FLOW=build/reset/flow"
command = "make reset-clocks"
says = "FAIL slow clk skew"
needs = ["build/reset/flow/final.odb", "build/reset/flow/final.spef"]

# Lattice region
[[fault]]
name = "register_file_flop_outside_region"
build = "python3 tests/faults/move_cell.py build/reset/flow/final.def 'u_lattice.u_rf.gen_entry[0].value[0]' 1500 279.72"
command = "make reset-region"
says = "cells outside the lattice region"
needs = ["build/reset/flow/final.def", "build/reset/flow/final.spef", "build/reset/flow/1_floorplan.def"]

# Path report between units
[[fault]]
name = "path_report_negative_slack"
build = "python3 tests/faults/scale_spef.py build/reset/flow/final.spef build/reset/flow/final.spef 20"
command = "make reset-paths RESET_PATHS_SPEF=build/reset/flow/final.spef"
says = "worst slack -"
needs = ["build/reset/flow/final.def", "build/reset/flow/final.spef"]

# Hand-off views
[[fault]]
name = "handoff_dropped_arc"
build = "python3 tests/faults/drop_lib_arc.py build/reset/handoff/kirriemuir_ec_typical.lib rx_tvalid"
command = "make reset-handoff-check"
says = "typical view has no setup arc at rx_tvalid"
needs = ["build/reset/handoff/kirriemuir_ec.lef", "build/reset/handoff/kirriemuir_ec.v", "build/reset/handoff/kirriemuir_ec_slow.lib", "build/reset/handoff/kirriemuir_ec_typical.lib", "build/reset/handoff/kirriemuir_ec_fast.lib", "build/reset/handoff/kirriemuir_ec_slow.spef", "build/reset/handoff/kirriemuir_ec_typical.spef", "build/reset/handoff/kirriemuir_ec_fast.spef", "build/reset/handoff/kirriemuir_ec_func.sdc", "build/reset/handoff/kirriemuir_ec_shift.sdc", "build/reset/handoff/constraints.sdc", "build/reset/handoff/check/kirriemuir_ec_slow.ports", "build/reset/handoff/check/kirriemuir_ec_typical.ports", "build/reset/handoff/check/kirriemuir_ec_fast.ports", "build/reset/flow/final.def"]

# Clock gate enables
[[fault]]
name = "gate_enable_negative_slack"
build = "python3 tests/faults/scale_spef.py build/reset/flow/final.spef build/reset/flow/final.spef 20"
command = "make reset-gates RESET_GATES_SPEF=build/reset/flow/final.spef"
says = "FAIL gates"
needs = ["build/reset/flow/final.def", "build/reset/flow/final.spef"]

# The bench's checks of the reset mends
[[fault]]
name = "status_request_cleared_by_core_reset"
build = "patch -p1 -i tests/faults/reset_status_request.patch"
command = "make reset-unit"
says = "ring_status_tb TEST FAIL"

[[fault]]
name = "bist_mode_cleared_by_core_reset"
build = "patch -p1 -i tests/faults/reset_bist_mode.patch"
command = "make reset-sim || { grep -h -m 1 -E 'ERROR|%Error' build/reset/verify/logs/*.log; false; }"
says = "access next to the A_BIST_EN change"
needs = ["build/reset/src/tests/cases/config.hex", "build/compact/src/tests/cases/config.hex", "build/speed/src/tests/cases/config.hex"]

[[fault]]
name = "lane_assertions_read_across_core_reset"
build = "patch -p1 -i tests/faults/reset_lane_assertion_history.patch"
command = "make reset-sim || { grep -h -m 1 -E 'ERROR|%Error' build/reset/verify/logs/*.log; false; }"
says = "Assertion failed in kirriemuir_ec_tb.dut.u_lane"
needs = ["build/reset/src/tests/cases/config.hex", "build/compact/src/tests/cases/config.hex", "build/speed/src/tests/cases/config.hex"]

[[fault]]
name = "bist_assertions_read_across_test_mode_pulse"
build = "patch -p1 -i tests/faults/reset_bist_assertion_history.patch"
command = "make reset-sim || { grep -h -m 1 -E 'ERROR|%Error' build/reset/verify/logs/*.log; false; }"
says = "Assertion failed in kirriemuir_ec_tb.dut.u_bist"
needs = ["build/reset/src/tests/cases/config.hex", "build/compact/src/tests/cases/config.hex", "build/speed/src/tests/cases/config.hex"]
