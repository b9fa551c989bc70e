# Floorplan trial E: trial D with 140 um channel keep-outs and lattice B at 0.88 of the core height

# Floorplan
set core_width 1812.48
set core_height 1220.94
set core_margin_west 20.16
set core_margin_east 60.48
set core_margin_y 18.9
set macro_halo 20.0
set channel_keepout 140.0
set lattice_b_height 0.88
set core_utilization 0.544
set region_utilization_limit 0.70

# Spares
set spare_pitch 110.0

# Placement
set place_density 0.66
set datapath_padding 1
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
