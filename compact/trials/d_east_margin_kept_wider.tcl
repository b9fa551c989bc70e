# Floorplan trial D: narrow west, north and south margins, 60 um east margin, 20 um halos, 2.4's channels

# Floorplan
set core_width 1812.48
set core_height 1220.94
set core_margin_west 20.16
set core_margin_east 60.48
set core_margin_y 18.9
set macro_halo 20.0
set core_utilization 0.544
set region_utilization_limit 0.70

# Spares
set spare_pitch 110.0

# Placement
set place_density 0.66
set datapath_padding 1
set padded_units {u_lattice.u_cmul_0 u_lattice.u_cmul_1 u_lattice.u_power}
