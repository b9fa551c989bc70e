# Global placement, release 2.5
source flow/common.tcl
load_stage 3_power_grid

# Lattice multipliers and power accumulator
# The timing-driven placement packs these to 85-94% of 36 um bins, against
# 70% over the lattice region, and global routing overflowed across the
# middle of that cluster. Padding on each side of their cells
# spreads it. The units and the sites are set in compact/settings.tcl.
set datapath_cells [get_cells [lmap unit $padded_units {string cat $unit .*}]]
puts "Placement padding: [llength $datapath_cells] cells of $padded_units"
set_placement_padding -instances $datapath_cells -left $datapath_padding -right $datapath_padding

# The placer's own timing repairs are undone at the end, as in the released
# flow.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

check_supply
check_constraints
save_stage 4_global_place
