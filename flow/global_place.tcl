# Global placement
source flow/common.tcl
load_stage 3_power_grid

# The placer's own timing repairs are undone at the end, since the buffers
# it would keep join no region and land outside the lattice region. Repair
# after placement adds them where they belong.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

check_supply
check_constraints
save_stage 4_global_place
