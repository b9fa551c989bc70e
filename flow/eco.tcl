# Timing repair on the routed database, on sign-off's parasitics
source flow/common.tcl
set ::clock_tree_built 1
load_stage_corners 9_detail_route
set block [ord::get_db_block]

# Parasitics
# Sign-off extracts the slow corner with the largest wire values and the
# fast one with the smallest, which the flow's own extraction does not.
# The repair reads its files from a timing run of the routed layout.
set parasitics $::env(ECO_PARASITICS)
read_spef -corner slow $parasitics/slow_1p08V_125C.spef
read_spef -corner fast $parasitics/fast_1p32V_m40C.spef
report_corners

# Repairs
# Cells that the repairs leave as they were are locked while the new and
# resized ones are legalized, so that no other cell moves.
remove_fillers
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# The repair times the layout on sign-off's own parasitics, so it keeps only
# a small hold margin. The 0.1 ns of the earlier stages padded 126 endpoints
# that sign-off passes with 756 delay cells.
repair_timing -hold -hold_margin 0.03
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
puts "ECO: $changed cells added or resized"

# Route and fill
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    repair_antennas $antenna_cell -ratio_margin 10
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    check_antennas
}
filler_placement $fill_cells
check_placement -verbose
check_supply
estimate_parasitics -placement
check_constraints
save_stage 10_eco
