# Release 2.4 layout settings, by stage

# Constraints
# The flow reads the 160 MHz constraints.
set sdc_file constraints/kirriemuir_ec_160.sdc

# Floorplan
# The outline stays 2.0's. The netlist at 6.25 ns has 1,203,416 um2 of cells
# and SRAMs at the floorplan, which fill 50.5% of it, and the floorplan
# check holds the layout to that.
set core_utilization 0.505
