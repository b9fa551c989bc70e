# FREEZE ECO: incremental route of the changed nets, and antennas
source eco/freeze/common.tcl
set ::clock_tree_built 1
load_stage_corners 13_scan_clock
set block [ord::get_db_block]
read_start

# Routing capacity as in 1.0
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 $metal4_adjustment
set_global_routing_layer_adjustment Metal5-$max_routing_layer $upper_adjustment

# Changed nets
# Repairs wait for sign-off's parasitics of this route (repair stage), so
# that no 1.0 cell changes for the sake of an estimate.
global_route -start_incremental
set rerouted [clear_changed_wires]
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
puts "Route: [llength $rerouted] nets to route again"
set report [open $build/reports/eco_rerouted.txt w]
puts $report [join [lsort $rerouted] \n]
close $report

# Route
check_placement -verbose
check_supply
detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1

# Antennas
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
    check_placement -verbose
    check_supply
    detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    check_antennas
}

check_supply
estimate_parasitics -placement
check_constraints
save_stage 14_route
