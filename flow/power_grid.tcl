# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, and Metal5 over the SRAMs
source flow/common.tcl
load_stage 2_scan_replace
set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails join the TopMetal1 straps by via stacks, and the straps are the
# block's supply pins. TopMetal2 is left to the chip. Metal5 runs along the
# rails, so its straps lie in the middle of a row, between two rails, and
# join the TopMetal1 straps alone. A Metal5 strap over a rail would need a
# via bar along the whole row, and one wider than 1.4 um comes too close to
# the stacks of the rails on either side, which the grid builder then drops
# (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# The grid builder's offset places a strap's centre line, not its edge. A
# strap offset by its edge sat 0.27 um from the rail below it, and the
# router found the rail's via stacks 0.18 um from it on Metal5.
add_pdn_stripe -grid core -layer Metal5 -width $core_strap_width -pitch $core_strap_pitch \
    -offset [expr {($core_strap_row + 0.5) * $row_height}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them.
# The grid keeps a margin of 1 um: with the SRAMs' own 40 um halos as its
# margin, the core grid stopped 80 um short of them and left the rails
# beside each halo without vias.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary -halo 1
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supply
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_power_grid
