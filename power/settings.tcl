# Release 2.3 layout settings, by stage

# Floorplan
# The outline stays 2.0's. The gated netlist has 1,179,080 um2 of cells and
# SRAMs at the floorplan, which fill 49.5% of it, and the floorplan check
# holds the layout to that.
set core_utilization 0.495
