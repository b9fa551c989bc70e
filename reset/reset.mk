# Release 2.6: release 2.5 with the reset mends, synthesized and laid out
# again in 2.5's outline at 2.5's pins
#
# The copy is release 2.5's copy with reset/rtl.patch and the bench's new
# checks applied. Its flow is 2.5's with its own constraints, from a new
# synthesis whose clock gates are the RTL's alone (tools/synth_reset.tcl).

# Leave the including makefile its own default goal
RESET_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

ifeq ($(DERIVATIVE),)

RESET := build/reset
RESET_SRC := $(RESET)/src
RESET_FLOW := $(RESET)/flow
RESET_CONFIG := signoff/$(TOP)_3lane_160_reset.toml
RESET_SDC := constraints/$(TOP)_160_reset.sdc
RESET_PATCHES := $(wildcard reset/rtl.patch reset/model.patch reset/test.patch)
RESET_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(RESET_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna SDC=$(RESET_SDC) SYNTH_SCRIPT=tools/synth_reset.tcl SIM_PERIOD_NS=$(SPEED_PERIOD_NS) \
	REFERENCE_ASSERTIONS=ignore
RESET_PARASITICS := $(CURDIR)/$(RESET)/signoff_timing/parasitics

.PHONY: reset-source reset-synth reset-floorplan reset-place reset-clock-tree reset-global-route reset-route \
	reset-final reset-gds reset-signoff-run reset-timing

# The patched copy
reset-source: $(RESET_SRC)/design.json

$(RESET)/stamps/source: $(COMPACT)/stamps/source $(filter-out %/__pycache__,$(wildcard reset/*)) tools/synth_reset.tcl $(RESET_SDC) FORCE
	$(stamp)
$(RESET_SRC)/design.json: $(RESET)/stamps/source $(COMPACT_SRC)/design.json
	@rm -rf $(RESET)/src.new && mkdir -p $(RESET)/src.new
	@rsync -a $(COMPACT_SRC)/ $(RESET)/src.new/
	@for patch in $(RESET_PATCHES); do \
		patch -p1 -s -d $(RESET)/src.new -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#$(COMPACT_SRC)/#$(RESET_SRC)/#' $(RESET)/src.new/design.json $(RESET)/src.new/tb/kirriemuir_ec_tb.sv
	@! grep -q '$(COMPACT_SRC)' $(RESET)/src.new/design.json $(RESET)/src.new/tb/kirriemuir_ec_tb.sv
	@cp -r reset $(RESET)/src.new/
	@cp tools/synth_reset.tcl $(RESET)/src.new/tools/
	@cp reset/global_place.tcl $(RESET)/src.new/flow/global_place.tcl
	@cp reset/global_route.tcl $(RESET)/src.new/flow/global_route.tcl
	@cp $(RESET_SDC) $(RESET)/src.new/$(RESET_SDC)
	@sed -i 's#"sdc": \["$(SPEED_SDC)"\]#"sdc": ["$(RESET_SDC)"]#' $(RESET)/src.new/design.json
	@grep -q '"sdc": \["$(RESET_SDC)"\]' $(RESET)/src.new/design.json
	@{ echo; echo "# Release 2.6 (reset/settings.tcl)"; cat reset/settings.tcl; } >> $(RESET)/src.new/flow/settings.tcl
	@mkdir -p $(RESET_SRC) && rsync -a --delete --checksum $(RESET)/src.new/ $(RESET_SRC)/ && rm -rf $(RESET)/src.new
	@echo "patched copy in $(RESET_SRC): release 2.5's, $(notdir $(RESET_PATCHES)) and reset/"

# Synthesis and layout stages
reset-synth: reset-source
	$(RESET_MAKE) synth
reset-floorplan: reset-source
	$(RESET_MAKE) floorplan
reset-place: reset-source
	$(RESET_MAKE) place
reset-clock-tree: reset-source
	$(RESET_MAKE) clock-tree
reset-global-route: reset-source
	$(RESET_MAKE) global-route
reset-route: reset-source
	$(RESET_MAKE) detail-route

# Sign-off's parasitics of the routed layout, for the ECO stage
$(RESET_PARASITICS)/slow_1p08V_125C.spef $(RESET_PARASITICS)/fast_1p32V_m40C.spef &: $(RESET)/stamps/route-done
	$(RESET_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(RESET_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(RESET)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(RESET_PARASITICS)/slow_1p08V_125C.spef && test -f $(RESET_PARASITICS)/fast_1p32V_m40C.spef

$(RESET)/stamps/route-done: reset-route FORCE
	@sha256sum $(RESET_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

reset-final: $(RESET_PARASITICS)/slow_1p08V_125C.spef $(RESET_PARASITICS)/fast_1p32V_m40C.spef
	$(RESET_MAKE) final ECO_PARASITICS=$(RESET_PARASITICS)
reset-gds: reset-final
	$(RESET_MAKE) gds ECO_PARASITICS=$(RESET_PARASITICS)

reset-signoff-run: reset-gds
	signoff run $(RESET_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane_160_reset

# Sign-off's timing of the final layout alone, while working
reset-timing: reset-final
	signoff run $(RESET_CONFIG) --only slack --out $(RESET)/final_timing

# Hand-off views, with the ring register map, which 2.6 keeps from 2.2
RESET_REGISTERS := $(RESET)/handoff/$(TOP)_registers.csv
reset-handoff: reset-gds
	$(RESET_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(RESET_PARASITICS)
	python3 hold/registers.py --map hold/registers.csv --rtl $(RESET_SRC)/rtl/kirriemuir_ec_ring_node.v \
		--out $(RESET_REGISTERS)
reset-handoff-check: reset-source
	$(RESET_MAKE) handoff-check FLOW=$(CURDIR)/$(RESET_FLOW) HANDOFF=$(CURDIR)/$(RESET)/handoff
	python3 hold/registers.py --map $(RESET_REGISTERS) --rtl $(RESET_SRC)/rtl/kirriemuir_ec_ring_node.v
ifeq ($(FLOW),build/flow)
handoff: reset-handoff
endif

# The project's own checks
# As for releases 2.1 to 2.5, the checks read what the layout left by paths
# from the project's root and rebuild nothing, so that sign-off's planted
# faults reach them in its copy of the project.
RESET_ABS_FLOW := $(CURDIR)/$(RESET_FLOW)
RESET_CHECK_DEF ?= $(RESET_FLOW)/final.def
RESET_CHECK_LAYOUT ?= $(RESET_FLOW)/final.odb
reset-check: reset-source
	$(RESET_MAKE) spare-check FLOW=$(RESET_ABS_FLOW) SPARES_DEF=$(CURDIR)/$(RESET_CHECK_DEF) \
		SPARES_LAYOUT=$(CURDIR)/$(RESET_CHECK_LAYOUT)
reset-scan: reset-source
	$(RESET_MAKE) scan-shift NETLIST=$(RESET_ABS_FLOW)/final.v SCAN_REPORT=$(RESET_ABS_FLOW)/reports/scan_chains.txt
reset-xcheck: reset-source
	$(RESET_MAKE) xcheck
reset-clocks: reset-source
	CLOCK_SPEF=$(RESET_ABS_FLOW)/final.spef $(RESET_MAKE) clock-report FLOW=$(RESET_ABS_FLOW) \
		CLOCK_LAYOUT=$(RESET_ABS_FLOW)/final.odb
reset-region: reset-source
	cd $(RESET_SRC) && FLOW_BUILD=$(RESET_ABS_FLOW) PLACED_DEF=$(RESET_ABS_FLOW)/final.def \
		FLOOR_DEF=$(RESET_ABS_FLOW)/1_floorplan.def REGION_SPEF=$(RESET_ABS_FLOW)/final.spef \
		$(OPENROAD) scripts/region_report.tcl
reset-floorplan-check: reset-source
	cd $(RESET_SRC) && FLOW_BUILD=$(RESET_ABS_FLOW) FLOOR_DEF=$(RESET_ABS_FLOW)/1_floorplan.def \
		PLACED_DEF=$(RESET_ABS_FLOW)/6_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl
reset-equivalence: reset-source
	$(RESET_MAKE) equivalence-final ECO_PARASITICS=$(RESET_PARASITICS)
RESET_PATHS_SPEF ?= build/signoff/$(TOP)_3lane_160_reset/parasitics/slow_1p08V_125C.spef
reset-paths: reset-source
	cd $(RESET_SRC) && FLOW_BUILD=$(RESET_ABS_FLOW) PATHS_SPEF=$(CURDIR)/$(RESET_PATHS_SPEF) \
		$(OPENROAD) scripts/path_groups.tcl
# Setup slack of every clock gate's enable, at least +0.2 ns
RESET_GATES_SPEF ?= build/signoff/$(TOP)_3lane_160_reset/parasitics/slow_1p08V_125C.spef
reset-gates: reset-source
	cd $(RESET_SRC) && FLOW_BUILD=$(RESET_ABS_FLOW) GATES_SPEF=$(CURDIR)/$(RESET_GATES_SPEF) \
		$(OPENROAD) power/gates.tcl
reset-picture: reset-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(RESET_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_160_reset_layout.png

# The power breakdown at 6.25 ns, beside 2.5's
reset-breakdown: reset-source
	@$(MAKE) --no-print-directory reset-breakdown-run BREAKDOWN_PERIOD_NS=$(SPEED_PERIOD_NS) BREAKDOWN_SDC=$(RESET_SDC)
reset-breakdown-run:
	$(call power_breakdown,$(RESET_FLOW),$(RESET_SRC),$(RESET)/breakdown,Release 2.6,build/signoff/$(TOP)_3lane_160_reset/report.json)

# Slack by class on sign-off's timing of the final layout
reset-classes:
	$(call speed_classes,build/signoff/$(TOP)_3lane_160_reset,$(RESET)/classes/final)

# Bench runs of the copy at 6.25 ns
RESET_SIM_VARIABLES = SIM_RTL='$$(sort $$(wildcard $(RESET_SRC)/rtl/*.v))' \
	SIM_BENCH=$(RESET_SRC)/tb/kirriemuir_ec_tb.sv SIM_PERIOD_NS=$(SPEED_PERIOD_NS) \
	SIM_CELLS="$(RESET_SRC)/tb/cells/sg13g2_slgcp_1.v $(RESET_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
reset-sim: reset-source
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(RESET)/verify $(RESET_SIM_VARIABLES)
reset-sim-four-state: reset-source
	@$(MAKE) --no-print-directory sim-four-state SIM_FOUR_STATE_BUILD=$(RESET)/verify/four_state $(RESET_SIM_VARIABLES)

# Unit benches that 2.6 changes or adds, on the copy
RESET_UNIT := $(RESET)/unit
RESET_UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4
RESET_UNIT_RING := $(addprefix $(RESET_SRC)/rtl/kirriemuir_ec_,sync.v reset_sync.v ring_node.v ring_core.v ring.v)
reset-unit: reset-source
	@mkdir -p $(RESET_UNIT)
	$(RESET_UNIT_VERILATOR) --top-module ctrl_tb -Mdir $(RESET_UNIT)/ctrl_tb -o ctrl_tb \
		$(RESET_SRC)/tests/unit/ctrl_tb.sv $(RESET_SRC)/rtl/kirriemuir_ec_ctrl.v $(RESET_SRC)/rtl/kirriemuir_ec_bist.v \
		$(RESET_SRC)/rtl/kirriemuir_ec_clock_gate.v $(RESET_SRC)/tb/cells/sg13g2_slgcp_1.v \
		> $(RESET_UNIT)/ctrl_tb.log 2>&1 || { tail -20 $(RESET_UNIT)/ctrl_tb.log; exit 1; }
	$(RESET_UNIT_VERILATOR) --top-module ring_tb -Mdir $(RESET_UNIT)/ring_tb -o ring_tb \
		$(RESET_SRC)/tests/unit/ring_tb.sv $(RESET_UNIT_RING) \
		> $(RESET_UNIT)/ring_tb.log 2>&1 || { tail -20 $(RESET_UNIT)/ring_tb.log; exit 1; }
	$(RESET_UNIT_VERILATOR) --top-module ring_status_tb -Mdir $(RESET_UNIT)/ring_status_tb -o ring_status_tb \
		$(RESET_SRC)/tests/unit/ring_status_tb.sv $(RESET_UNIT_RING) \
		> $(RESET_UNIT)/ring_status_tb.log 2>&1 || { tail -20 $(RESET_UNIT)/ring_status_tb.log; exit 1; }
	$(RESET_UNIT_VERILATOR) --top-module core_reset_tb -Mdir $(RESET_UNIT)/core_reset_tb -o core_reset_tb \
		$(RESET_SRC)/tests/unit/core_reset_tb.sv $(RESET_SRC)/tb/cells/sg13g2_slgcp_1.v \
		$(RESET_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv $(RESET_SRC)/rtl/*.v \
		> $(RESET_UNIT)/core_reset_tb.log 2>&1 || { tail -20 $(RESET_UNIT)/core_reset_tb.log; exit 1; }
	@status=0; for test in ctrl_tb ring_tb ring_status_tb core_reset_tb; do \
		$(RESET_UNIT)/$$test/$$test > $(RESET_UNIT)/$$test.run.log 2>&1; \
		result=$$(grep -E '^TEST PASS' $(RESET_UNIT)/$$test.run.log | grep -v -E 'FAIL' | tail -n 1); \
		! grep -q -E '^TEST FAIL|%Error|Assertion failed' $(RESET_UNIT)/$$test.run.log || result=; \
		printf '%-14s %s\n' $$test "$${result:-TEST FAIL}"; \
		[ -n "$$result" ] || status=1; \
	done; exit $$status

# Release 2.5's RTL under 2.6's bench: the new checks must fail there
reset-bench-on-2-5: reset-source
	@rm -rf $(RESET)/before && mkdir -p $(RESET)/before
	@cp -r $(RESET_SRC)/tb $(RESET_SRC)/tests $(RESET)/before/
	@sed -i 's#$(RESET_SRC)/#$(RESET)/before/#' $(RESET)/before/tb/kirriemuir_ec_tb.sv
	@! $(MAKE) --no-print-directory sim SIM_BUILD=$(RESET)/before/verify \
		SIM_RTL='$$(sort $$(wildcard $(COMPACT_SRC)/rtl/*.v))' SIM_BENCH=$(RESET)/before/tb/kirriemuir_ec_tb.sv \
		SIM_PERIOD_NS=$(SPEED_PERIOD_NS) SIM_CELLS="$(RESET_SRC)/tb/cells/sg13g2_slgcp_1.v \
		$(RESET_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv" || \
		{ echo "release 2.5's RTL passes 2.6's bench"; exit 1; }
	@echo "release 2.5's RTL fails 2.6's bench, as it must"

# Mutants of the mended lines
reset-mutants: reset-source
	python3 $(RESET_SRC)/reset/mutants.py --build $(CURDIR)/$(RESET)/mutants --jobs 4

# Continuous integration: sign-off's function checks of the copy, the
# bench in four-state simulation, 2.5's RTL failing the new checks, and
# the unit benches. The mutants (about 18 minutes) run with sign-off.
.PHONY: reset-handoff reset-handoff-check reset-check reset-scan reset-xcheck reset-clocks reset-region \
	reset-floorplan-check reset-equivalence reset-paths reset-gates reset-picture reset-breakdown \
	reset-breakdown-run reset-classes reset-sim reset-sim-four-state reset-unit reset-bench-on-2-5 reset-mutants \
	ci-reset-function ci-reset-four-state ci-reset-before ci-reset-unit
ci-reset-function: reset-source
	signoff run $(RESET_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-reset-function
ci-reset-four-state: reset-sim-four-state
ci-reset-before: reset-bench-on-2-5
ci-reset-unit: reset-unit

endif

.DEFAULT_GOAL := $(RESET_PREVIOUS_GOAL)
