# Antenna repair on the routed database
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 10_eco

# Repair with margin
# Sign-off reads each SRAM input net with the pin's own Metal2 in its area,
# which the router's check leaves out, so a net that the router passed at a
# ratio of 168 read 213 there against the limit of 200. Every net within
# 30% of the limit is therefore repaired, and only those nets are routed
# again.
remove_fillers
repair_antennas $antenna_cell -ratio_margin 30
check_placement -verbose
detailed_route -output_drc $build/reports/antenna_drc.rpt -verbose 1
check_antennas

filler_placement $fill_cells
check_placement -verbose
check_supply
estimate_parasitics -placement
check_constraints
save_stage 11_antenna
