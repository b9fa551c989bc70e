# Global route, repairs on routed wires, antenna repair, release 2.6
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 7_clock_tree

# Routing capacity
# Routes keep part of Metal2 and Metal3 free for the pins, which the
# detailed router then reaches far sooner. The reserve is less than the
# 0.65 and 0.5 that served smaller blocks, and Metal4's less than the other
# upper layers', because the north-south wires of the lattice all cross the
# band of lane 1's SRAM west of it, where the overflow lay.
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4 $metal4_adjustment
set_global_routing_layer_adjustment Metal5-$max_routing_layer $upper_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt

estimate_parasitics -global_routing
report_corners

# Timing repair on routed wires
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Full route
# The repairs resize thousands of cells here, and the incremental update
# that follows them leaves far more gcell edges over the adjusted capacity
# than a route from scratch does.
global_route -congestion_report_file $build/reports/congestion.rpt

# Antennas
# Diodes go where a wire's ratio comes within 30% of the rule's limit, so
# that the detailed route's own detours stay inside it.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

check_placement -verbose
check_supply
check_constraints
estimate_parasitics -global_routing
report_design_area
report_corners
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/global_route_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/global_route_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/global_route_electrical.txt

save_stage 8_global_route
