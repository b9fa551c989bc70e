# Global placement, release 2.6
source flow/common.tcl
load_stage 3_power_grid

# Lattice multipliers and power accumulator
# Padded as in release 2.5 (compact/settings.tcl), since the timing-driven
# placement packs them past what global routing takes.
set datapath_cells [get_cells [lmap unit $padded_units {string cat $unit .*}]]
puts "Placement padding: [llength $datapath_cells] cells of $padded_units"
set_placement_padding -instances $datapath_cells -left $datapath_padding -right $datapath_padding

# Ring node region
# The ring node's registers have no timing pressure on ring_clk, and in
# 2.6's first layouts the placer spread up to a fifth of them over the
# lattice and the lanes, after the core-side registers that their crossing
# paths reach. That put spare ring flops in 34 clusters instead of 8 and
# ring wires round lattice B through the west margin. The node is held to
# the north band between lattice B's south edge and lane 0's SRAM, next to
# the ring pins, and other cells may join it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    switch -- [plain_name $inst] {
        u_lattice.u_lat_sram_b.u_macro { set lattice_b $inst }
        {u_lane[0].u_sram.u_macro} { set lane_0 $inst }
    }
}
set ring_x0 [$core xMin]
set ring_y0 [[$lattice_b getBBox] yMin]
set ring_x1 [expr {[[$lane_0 getBBox] xMin] - [dbu $macro_halo]}]
set ring_y1 [$core yMax]
set ring_region [odb::dbRegion_create $block ring]
$ring_region setRegionType INCLUSIVE
odb::dbBox_create $ring_region $ring_x0 $ring_y0 $ring_x1 $ring_y1
set ring_members 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[string match {u_ring.u_node.*} $name] || [string match {u_reset_sync_ring.*} $name]} {
        $ring_region addInst $inst
        incr ring_members
    }
}
puts [format "Ring region: %d cells in %.2f %.2f %.2f %.2f um" $ring_members \
    [microns $ring_x0] [microns $ring_y0] [microns $ring_x1] [microns $ring_y1]]

# The placer's own timing repairs are undone at the end, as in the released
# flow.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

check_supply
check_constraints
save_stage 4_global_place
