# Release 2.3: release 2.2's function with clock gates, synthesized and
# laid out again
#
# The copy is release 2.1's copy with the 2.2 patches and power/rtl.patch
# applied, and the files of power/ added. Unlike 2.1, it synthesizes its
# own RTL. The layout is 2.1's flow with the spare stage, on 2.0's
# floorplan and outline.

# Leave the including makefile its own default goal
POWER_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

ifeq ($(DERIVATIVE),)

POWER := build/power
POWER_SRC := $(POWER)/src
POWER_FLOW := $(POWER)/flow
POWER_CONFIG := signoff/$(TOP)_3lane_power.toml
POWER_PATCHES := hold/rtl.patch hold/model.patch hold/test.patch power/rtl.patch $(wildcard power/test.patch)
POWER_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(POWER_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna
POWER_PARASITICS := $(CURDIR)/$(POWER)/signoff_timing/parasitics

.PHONY: power-source power-synth power-floorplan power-place power-clock-tree power-global-route \
	power-route power-final power-gds power-handoff power-handoff-check power-signoff-run power-check \
	power-scan power-xcheck power-clocks power-region power-floorplan-check power-equivalence power-paths \
	power-pins-check power-gates power-picture power-sim power-sim-four-state power-mutants power-hold-timing power-hold-timing-check hold-timing power-breakdown \
	power-breakdown-base

# The patched copy
# The 2.1 copy's design file and bench name their sources and cases by
# their place in build/3lane/src, which the copy changes to its own.
power-source: $(POWER_SRC)/design.json

$(POWER)/stamps/source: $(SPARES)/stamps/source $(wildcard hold/*.patch) $(filter-out %/__pycache__,$(wildcard power/*)) FORCE
	$(stamp)
$(POWER_SRC)/design.json: $(POWER)/stamps/source $(SPARES_SRC)/design.json
	@rm -rf $(POWER)/src.new && mkdir -p $(POWER)/src.new
	@rsync -a $(SPARES_SRC)/ $(POWER)/src.new/
	@for patch in $(POWER_PATCHES); do \
		patch -p1 -s -d $(POWER)/src.new -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#build/3lane/src/#build/power/src/#' $(POWER)/src.new/design.json $(POWER)/src.new/tb/kirriemuir_ec_tb.sv
	@sed -i -e 's#build/3lane/src#build/power/src#g' -e 's#"build", "3lane"#"build", "power"#g' \
		$(POWER)/src.new/scripts/hold_mutants.py
	@! grep -q '3lane' $(POWER)/src.new/design.json $(POWER)/src.new/tb/kirriemuir_ec_tb.sv \
		$(POWER)/src.new/scripts/hold_mutants.py
	@cp -r power $(POWER)/src.new/
	@sed -i 's#^place_pins -hor_layers .*#&\nsource power/pins.tcl#' $(POWER)/src.new/flow/floorplan.tcl
	@grep -q '^source power/pins.tcl$$' $(POWER)/src.new/flow/floorplan.tcl
	@{ echo; echo "# Release 2.3 (power/settings.tcl)"; cat power/settings.tcl; } >> $(POWER)/src.new/flow/settings.tcl
	@mkdir -p $(POWER_SRC) && rsync -a --delete --checksum $(POWER)/src.new/ $(POWER_SRC)/ && rm -rf $(POWER)/src.new
	@echo "patched copy in $(POWER_SRC): release 2.1's, $(notdir $(POWER_PATCHES)) and power/"

# The pins of 2.2, written again from its final DEF and compared with the
# committed list
power-pins-check: hold-final
	@mkdir -p $(POWER)/checks
	python3 power/pins.py --def $(HOLD_FLOW)/final.def --out $(POWER)/checks/pins.txt
	@cmp $(POWER)/checks/pins.txt power/pins.txt && echo "pins: the committed list is current" || \
		{ echo "pins: power/pins.txt differs from what power/pins.py writes"; exit 1; }

# Synthesis and layout stages
power-synth: power-source
	$(POWER_MAKE) synth
power-floorplan: power-source
	$(POWER_MAKE) floorplan
power-place: power-source
	$(POWER_MAKE) place
power-clock-tree: power-source
	$(POWER_MAKE) clock-tree
power-global-route: power-source
	$(POWER_MAKE) global-route
power-route: power-source
	$(POWER_MAKE) detail-route

# Sign-off's parasitics of the routed layout, for the ECO stage
$(POWER_PARASITICS)/slow_1p08V_125C.spef $(POWER_PARASITICS)/fast_1p32V_m40C.spef &: $(POWER)/stamps/route-done
	$(POWER_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(POWER_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(POWER)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(POWER_PARASITICS)/slow_1p08V_125C.spef && test -f $(POWER_PARASITICS)/fast_1p32V_m40C.spef

$(POWER)/stamps/route-done: power-route FORCE
	@sha256sum $(POWER_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

power-final: $(POWER_PARASITICS)/slow_1p08V_125C.spef $(POWER_PARASITICS)/fast_1p32V_m40C.spef
	$(POWER_MAKE) final ECO_PARASITICS=$(POWER_PARASITICS)
power-gds: power-final
	$(POWER_MAKE) gds ECO_PARASITICS=$(POWER_PARASITICS)

# Hand-off views, with the ring register map, which 2.3 keeps from 2.2
POWER_REGISTERS := $(POWER)/handoff/$(TOP)_registers.csv
power-handoff: power-gds
	$(POWER_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(POWER_PARASITICS)
	python3 hold/registers.py --map hold/registers.csv --rtl $(POWER_SRC)/rtl/kirriemuir_ec_ring_node.v \
		--out $(POWER_REGISTERS)
power-handoff-check: power-source
	$(POWER_MAKE) handoff-check FLOW=$(CURDIR)/$(POWER_FLOW) HANDOFF=$(CURDIR)/$(POWER)/handoff
	python3 hold/registers.py --map $(POWER_REGISTERS) --rtl $(POWER_SRC)/rtl/kirriemuir_ec_ring_node.v
ifeq ($(FLOW),build/flow)
handoff: power-handoff
endif

power-signoff-run: power-gds
	signoff run $(POWER_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane_power

# The project's own checks
# As for release 2.1, the checks read what the layout left by paths from
# the project's root and rebuild nothing, so that sign-off's planted faults
# reach them in its copy of the project.
POWER_ABS_FLOW := $(CURDIR)/$(POWER_FLOW)
POWER_CHECK_DEF ?= $(POWER_FLOW)/final.def
POWER_CHECK_LAYOUT ?= $(POWER_FLOW)/final.odb
power-check: power-source
	$(POWER_MAKE) spare-check FLOW=$(POWER_ABS_FLOW) SPARES_DEF=$(CURDIR)/$(POWER_CHECK_DEF) \
		SPARES_LAYOUT=$(CURDIR)/$(POWER_CHECK_LAYOUT)
power-scan: power-source
	$(POWER_MAKE) scan-shift NETLIST=$(POWER_ABS_FLOW)/final.v SCAN_REPORT=$(POWER_ABS_FLOW)/reports/scan_chains.txt
power-xcheck: power-source
	$(POWER_MAKE) xcheck
power-clocks: power-source
	CLOCK_SPEF=$(POWER_ABS_FLOW)/final.spef $(POWER_MAKE) clock-report FLOW=$(POWER_ABS_FLOW) \
		CLOCK_LAYOUT=$(POWER_ABS_FLOW)/final.odb
power-region: power-source
	cd $(POWER_SRC) && FLOW_BUILD=$(POWER_ABS_FLOW) PLACED_DEF=$(POWER_ABS_FLOW)/final.def \
		FLOOR_DEF=$(POWER_ABS_FLOW)/1_floorplan.def REGION_SPEF=$(POWER_ABS_FLOW)/final.spef \
		$(OPENROAD) scripts/region_report.tcl
power-floorplan-check: power-source
	cd $(POWER_SRC) && FLOW_BUILD=$(POWER_ABS_FLOW) FLOOR_DEF=$(POWER_ABS_FLOW)/1_floorplan.def \
		PLACED_DEF=$(POWER_ABS_FLOW)/6_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl
power-equivalence: power-source
	$(POWER_MAKE) equivalence-final ECO_PARASITICS=$(POWER_PARASITICS)
POWER_PATHS_SPEF ?= build/signoff/$(TOP)_3lane_power/parasitics/slow_1p08V_125C.spef
power-paths: power-source
	cd $(POWER_SRC) && FLOW_BUILD=$(POWER_ABS_FLOW) PATHS_SPEF=$(CURDIR)/$(POWER_PATHS_SPEF) \
		$(OPENROAD) scripts/path_groups.tcl
# Setup slack of every clock gate's enable, at least +0.2 ns
POWER_GATES_SPEF ?= build/signoff/$(TOP)_3lane_power/parasitics/slow_1p08V_125C.spef
power-gates: power-source
	cd $(POWER_SRC) && FLOW_BUILD=$(POWER_ABS_FLOW) GATES_SPEF=$(CURDIR)/$(POWER_GATES_SPEF) \
		$(OPENROAD) power/gates.tcl
power-picture: power-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(POWER_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_power_layout.png

# Bench runs of the copy
POWER_SIM_VARIABLES = SIM_RTL='$$(sort $$(wildcard $(POWER_SRC)/rtl/*.v))' \
	SIM_BENCH=$(POWER_SRC)/tb/kirriemuir_ec_tb.sv \
	SIM_CELLS="$(POWER_SRC)/tb/cells/sg13g2_slgcp_1.v $(POWER_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
power-sim: power-source
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(POWER)/verify $(POWER_SIM_VARIABLES)
power-sim-four-state: power-source
	@$(MAKE) --no-print-directory sim-four-state SIM_FOUR_STATE_BUILD=$(POWER)/verify/four_state $(POWER_SIM_VARIABLES)

# When a lane takes LANE_HOLD, timed at every offset from a slot start, on
# 2.2's lane and on 2.3's
LANE_HOLD_JOBS ?= 2
define lane_hold_run
	@mkdir -p $(2)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(LANE_HOLD_JOBS) --top-module lane_hold_tb \
	  -Mdir $(2) -o lane_hold_tb $(3) $(1)/../tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
	  $(1)/../tb/cells/sg13g2_slgcp_1.v $(1)/kirriemuir_ec_clock_gate.v \
	  $(1)/kirriemuir_ec_sram.v $(1)/kirriemuir_ec_lane.v tests/unit/lane_hold_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@status=0; $(2)/lane_hold_tb > $(2)/run.log 2>&1 || status=1; \
	grep -E '^(MISMATCH|INCOMPLETE|checked|UNIT)' $(2)/run.log || tail -n 5 $(2)/run.log; \
	grep -q '^UNIT PASS$$' $(2)/run.log || status=1; \
	! grep -q -E '^UNIT FAIL|%Error|%Fatal' $(2)/run.log || status=1; \
	exit $$status
endef
# The check alone reads the copy as it is, so that a planted fault in it
# stays.
hold-timing: hold-source
	$(call lane_hold_run,$(HOLD_SRC)/rtl,$(HOLD)/lane_hold)
power-hold-timing: power-source
	@$(MAKE) --no-print-directory power-hold-timing-check
power-hold-timing-check:
	$(call lane_hold_run,$(POWER_SRC)/rtl,$(POWER)/lane_hold,-DLANE_SCAN_EN)

# The power breakdown on the workload's activity: 2.3's final layout, and
# 2.2's for the comparison. The gate-level activity file is large and is
# removed once read.
define power_breakdown
	$(MAKE) --no-print-directory breakdown-activity breakdown-rtl-activity BREAKDOWN_NETLIST=$(1)/final.v \
		BREAKDOWN_BENCH=$(2)/tb BREAKDOWN_RTL="$(sort $(wildcard $(2)/rtl/*.v))" BREAKDOWN_OUT=$(3)
	python3 power/breakdown.py --def $(1)/final.def --netlist $(1)/final.v --spef $(1)/final.spef \
		--activity $(3)/gate.vcd --rtl-activity $(3)/rtl.vcd --out $(3) --title "$(4)" --sdc $(or $(BREAKDOWN_SDC),$(SDC)) \
		$(if $(wildcard $(5)),--signoff-report $(5))
	@rm -f $(3)/gate.vcd
endef
power-breakdown: power-source
	$(call power_breakdown,$(POWER_FLOW),$(POWER_SRC),$(POWER)/breakdown,Release 2.3,build/signoff/$(TOP)_3lane_power/report.json)
power-breakdown-base: hold-source
	$(call power_breakdown,$(HOLD_FLOW),$(HOLD_SRC),$(POWER)/breakdown_2_2,Release 2.2,build/signoff/$(TOP)_3lane_hold/report.json)

# Mutants of the new lines, against the bench with the assertions and the
# lockstep comparison with 2.2. Mutant 16 survives for the reason in
# Verification, section Mutants of 2.3, and any other outcome fails the
# step.
POWER_SURVIVORS ?= M16
power-mutants: power-source hold-source
	python3 $(POWER_SRC)/power/mutants.py --build $(CURDIR)/$(POWER)/mutants --jobs 5 \
		--survivors "$(POWER_SURVIVORS)" \
		--lockstep 'make --no-print-directory -o hold-source -o power-source power-lockstep LOCKSTEP_RTL={rtl} LOCKSTEP_BUILD={build} LOCKSTEP_JOBS=2'

# Continuous integration: sign-off's function checks, the bench in
# four-state simulation, the lockstep comparison with 2.2, the mutants of
# the new lines and the timing of LANE_HOLD at the lane
.PHONY: ci-power-function ci-power-four-state ci-power-lockstep ci-power-mutants ci-power-hold-timing
ci-power-function: power-source
	signoff run $(POWER_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-power-function
ci-power-four-state: power-sim-four-state
ci-power-lockstep: power-lockstep
ci-power-mutants: power-mutants
ci-power-hold-timing: power-hold-timing

endif

.DEFAULT_GOAL := $(POWER_PREVIOUS_GOAL)
