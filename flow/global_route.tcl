# Global route, repairs on routed wires, antenna repair
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 7_clock_tree

# Routing capacity
# Routes keep most of Metal2 and half of Metal3 free for the pins, which
# the detailed router then reaches far sooner.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15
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
