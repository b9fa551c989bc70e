# Faults that each of the project's own checks must catch

[[fault]]
name = "scan_inputs_swapped"
build = "python3 tests/faults/swap_scan_inputs.py build/flow/final.v build/flow/reports/scan_chains.txt --chain 0"
command = "make scan-shift NETLIST=build/flow/final.v"
says = "flops are on no chain"
needs = ["build/flow/final.v"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/tie_scan_enable.py build/flow/final.v build/flow/reports/scan_chains.txt --chain 0"
command = "make scan-shift NETLIST=build/flow/final.v"
says = "shift run failed"
needs = ["build/flow/final.v"]

[[fault]]
name = "bist_dout_without_reset"
build = "patch -p1 -i tests/faults/bist_dout_reset.patch"
command = "make xcheck"
says = "bist_dout is xxxxxxxxxxxxxxxx"

[[fault]]
name = "output_pin_on_west_edge"
build = "python3 tests/faults/move_pin.py build/flow/6_detail_place.def out_tvalid"
command = "make check-floorplan PLACED=build/flow/6_detail_place.def"
says = "out_tvalid (west)"
needs = ["build/flow/6_detail_place.def", "build/flow/1_floorplan.def"]

[[fault]]
name = "clock_delay_chain"
build = "make -f tests/faults/faults.mk clock-delay-chain"
command = "make clock-report THREADS=4 CLOCK_LAYOUT=build/flow/final.odb"
says = "FAIL slow clk skew"
needs = ["build/flow/final.odb"]

[[fault]]
name = "register_file_flop_outside_region"
build = "python3 tests/faults/move_cell.py build/flow/6_detail_place.def 'u_lattice.u_rf.gen_entry[0].value[0]' 1500 279.72"
command = "make region-report PLACED=build/flow/6_detail_place.def"
says = "cells outside the lattice region"
needs = ["build/flow/6_detail_place.def"]

[[fault]]
name = "handoff_dropped_arc"
build = "python3 tests/faults/drop_lib_arc.py build/handoff/kirriemuir_ec_typical.lib rx_tvalid"
command = "make handoff-check"
says = "typical view has no setup arc at rx_tvalid"
needs = ["build/handoff/kirriemuir_ec.lef", "build/handoff/kirriemuir_ec.v", "build/handoff/kirriemuir_ec_slow.lib", "build/handoff/kirriemuir_ec_typical.lib", "build/handoff/kirriemuir_ec_fast.lib", "build/handoff/kirriemuir_ec_slow.spef", "build/handoff/kirriemuir_ec_typical.spef", "build/handoff/kirriemuir_ec_fast.spef", "build/handoff/kirriemuir_ec_func.sdc", "build/handoff/kirriemuir_ec_shift.sdc", "build/handoff/constraints.sdc", "build/handoff/check/kirriemuir_ec_slow.ports", "build/handoff/check/kirriemuir_ec_typical.ports", "build/handoff/check/kirriemuir_ec_fast.ports", "build/flow/final.def"]
