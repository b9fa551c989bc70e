# Release 2.5's additions to the stages, in the copy's make

# The floorplan reads the pin list
$(FLOW)/stamps/floorplan: compact/pins.tcl compact/pins.txt

# Spare clusters sit on a lattice scaled with the core (compact/settings.tcl)
SPARE_PITCH ?= $(shell sed -n 's/^set spare_pitch \([0-9.]*\).*/\1/p' flow/settings.tcl)
$(FLOW)/stamps/spare_plan: flow/settings.tcl

# The ECO stage's setup repair
$(FLOW)/stamps/eco: compact/eco_setup.tcl compact/eco_hold.tcl
