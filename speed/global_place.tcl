# Global placement, release 2.4
source flow/common.tcl
load_stage 3_power_grid

# Lattice multipliers and power accumulator
# The timing-driven placement packs these to 85-94% of 36 um bins, against
# 70% over the lattice region, and global routing overflowed across the
# middle of that cluster. One site of padding on each side of their cells
# spreads it.
set datapath_cells [get_cells {u_lattice.u_cmul_0.* u_lattice.u_cmul_1.* u_lattice.u_power.*}]
puts "Placement padding: [llength $datapath_cells] cells of the lattice multipliers and power accumulator"
set_placement_padding -instances $datapath_cells -left 1 -right 1

# The placer's own timing repairs are undone at the end, as in the released
# flow.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

check_supply
check_constraints
save_stage 4_global_place
