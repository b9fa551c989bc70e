# FREEZE ECO: timing repair on sign-off's parasitics of the ECO route
source eco/freeze/common.tcl
set ::clock_tree_built 1
load_stage_corners 14_route
set block [ord::get_db_block]
read_start

# Parasitics
# Sign-off extracts the slow corner with the largest wire values and the
# fast one with the smallest. The repair reads its files from a timing run
# of the routed ECO layout.
set parasitics $::env(FREEZE_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_corners

# Repairs
# Setup repair may size and buffer but removes, copies and restructures
# nothing, so that every 1.0 cell stays. Hold keeps the small margin that
# the 1.0 repair on sign-off's parasitics kept.
set before [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -skip_remap \
    -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 0.03
remove_fillers
legalize
refill
set rerouted [clear_changed_wires $before]
global_route -end_incremental
puts "Repair: [llength $rerouted] nets to route again"

# Route and antennas
detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    set before [net_pins]
    remove_fillers
    repair_antennas $antenna_cell -ratio_margin 10
    global_route -start_incremental
    legalize
    refill
    puts "Antennas: [llength [clear_changed_wires $before]] nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1
    check_antennas
}

check_placement -verbose
check_supply
estimate_parasitics -placement
check_constraints
report_moved $build/reports/eco_moved.txt
save_stage 15_repair
