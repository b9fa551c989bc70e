# Floorplan trial F: trial D with an 80 um east margin and two sites of padding on the lattice multipliers

# Floorplan
set core_width 1792.32
set core_height 1220.94
set core_margin_west 20.16
set core_margin_east 80.64
set core_margin_y 18.9
set macro_halo 20.0
set core_utilization 0.550
set region_utilization_limit 0.70

# Spares
set spare_pitch 110.0

# Placement
set place_density 0.66
set datapath_padding 2
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
