# Release 2.5 layout settings, by stage

# Timing libraries
# Sign-off times with the platform's copy of the cell library (revision
# 0.1.3). The kit's revision 0.1.4 gives most input pins a capacitance range
# whose top end the timer takes for late paths, so every repair sized for
# paths that sign-off passes, and the ECO stage of 2.4 read -0.09 ns where
# sign-off read +0.125 ns. The SRAM views stay the kit's, which equal the
# copy that sign-off reads.
set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set slow_libs [list \
    $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set typical_libs [list \
    $platform_libs/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# Floorplan
# The die is the largest at aspect 1.5 within 2,384,000 um2 on the site and
# row grid, 1893.12 x 1258.74 um. The core margins and the halos are cut to
# what the wires need (specification, section Release 2.5 compact outline),
# and the 120 um channel keep-outs stay. The netlist's 1,203,416 um2 of
# cells and SRAMs fill 55.3% of the core.
set core_width 1782.24
set core_height 1220.94
set core_margin_west 30.24
set core_margin_east 80.64
set core_margin_y 18.9
set macro_halo 30.0
set core_utilization 0.553

# The die keeps aspect 1.5. The core's is 1.46, because the east margin,
# which carries lane 2's wires round lane 1's SRAM, is wider than the north
# and south ones, and the floorplan check holds the core to it.
set core_aspect 1.46

# Power grid
# The TopMetal1 straps sit half a pitch east of 2.4's place, so that none
# stands over the west end of the lane SRAMs, where the wires round lane 1's
# SRAM turn.
set top_strap_offset 51.4

# Spares
# Clusters sit 110 um apart, so that they keep 2.1's share of the cell area
# in the smaller core.
set spare_pitch 110.0

# Placement
set place_density 0.66
set datapath_padding 1
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
