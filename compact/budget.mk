# Area budget and routing headroom of release 2.4's layout, or of another
# release's with BUDGET_FLOW and BUDGET_SETTINGS

BUDGET ?= build/compact/budget
BUDGET_FLOW ?= build/speed/flow
BUDGET_SETTINGS ?= build/speed/src/flow/settings.tcl
BUDGET_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUDGET_LEFS = $(BUDGET_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(BUDGET_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(BUDGET_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
BUDGET_DIE_UM2 := 2384000
HEADROOM_STAGES := 7_clock_tree 8_global_route

.PHONY: compact-area-budget compact-headroom

compact-area-budget:
	@mkdir -p $(BUDGET)
	$(PYTHON_EXE) compact/area_budget.py --flow $(BUDGET_FLOW) --lef $(BUDGET_LEFS) --target $(BUDGET_DIE_UM2) \
		--out $(BUDGET)/area.txt > $(BUDGET)/area.log
	@echo "area budget of $(TOP) in $(BUDGET)/area.txt"

# Global route
# The clock tree stage's layout is what the flow's global route reads, the
# global route stage's is the layout after its repairs.
$(BUDGET)/gcells_%.txt: $(BUDGET_FLOW)/%.def compact/headroom.tcl $(BUDGET_SETTINGS)
	@mkdir -p $(BUDGET)
	HEADROOM_SETTINGS=$(BUDGET_SETTINGS) HEADROOM_DEF=$< HEADROOM_GCELLS=$@ \
		$(OPENROAD) compact/headroom.tcl > $(BUDGET)/headroom_$*.log 2>&1 || { tail -20 $(BUDGET)/headroom_$*.log; exit 1; }

$(BUDGET)/headroom_%.txt: $(BUDGET)/gcells_%.txt compact/headroom.py compact/area_budget.py
	$(PYTHON_EXE) compact/headroom.py --gcells $< --floorplan $(BUDGET_FLOW)/1_floorplan.def --lef $(BUDGET_LEFS) \
		--out $@ > $(BUDGET)/headroom_$*.out

.SECONDARY: $(foreach stage,$(HEADROOM_STAGES),$(BUDGET)/gcells_$(stage).txt)

compact-headroom: $(foreach stage,$(HEADROOM_STAGES),$(BUDGET)/headroom_$(stage).txt)
	cat $^ > $(BUDGET)/headroom.txt
	@echo "routing headroom of $(TOP) in $(BUDGET)/headroom.txt"
