# Release 1.1, FREEZE: the patched copy of the sources

# Leave the including makefile its own default goal
FREEZE_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

FREEZE := build/freeze
FREEZE_SRC := $(FREEZE)/src
FREEZE_PATCHES := $(sort $(wildcard eco/freeze/*.patch))
FREEZE_INPUTS := $(RTL) $(wildcard tb/*.sv tb/cells/* tests/cases/* model/*.py) design.json $(FREEZE_PATCHES)

.PHONY: freeze-source

# The patched copy
# The 1.0 sources are copied as they are and the patches applied in name
# order, the RTL first. The copy is redone only when an input's content
# changes.
freeze-source: $(FREEZE_SRC)/design.json

$(FREEZE)/stamps/source: $(FREEZE_INPUTS) FORCE
	$(stamp)
$(FREEZE_SRC)/design.json: $(FREEZE)/stamps/source
	@rm -rf $(FREEZE_SRC) && mkdir -p $(FREEZE_SRC)
	@cp -r rtl tb tests model design.json $(FREEZE_SRC)/
	@rm -rf $(FREEZE_SRC)/model/__pycache__
	@for patch in $(FREEZE_PATCHES); do \
		patch -p1 -s -d $(FREEZE_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy in $(FREEZE_SRC): $(notdir $(FREEZE_PATCHES))"

# The ECO's own build runs the 1.0 rules for its final layout, views and
# checks in a make of its own with FLOW set to the ECO's folder. Its stages
# are defined only in the make of the 1.0 folder.
FREEZE_BASE := build/flow
FREEZE_FLOW := $(FREEZE)/flow
FREEZE_MAKE = $(MAKE) --no-print-directory FLOW=$(FREEZE_FLOW)
FREEZE_CONFIG := signoff/$(TOP)_freeze.toml

ifeq ($(FLOW),$(FREEZE_BASE))

# Synthesis of the patched copy, with the frozen script
FREEZE_RTL := $(addprefix $(FREEZE_SRC)/,$(RTL))
FREEZE_SCRIPTS := eco/freeze/common.tcl flow/settings.tcl flow/common.tcl
FREEZE_STAGE = @mkdir -p $(FREEZE_FLOW)/logs && echo "ECO stage $(basename $(notdir $@))" && \
	start=$$(date +%s) && $(1) $(call layout_script,$(FREEZE_FLOW),$(2)) && \
	echo "$(basename $(notdir $@)) $$(( $$(date +%s) - start )) s" >> $(FREEZE_FLOW)/logs/runtimes.txt

.PHONY: freeze-synth freeze-import freeze-place freeze-route freeze-final freeze-gds

freeze-synth: $(FREEZE_FLOW)/synth/$(TOP).v

$(FREEZE)/stamps/synth: $(FREEZE_SRC)/design.json tools/synth.tcl $(SDC) FORCE
	$(stamp)
$(FREEZE_FLOW)/synth/$(TOP).v: $(FREEZE)/stamps/synth
	@rm -rf $(@D) && mkdir -p $(@D) $(FREEZE_FLOW)/logs
	@echo "synthesis of the patched copy"
	@start=$$(date +%s); $(call synthesize,$(@D),$(FREEZE_RTL)) && \
		echo "synth $$(( $$(date +%s) - start )) s" >> $(FREEZE_FLOW)/logs/runtimes.txt

# Next-state cones of the changed registers, against the netlist of the
# 1.0 layout
$(FREEZE_FLOW)/cones.tcl: $(FREEZE_FLOW)/synth/$(TOP).v $(FREEZE_BASE)/final.def eco/freeze/cones.py eco/freeze/registers.txt
	python3 eco/freeze/cones.py --netlist $< --reference $(FREEZE_BASE)/final.v \
		--registers eco/freeze/registers.txt --out $@

# Layout stages on the 1.0 routed database
# The ECO keeps the 1.0 floorplan, whose DEF the floorplan and region
# checks read from the ECO's own folder.
freeze-import: $(FREEZE_FLOW)/11_import.odb
freeze-place: $(FREEZE_FLOW)/13_scan_clock.odb
freeze-route: $(FREEZE_FLOW)/15_repair.odb

$(FREEZE)/stamps/import: $(FREEZE_BASE)/final.def $(FREEZE_FLOW)/cones.tcl eco/freeze/import.tcl $(FREEZE_SCRIPTS) FORCE
	$(stamp)
$(FREEZE_FLOW)/11_import.odb: $(FREEZE)/stamps/import
	@mkdir -p $(FREEZE_FLOW)/reports && cp $(FREEZE_BASE)/1_floorplan.def $(FREEZE_FLOW)/1_floorplan.def
	$(call FREEZE_STAGE,FREEZE_START=$(FREEZE_BASE)/final.odb FREEZE_CONES=$(FREEZE_FLOW)/cones.tcl,eco/freeze/import.tcl)

$(FREEZE)/stamps/place: $(FREEZE_FLOW)/11_import.odb eco/freeze/place.tcl $(FREEZE_SCRIPTS) FORCE
	$(stamp)
$(FREEZE_FLOW)/12_place.odb: $(FREEZE)/stamps/place
	$(call FREEZE_STAGE,,eco/freeze/place.tcl)

$(FREEZE)/stamps/scan_clock: $(FREEZE_FLOW)/12_place.odb $(FREEZE_FLOW)/cones.tcl eco/freeze/scan_clock.tcl \
		$(FREEZE_SCRIPTS) FORCE
	$(stamp)
$(FREEZE_FLOW)/13_scan_clock.odb: $(FREEZE)/stamps/scan_clock
	$(call FREEZE_STAGE,FREEZE_CONES=$(FREEZE_FLOW)/cones.tcl,eco/freeze/scan_clock.tcl)

$(FREEZE)/stamps/route: $(FREEZE_FLOW)/13_scan_clock.odb eco/freeze/route.tcl $(FREEZE_SCRIPTS) $(SDC) FORCE
	$(stamp)
$(FREEZE_FLOW)/14_route.odb: $(FREEZE)/stamps/route
	$(call FREEZE_STAGE,,eco/freeze/route.tcl)

# Sign-off's parasitics of the ECO route, which the repair stage reads
FREEZE_PARASITICS := $(FREEZE)/signoff_timing/parasitics

$(FREEZE_PARASITICS)/slow_1p08V_125C.spef $(FREEZE_PARASITICS)/fast_1p32V_m40C.spef &: $(FREEZE_FLOW)/14_route.odb
	$(FREEZE_MAKE) $(FREEZE_FLOW)/final.def FINAL_STAGE=14_route
	signoff run $(FREEZE_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(FREEZE)/signoff_timing || echo "sign-off's timing fails before the repair"
	@test -f $(FREEZE_PARASITICS)/slow_1p08V_125C.spef && test -f $(FREEZE_PARASITICS)/fast_1p32V_m40C.spef

$(FREEZE)/stamps/repair: $(FREEZE_FLOW)/14_route.odb eco/freeze/repair.tcl $(FREEZE_SCRIPTS) $(SDC) \
		$(FREEZE_PARASITICS)/slow_1p08V_125C.spef $(FREEZE_PARASITICS)/fast_1p32V_m40C.spef FORCE
	$(stamp)
$(FREEZE_FLOW)/15_repair.odb: $(FREEZE)/stamps/repair
	$(call FREEZE_STAGE,FREEZE_PARASITICS=$(FREEZE_PARASITICS),eco/freeze/repair.tcl)

# The frozen table of the 1.1 sign-off configuration lists the cells that
# the ECO removed or moved, so it follows the layout. It is committed, and
# this step fails while the committed copy differs from the one it writes.
FREEZE_FROZEN := signoff/$(TOP)_freeze_frozen.toml
.PHONY: freeze-frozen-table
freeze-frozen-table: $(FREEZE_FLOW)/15_repair.odb
	python3 eco/freeze/frozen_table.py --removed $(FREEZE_FLOW)/reports/eco_removed.txt \
		--moved $(FREEZE_FLOW)/reports/eco_moved.txt --out $(FREEZE_FLOW)/reports/frozen.toml
	@cmp -s $(FREEZE_FLOW)/reports/frozen.toml $(FREEZE_FROZEN) || \
		{ echo "$(FREEZE_FROZEN) differs from $(FREEZE_FLOW)/reports/frozen.toml"; exit 1; }

# Final layout, GDS and picture, by the 1.0 rules in the ECO's folder
freeze-final: freeze-frozen-table
	$(FREEZE_MAKE) $(FREEZE_FLOW)/final.def FINAL_STAGE=15_repair

freeze-gds: freeze-final
	$(FREEZE_MAKE) $(FREEZE_FLOW)/final.gds FINAL_STAGE=15_repair

# Hand-off views of 1.1, by the 1.0 rules
# make handoff builds and checks both releases' views: the 1.1 views are a
# prerequisite added here, since the hand-off rules of 1.0 stay as released.
FREEZE_HANDOFF := build/handoff_freeze
freeze-handoff: freeze-gds
	$(FREEZE_MAKE) handoff HANDOFF=$(FREEZE_HANDOFF) FINAL_STAGE=15_repair
handoff: freeze-handoff

# Sign-off and the project's own checks on the ECO layout
.PHONY: freeze-handoff freeze-signoff-run freeze-scan freeze-xcheck freeze-clocks freeze-region \
	freeze-floorplan freeze-equivalence freeze-picture

freeze-signoff-run: freeze-gds
	signoff run $(FREEZE_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_freeze

freeze-scan: freeze-final
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FREEZE_FLOW)/final.v \
		SCAN_REPORT=$(FREEZE_FLOW)/reports/scan_chains.txt CHECKS_BUILD=$(FREEZE)/checks

freeze-xcheck: freeze-source
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(FREEZE_RTL)" XCHECK_BUILD=$(FREEZE)/checks/xcheck \
		XCHECK_BENCH=$(FREEZE_SRC)/tests/xcheck/xcheck_tb.sv

freeze-clocks: freeze-final
	CLOCK_SPEF=$(FREEZE_FLOW)/final.spef $(FREEZE_MAKE) clock-report CLOCK_LAYOUT=$(FREEZE_FLOW)/final.odb

freeze-region: freeze-final
	$(FREEZE_MAKE) region-report PLACED=$(FREEZE_FLOW)/final.odb PLACED_DEF=$(FREEZE_FLOW)/final.def \
		REGION_PARASITICS=REGION_SPEF=$(FREEZE_FLOW)/final.spef

freeze-floorplan: freeze-final
	$(FREEZE_MAKE) check-floorplan PLACED=$(FREEZE_FLOW)/final.odb PLACED_DEF=$(FREEZE_FLOW)/final.def

freeze-equivalence: freeze-final
	$(FREEZE_MAKE) equivalence-final RTL="$(FREEZE_RTL)" FINAL_STAGE=15_repair

freeze-picture: freeze-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(FREEZE_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_freeze_layout.png LAYOUT_BASE=$(FREEZE_FLOW)/reports/start_cells.txt

endif

.DEFAULT_GOAL := $(FREEZE_PREVIOUS_GOAL)
