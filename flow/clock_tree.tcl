# Clock trees, timing repair at the slow and fast corners, legal placement
source flow/common.tcl
load_stage_corners 6_detail_place
set block [ord::get_db_block]

# Regions
# The regions have kept each unit in its place through placement. They go
# now, because the tree builder keeps its buffers out of a region, and the
# lattice's leaf buffers then landed up to 500 um from their flops, with
# over 1 ns of skew.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

# Root at the core centre
# clk enters on the south edge. One strong buffer at the core centre takes
# it from the pin, and the tree is built below that buffer, so that every
# sink is about the same distance from the root.
set core [$block getCoreArea]
set centre [list [microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
    [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
set root [insert_buffer -net clk -buffer_cell $clock_root_cell -location $centre \
    -buffer_name clk_root -net_name clk_tree]
set root_name [get_full_name $root]
set_dont_touch $root
puts "Clock tree: root $root_name at $centre"

# Trees
# The SRAM clock pins are sinks of the clk tree like the flops, and
# ring_clk gets its own tree from its pin.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
unset_dont_touch [get_cells $root_name]

# A clock with few sinks can be left without a buffer, which sign-off
# counts as no tree.
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name ${port}_buffer -net_name ${port}_buffered
        puts "Clock tree: $port had no buffer, one added"
    }
}
detailed_placement

# Constraints behind the tree
# Clocks are propagated from here on, and the port budgets count from the
# registers' mean clock arrival, which the constraints take from the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_latency -digits 3
report_corners

# Timing repair
# Hold is repaired with 0.1 ns in hand, which the SRAM inputs need: their
# hold times are long, and the delay cells for them go on the data, address
# and BIST pins.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

check_supply
check_constraints
estimate_parasitics -placement
report_design_area
report_corners
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/clock_tree_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $build/reports/clock_tree_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/clock_tree_electrical.txt

save_stage 7_clock_tree
