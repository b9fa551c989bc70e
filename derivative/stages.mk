# Stages of the derivative beyond the released ones, in the copy's make

$(FLOW)/stamps/antenna: $(FLOW)/10_eco.odb flow/antenna.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/11_antenna.odb: $(FLOW)/stamps/antenna
