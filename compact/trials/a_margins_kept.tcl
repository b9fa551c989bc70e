# Floorplan trial A: the compact die with 2.4's core margins

# Floorplan
set core_width 1731.84
set core_height 1152.90
set core_utilization 0.603
set region_utilization_limit 0.70

# Spares
set spare_pitch 110.0

# Placement
set place_density 0.72
set datapath_padding 1
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
