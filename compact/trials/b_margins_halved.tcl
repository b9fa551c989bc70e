# Floorplan trial B: the compact die with half of 2.4's core margins

# Floorplan
set core_width 1802.40
set core_height 1205.82
set core_margin_west 30.24
set core_margin_east 60.48
set core_margin_y 26.46
set core_utilization 0.554
set region_utilization_limit 0.70

# Spares
set spare_pitch 110.0

# Placement
set place_density 0.68
set datapath_padding 1
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
