# Release 2.5: release 2.4's function at 160 MHz in a compact outline
#
# The copy is release 2.4's copy with the files of compact/ added. Its
# floorplan takes the compact outline and 2.4's pins moved to it in the same
# order, and its spare plan is scaled to the smaller core.

# Leave the including makefile its own default goal
COMPACT_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

ifeq ($(DERIVATIVE),)

# Floorplan trials build in folders of their own, each with its own settings
COMPACT ?= build/compact
COMPACT_SETTINGS ?= compact/settings.tcl
COMPACT_SRC := $(COMPACT)/src
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_CONFIG := signoff/$(TOP)_3lane_160_compact.toml
COMPACT_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(COMPACT_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna SDC=$(SPEED_SDC) SYNTH_SCRIPT=tools/synth_160.tcl SIM_PERIOD_NS=$(SPEED_PERIOD_NS)
COMPACT_PARASITICS := $(CURDIR)/$(COMPACT)/signoff_timing/parasitics

.PHONY: compact-source compact-synth compact-floorplan compact-global-place compact-place compact-clock-tree \
	compact-global-route compact-route compact-final compact-gds compact-signoff-run compact-timing compact-pins \
	compact-pins-check

# The patched copy
# 2.4's copy carries 2.4's settings; compact/settings.tcl follows them. The
# floorplan reads compact/pins.txt in place of 2.2's pins, and the stage is
# redone when that list changes.
compact-source: $(COMPACT_SRC)/design.json

$(COMPACT)/stamps/source: $(SPEED)/stamps/source $(filter-out %/__pycache__ compact/trials,$(wildcard compact/*)) $(COMPACT_SETTINGS) FORCE
	$(stamp)
$(COMPACT_SRC)/design.json: $(COMPACT)/stamps/source $(SPEED_SRC)/design.json
	@rm -rf $(COMPACT)/src.new && mkdir -p $(COMPACT)/src.new
	@rsync -a $(SPEED_SRC)/ $(COMPACT)/src.new/
	@sed -i 's#build/speed/src/#$(COMPACT_SRC)/#' $(COMPACT)/src.new/design.json $(COMPACT)/src.new/tb/kirriemuir_ec_tb.sv
	@! grep -q 'build/speed' $(COMPACT)/src.new/design.json $(COMPACT)/src.new/tb/kirriemuir_ec_tb.sv
	@cp -r compact $(COMPACT)/src.new/
	@cp compact/global_place.tcl $(COMPACT)/src.new/flow/global_place.tcl
	@sed -i 's#^repair_timing -setup -setup_margin $$setup_margin$$#source compact/eco_setup.tcl#' $(COMPACT)/src.new/flow/eco.tcl
	@grep -q '^source compact/eco_setup.tcl$$' $(COMPACT)/src.new/flow/eco.tcl
	@sed -i 's#^repair_timing -hold -hold_margin 0.03$$#source compact/eco_hold.tcl#' $(COMPACT)/src.new/flow/eco.tcl
	@grep -q '^source compact/eco_hold.tcl$$' $(COMPACT)/src.new/flow/eco.tcl
	@sed -i 's#^source power/pins.tcl$$#source compact/pins.tcl#' $(COMPACT)/src.new/flow/floorplan.tcl
	@grep -q '^source compact/pins.tcl$$' $(COMPACT)/src.new/flow/floorplan.tcl
	@sed -i 's#^\(\tpython3 spares/plan.py $$(FLOW)/1_floorplan.def $$@\) #\1 --pitch $$(SPARE_PITCH) #' \
		$(COMPACT)/src.new/spares/stages.mk
	@grep -q -- '--pitch $$(SPARE_PITCH)' $(COMPACT)/src.new/spares/stages.mk
	@echo "include compact/stages.mk" >> $(COMPACT)/src.new/Makefile
	@{ echo; echo "# Release 2.5 ($(COMPACT_SETTINGS))"; cat $(COMPACT_SETTINGS); } >> $(COMPACT)/src.new/flow/settings.tcl
	@mkdir -p $(COMPACT_SRC) && rsync -a --delete --checksum $(COMPACT)/src.new/ $(COMPACT_SRC)/ && rm -rf $(COMPACT)/src.new
	@echo "patched copy in $(COMPACT_SRC): release 2.4's and compact/"

# Synthesis and layout stages
compact-synth: compact-source
	$(COMPACT_MAKE) synth
compact-floorplan: compact-source
	$(COMPACT_MAKE) floorplan
compact-global-place: compact-source
	$(COMPACT_MAKE) global-place
compact-place: compact-source
	$(COMPACT_MAKE) place
compact-clock-tree: compact-source
	$(COMPACT_MAKE) clock-tree
compact-global-route: compact-source
	$(COMPACT_MAKE) global-route
compact-route: compact-source
	$(COMPACT_MAKE) detail-route

# Pins of 2.4 moved to the compact floorplan, in the same order on the same
# sides, and the committed list compared with what the script writes
compact-pins: compact-floorplan
	python3 compact/pins.py --before $(SPEED_FLOW)/final.def --floorplan $(COMPACT_FLOW)/1_floorplan.def \
		--out compact/pins.txt
compact-pins-check: compact-floorplan
	@mkdir -p $(COMPACT)/checks
	python3 compact/pins.py --before $(SPEED_FLOW)/final.def --floorplan $(COMPACT_FLOW)/1_floorplan.def \
		--out $(COMPACT)/checks/pins.txt
	@cmp $(COMPACT)/checks/pins.txt compact/pins.txt && echo "pins: the committed list is current" || \
		{ echo "pins: compact/pins.txt differs from what compact/pins.py writes"; exit 1; }

# Sign-off's parasitics of the routed layout, for the ECO stage
$(COMPACT_PARASITICS)/slow_1p08V_125C.spef $(COMPACT_PARASITICS)/fast_1p32V_m40C.spef &: $(COMPACT)/stamps/route-done
	$(COMPACT_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(COMPACT_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(COMPACT)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(COMPACT_PARASITICS)/slow_1p08V_125C.spef && test -f $(COMPACT_PARASITICS)/fast_1p32V_m40C.spef

$(COMPACT)/stamps/route-done: compact-route FORCE
	@sha256sum $(COMPACT_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

compact-final: $(COMPACT_PARASITICS)/slow_1p08V_125C.spef $(COMPACT_PARASITICS)/fast_1p32V_m40C.spef
	$(COMPACT_MAKE) final ECO_PARASITICS=$(COMPACT_PARASITICS)
compact-gds: compact-final
	$(COMPACT_MAKE) gds ECO_PARASITICS=$(COMPACT_PARASITICS)

compact-signoff-run: compact-gds
	signoff run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane_160_compact

# Sign-off's timing of the final layout alone, while working
compact-timing: compact-final
	signoff run $(COMPACT_CONFIG) --only slack --out $(COMPACT)/final_timing

# Hand-off views, with the ring register map, which 2.5 keeps from 2.2
COMPACT_REGISTERS := $(COMPACT)/handoff/$(TOP)_registers.csv
compact-handoff: compact-gds
	$(COMPACT_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(COMPACT_PARASITICS)
	python3 hold/registers.py --map hold/registers.csv --rtl $(COMPACT_SRC)/rtl/kirriemuir_ec_ring_node.v \
		--out $(COMPACT_REGISTERS)
compact-handoff-check: compact-source
	$(COMPACT_MAKE) handoff-check FLOW=$(CURDIR)/$(COMPACT_FLOW) HANDOFF=$(CURDIR)/$(COMPACT)/handoff
	python3 hold/registers.py --map $(COMPACT_REGISTERS) --rtl $(COMPACT_SRC)/rtl/kirriemuir_ec_ring_node.v
ifeq ($(FLOW),build/flow)
handoff: compact-handoff
endif

# The project's own checks
# As for releases 2.1 to 2.4, the checks read what the layout left by paths
# from the project's root and rebuild nothing, so that sign-off's planted
# faults reach them in its copy of the project.
COMPACT_ABS_FLOW := $(CURDIR)/$(COMPACT_FLOW)
COMPACT_CHECK_DEF ?= $(COMPACT_FLOW)/final.def
COMPACT_CHECK_LAYOUT ?= $(COMPACT_FLOW)/final.odb
compact-check: compact-source
	$(COMPACT_MAKE) spare-check FLOW=$(COMPACT_ABS_FLOW) SPARES_DEF=$(CURDIR)/$(COMPACT_CHECK_DEF) \
		SPARES_LAYOUT=$(CURDIR)/$(COMPACT_CHECK_LAYOUT)
compact-scan: compact-source
	$(COMPACT_MAKE) scan-shift NETLIST=$(COMPACT_ABS_FLOW)/final.v SCAN_REPORT=$(COMPACT_ABS_FLOW)/reports/scan_chains.txt
compact-xcheck: compact-source
	$(COMPACT_MAKE) xcheck
compact-clocks: compact-source
	CLOCK_SPEF=$(COMPACT_ABS_FLOW)/final.spef $(COMPACT_MAKE) clock-report FLOW=$(COMPACT_ABS_FLOW) \
		CLOCK_LAYOUT=$(COMPACT_ABS_FLOW)/final.odb
compact-region: compact-source
	cd $(COMPACT_SRC) && FLOW_BUILD=$(COMPACT_ABS_FLOW) PLACED_DEF=$(COMPACT_ABS_FLOW)/final.def \
		FLOOR_DEF=$(COMPACT_ABS_FLOW)/1_floorplan.def REGION_SPEF=$(COMPACT_ABS_FLOW)/final.spef \
		$(OPENROAD) scripts/region_report.tcl
compact-floorplan-check: compact-source
	cd $(COMPACT_SRC) && FLOW_BUILD=$(COMPACT_ABS_FLOW) FLOOR_DEF=$(COMPACT_ABS_FLOW)/1_floorplan.def \
		PLACED_DEF=$(COMPACT_ABS_FLOW)/6_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl
compact-equivalence: compact-source
	$(COMPACT_MAKE) equivalence-final ECO_PARASITICS=$(COMPACT_PARASITICS)
COMPACT_PATHS_SPEF ?= build/signoff/$(TOP)_3lane_160_compact/parasitics/slow_1p08V_125C.spef
compact-paths: compact-source
	cd $(COMPACT_SRC) && FLOW_BUILD=$(COMPACT_ABS_FLOW) PATHS_SPEF=$(CURDIR)/$(COMPACT_PATHS_SPEF) \
		$(OPENROAD) scripts/path_groups.tcl
# Setup slack of every clock gate's enable, at least +0.2 ns
COMPACT_GATES_SPEF ?= build/signoff/$(TOP)_3lane_160_compact/parasitics/slow_1p08V_125C.spef
compact-gates: compact-source
	cd $(COMPACT_SRC) && FLOW_BUILD=$(COMPACT_ABS_FLOW) GATES_SPEF=$(CURDIR)/$(COMPACT_GATES_SPEF) \
		$(OPENROAD) power/gates.tcl
compact-picture: compact-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(COMPACT_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_160_compact_layout.png

# The power breakdown at 6.25 ns, with the clocks of the 160 MHz
# constraints, beside 2.4's
compact-breakdown: compact-source
	@$(MAKE) --no-print-directory compact-breakdown-run BREAKDOWN_PERIOD_NS=$(SPEED_PERIOD_NS) BREAKDOWN_SDC=$(SPEED_SDC)
compact-breakdown-run:
	$(call power_breakdown,$(COMPACT_FLOW),$(COMPACT_SRC),$(COMPACT)/breakdown,Release 2.5,build/signoff/$(TOP)_3lane_160_compact/report.json)

# Slack by class on sign-off's timing of the final layout
compact-classes:
	$(call speed_classes,build/signoff/$(TOP)_3lane_160_compact,$(COMPACT)/classes/final)

# Continuous integration: the flow through global placement on the compact
# floorplan, sign-off's early run on it, the floorplan check and
# equivalence of the netlist after placement
.PHONY: compact-handoff compact-handoff-check compact-check compact-scan compact-xcheck compact-clocks compact-region \
	compact-floorplan-check compact-equivalence compact-paths compact-gates compact-picture compact-breakdown \
	compact-breakdown-run compact-classes ci-compact-layout ci-compact-early ci-compact-floorplan ci-compact-equivalence
ci-compact-layout: compact-place
ci-compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_FLOW)/6_detail_place.def --out build/signoff/ci-compact-early
ci-compact-floorplan: compact-place
	$(MAKE) --no-print-directory compact-floorplan-check
ci-compact-equivalence: compact-place
	$(COMPACT_MAKE) equivalence

# Studies of release 2.4's layout: timer against sign-off, area and routing room
include compact/timer.mk
include compact/budget.mk

endif

.DEFAULT_GOAL := $(COMPACT_PREVIOUS_GOAL)
