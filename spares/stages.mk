# The spare stage and the spare check, in the release 2.1 copy's make

$(FLOW)/stamps/spare_plan: $(FLOW)/1_floorplan.odb spares/plan.py spares/grid.py FORCE
	$(stamp)
$(FLOW)/reports/spare_plan.txt: $(FLOW)/stamps/spare_plan
	python3 spares/plan.py $(FLOW)/1_floorplan.def $@ --lef $(SPARES_LEFS) | tee $(FLOW)/logs/spare_plan.log

$(FLOW)/stamps/spares: $(FLOW)/4_global_place.odb $(FLOW)/reports/spare_plan.txt flow/spares.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/4_spares.odb: $(FLOW)/stamps/spares
$(FLOW)/stamps/scan_stitch: $(FLOW)/4_spares.odb

# Spare check
SPARES_DEF ?= $(FLOW)/final.def
SPARES_LAYOUT ?= $(FLOW)/final.odb
SPARES_TREE ?= --tree
SPARES_REPORT ?= $(FLOW)/reports/spares.txt
SPARES_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef

.PHONY: spare-check
spare-check:
	@test -f $(SPARES_DEF) && test -f $(SPARES_LAYOUT) && test -f $(FLOW)/reports/spare_plan.txt
	@SPARES_LAYOUT=$(SPARES_LAYOUT) SPARES_DONT_TOUCH=$(SPARES_REPORT).dont_touch \
		$(call layout_report,spares/dont_touch.tcl) > $(FLOW)/logs/spare_dont_touch.log 2>&1 || \
		{ tail -5 $(FLOW)/logs/spare_dont_touch.log; exit 1; }
	python3 spares/check.py --def $(SPARES_DEF) --lef $(SPARES_LEFS) --dont-touch $(SPARES_REPORT).dont_touch \
		--plan $(FLOW)/reports/spare_plan.txt $(SPARES_TREE) --report $(SPARES_REPORT)
