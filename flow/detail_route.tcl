# Fill, detailed route and antenna repair
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 8_global_route

# Fill
# Fill goes in before the route, so that the router sees every cell it has
# to keep clear of. Decap cells are left out: the kit's Metal1 spacing rule
# (M1.b) fails beside them.
filler_placement $fill_cells
check_placement -verbose
check_supply

# Route
detailed_route -output_drc $build/reports/detail_route_drc.rpt -verbose 1

# Antennas
# The router mends most antenna ratios itself. What it leaves gets diodes
# and a second route of the touched nets.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin 10
    check_placement -verbose
    check_supply
    detailed_route -output_drc $build/reports/detail_route_drc.rpt -verbose 1
    check_antennas
}

check_supply
estimate_parasitics -placement
check_constraints
save_stage 9_detail_route
