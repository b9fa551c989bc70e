# Release 2.4: release 2.3's function at 160 MHz, synthesized and laid out
# again in 2.3's outline, with 2.1's spare stage and 2.2's pins
#
# The copy is release 2.3's copy with speed/rtl.patch applied and the files
# of speed/ added. Its design file gives the core clock 6.25 ns, and its
# flow reads the 160 MHz constraints.

# Leave the including makefile its own default goal
SPEED_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

ifeq ($(DERIVATIVE),)

SPEED := build/speed
SPEED_SRC := $(SPEED)/src
SPEED_FLOW := $(SPEED)/flow
SPEED_CONFIG := signoff/$(TOP)_3lane_160.toml
SPEED_SDC := constraints/$(TOP)_160.sdc
SPEED_PERIOD_NS := 6.25
SPEED_PATCHES := $(wildcard speed/rtl.patch speed/model.patch) speed/test.patch
SPEED_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(SPEED_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna SDC=$(SPEED_SDC) SYNTH_SCRIPT=tools/synth_160.tcl SIM_PERIOD_NS=$(SPEED_PERIOD_NS)
SPEED_PARASITICS := $(CURDIR)/$(SPEED)/signoff_timing/parasitics

.PHONY: speed-source speed-synth speed-floorplan speed-place speed-clock-tree speed-global-route speed-route \
	speed-final speed-gds speed-signoff-run speed-timing speed-base-timing speed-classes speed-base-classes

# The patched copy
# 2.3's copy carries 2.3's settings and pins; the copy adds speed/ and its
# settings after them, and renames its paths from build/power to its own.
speed-source: $(SPEED_SRC)/design.json

$(SPEED)/stamps/source: $(POWER)/stamps/source $(SPEED_SDC) $(filter-out %/__pycache__,$(wildcard speed/*)) FORCE
	$(stamp)
$(SPEED_SRC)/design.json: $(SPEED)/stamps/source $(POWER_SRC)/design.json
	@rm -rf $(SPEED)/src.new && mkdir -p $(SPEED)/src.new
	@rsync -a $(POWER_SRC)/ $(SPEED)/src.new/
	@for patch in $(SPEED_PATCHES); do \
		patch -p1 -s -d $(SPEED)/src.new -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#build/power/src/#build/speed/src/#' $(SPEED)/src.new/design.json $(SPEED)/src.new/tb/kirriemuir_ec_tb.sv
	@sed -i 's#"period_ns": 7.142, "target_ns": 7.142#"period_ns": $(SPEED_PERIOD_NS), "target_ns": $(SPEED_PERIOD_NS)#' \
		$(SPEED)/src.new/design.json
	@grep -q '"port": "clk", "period_ns": $(SPEED_PERIOD_NS), "target_ns": $(SPEED_PERIOD_NS)' $(SPEED)/src.new/design.json
	@! grep -q 'build/power' $(SPEED)/src.new/design.json $(SPEED)/src.new/tb/kirriemuir_ec_tb.sv
	@cd $(SPEED)/src.new && python3 model/cases.py --release 2.2 --period $(SPEED_PERIOD_NS) --out tests/cases config \
		> $(CURDIR)/$(SPEED)/cases.log || { cat $(CURDIR)/$(SPEED)/cases.log; exit 1; }
	@cp -r speed $(SPEED)/src.new/
	@cp $(SPEED_SDC) $(SPEED)/src.new/$(SPEED_SDC)
	@cp speed/global_place.tcl $(SPEED)/src.new/flow/global_place.tcl
	@sed -i 's#^global_route -start_incremental$$#&\nsource speed/region_return.tcl#' $(SPEED)/src.new/flow/eco.tcl
	@grep -q '^source speed/region_return.tcl$$' $(SPEED)/src.new/flow/eco.tcl
	@sed -i 's#"sdc": \["constraints/kirriemuir_ec.sdc"\]#"sdc": ["$(SPEED_SDC)"]#' $(SPEED)/src.new/design.json
	@grep -q '"sdc": \["$(SPEED_SDC)"\]' $(SPEED)/src.new/design.json
	@{ echo; echo "# Release 2.4 (speed/settings.tcl)"; cat speed/settings.tcl; } >> $(SPEED)/src.new/flow/settings.tcl
	@mkdir -p $(SPEED_SRC) && rsync -a --delete --checksum $(SPEED)/src.new/ $(SPEED_SRC)/ && rm -rf $(SPEED)/src.new
	@echo "patched copy in $(SPEED_SRC): release 2.3's, $(notdir $(SPEED_PATCHES)) and speed/"

# Synthesis and layout stages
speed-synth: speed-source
	$(SPEED_MAKE) synth
speed-floorplan: speed-source
	$(SPEED_MAKE) floorplan
speed-place: speed-source
	$(SPEED_MAKE) place
speed-clock-tree: speed-source
	$(SPEED_MAKE) clock-tree
speed-global-route: speed-source
	$(SPEED_MAKE) global-route
speed-route: speed-source
	$(SPEED_MAKE) detail-route

# Sign-off's parasitics of the routed layout, for the ECO stage
$(SPEED_PARASITICS)/slow_1p08V_125C.spef $(SPEED_PARASITICS)/fast_1p32V_m40C.spef &: $(SPEED)/stamps/route-done
	$(SPEED_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(SPEED_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(SPEED)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(SPEED_PARASITICS)/slow_1p08V_125C.spef && test -f $(SPEED_PARASITICS)/fast_1p32V_m40C.spef

$(SPEED)/stamps/route-done: speed-route FORCE
	@sha256sum $(SPEED_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

speed-final: $(SPEED_PARASITICS)/slow_1p08V_125C.spef $(SPEED_PARASITICS)/fast_1p32V_m40C.spef
	$(SPEED_MAKE) final ECO_PARASITICS=$(SPEED_PARASITICS)
speed-gds: speed-final
	$(SPEED_MAKE) gds ECO_PARASITICS=$(SPEED_PARASITICS)

speed-signoff-run: speed-gds
	signoff run $(SPEED_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane_160

# Hand-off views, with the ring register map, which 2.4 keeps from 2.2
SPEED_REGISTERS := $(SPEED)/handoff/$(TOP)_registers.csv
speed-handoff: speed-gds
	$(SPEED_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(SPEED_PARASITICS)
	python3 hold/registers.py --map hold/registers.csv --rtl $(SPEED_SRC)/rtl/kirriemuir_ec_ring_node.v \
		--out $(SPEED_REGISTERS)
speed-handoff-check: speed-source
	$(SPEED_MAKE) handoff-check FLOW=$(CURDIR)/$(SPEED_FLOW) HANDOFF=$(CURDIR)/$(SPEED)/handoff
	python3 hold/registers.py --map $(SPEED_REGISTERS) --rtl $(SPEED_SRC)/rtl/kirriemuir_ec_ring_node.v
ifeq ($(FLOW),build/flow)
handoff: speed-handoff
endif

# The project's own checks
# As for releases 2.1 to 2.3, the checks read what the layout left by paths from
# the project's root and rebuild nothing, so that sign-off's planted faults
# reach them in its copy of the project.
SPEED_ABS_FLOW := $(CURDIR)/$(SPEED_FLOW)
SPEED_CHECK_DEF ?= $(SPEED_FLOW)/final.def
SPEED_CHECK_LAYOUT ?= $(SPEED_FLOW)/final.odb
speed-check: speed-source
	$(SPEED_MAKE) spare-check FLOW=$(SPEED_ABS_FLOW) SPARES_DEF=$(CURDIR)/$(SPEED_CHECK_DEF) \
		SPARES_LAYOUT=$(CURDIR)/$(SPEED_CHECK_LAYOUT)
speed-scan: speed-source
	$(SPEED_MAKE) scan-shift NETLIST=$(SPEED_ABS_FLOW)/final.v SCAN_REPORT=$(SPEED_ABS_FLOW)/reports/scan_chains.txt
speed-xcheck: speed-source
	$(SPEED_MAKE) xcheck
speed-clocks: speed-source
	CLOCK_SPEF=$(SPEED_ABS_FLOW)/final.spef $(SPEED_MAKE) clock-report FLOW=$(SPEED_ABS_FLOW) \
		CLOCK_LAYOUT=$(SPEED_ABS_FLOW)/final.odb
speed-region: speed-source
	cd $(SPEED_SRC) && FLOW_BUILD=$(SPEED_ABS_FLOW) PLACED_DEF=$(SPEED_ABS_FLOW)/final.def \
		FLOOR_DEF=$(SPEED_ABS_FLOW)/1_floorplan.def REGION_SPEF=$(SPEED_ABS_FLOW)/final.spef \
		$(OPENROAD) scripts/region_report.tcl
speed-floorplan-check: speed-source
	cd $(SPEED_SRC) && FLOW_BUILD=$(SPEED_ABS_FLOW) FLOOR_DEF=$(SPEED_ABS_FLOW)/1_floorplan.def \
		PLACED_DEF=$(SPEED_ABS_FLOW)/6_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl
speed-equivalence: speed-source
	$(SPEED_MAKE) equivalence-final ECO_PARASITICS=$(SPEED_PARASITICS)
SPEED_PATHS_SPEF ?= build/signoff/$(TOP)_3lane_160/parasitics/slow_1p08V_125C.spef
speed-paths: speed-source
	cd $(SPEED_SRC) && FLOW_BUILD=$(SPEED_ABS_FLOW) PATHS_SPEF=$(CURDIR)/$(SPEED_PATHS_SPEF) \
		$(OPENROAD) scripts/path_groups.tcl
# Setup slack of every clock gate's enable, at least +0.2 ns
SPEED_GATES_SPEF ?= build/signoff/$(TOP)_3lane_160/parasitics/slow_1p08V_125C.spef
speed-gates: speed-source
	cd $(SPEED_SRC) && FLOW_BUILD=$(SPEED_ABS_FLOW) GATES_SPEF=$(CURDIR)/$(SPEED_GATES_SPEF) \
		$(OPENROAD) power/gates.tcl
speed-picture: speed-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(SPEED_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_160_layout.png

# Bench runs of the copy at 6.25 ns
SPEED_SIM_VARIABLES = SIM_RTL='$$(sort $$(wildcard $(SPEED_SRC)/rtl/*.v))' \
	SIM_BENCH=$(SPEED_SRC)/tb/kirriemuir_ec_tb.sv SIM_PERIOD_NS=$(SPEED_PERIOD_NS) \
	SIM_CELLS="$(SPEED_SRC)/tb/cells/sg13g2_slgcp_1.v $(SPEED_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
speed-sim: speed-source
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(SPEED)/verify $(SPEED_SIM_VARIABLES)
speed-sim-four-state: speed-source
	@$(MAKE) --no-print-directory sim-four-state SIM_FOUR_STATE_BUILD=$(SPEED)/verify/four_state $(SPEED_SIM_VARIABLES)

# The locked config case at 6.25 ns, a listed miss: its hold_phase segments
# expect the LANE_HOLD publish request 31 to 36 cycles after the ring
# write starts, which holds at 7.142 ns only. The run fails.
speed-locked-config: speed-sim
	$(SPEED)/verify/verilator/V$(SIM_TOP) +verilator+seed+1 +test=config +period_ns=$(SPEED_PERIOD_NS) \
		+case_dir=$(POWER_SRC)/tests/cases > $(SPEED)/verify/logs/locked_config.log 2>&1; \
	grep -E 'LANE_HOLD write requested|BENCH' $(SPEED)/verify/logs/locked_config.log | tail -n 3; \
	tail -n 1 $(SPEED)/verify/logs/locked_config.log | grep -q '^BENCH PASS$$'

# The power breakdown at 6.25 ns, with the clocks of the 160 MHz
# constraints, beside 2.3's at 7.142 ns
speed-breakdown: speed-source
	@$(MAKE) --no-print-directory speed-breakdown-run BREAKDOWN_PERIOD_NS=$(SPEED_PERIOD_NS) BREAKDOWN_SDC=$(SPEED_SDC)
speed-breakdown-run:
	$(call power_breakdown,$(SPEED_FLOW),$(SPEED_SRC),$(SPEED)/breakdown,Release 2.4,build/signoff/$(TOP)_3lane_160/report.json)

# Slack by class on sign-off's timing of a layout at 6.25 ns: 2.3's routed
# layout (the starting point) and 2.4's final one
define speed_classes
	@mkdir -p $(2)
	python3 speed/classes.py --timing $(1)/timing/func/slow_1p08V_125C --out $(2)
	OUT=$(1) ENDPOINTS=$(2)/worst_endpoints.txt PATHS=$(2)/paths.txt $(OPENROAD) speed/paths.tcl > $(2)/paths.log 2>&1 || \
		{ tail -5 $(2)/paths.log; exit 1; }
	python3 speed/classes.py --timing $(1)/timing/func/slow_1p08V_125C --out $(2) --paths $(2)/paths.txt
endef
speed-base-classes:
	$(call speed_classes,$(SPEED)/base_timing,$(SPEED)/classes/base)
speed-classes:
	$(call speed_classes,build/signoff/$(TOP)_3lane_160,$(SPEED)/classes/final)

# Continuous integration: sign-off's function checks of the copy at
# 6.25 ns, the bench in four-state simulation at 6.25 ns, and the output
# samples against 2.3's at 7.142 ns
.PHONY: ci-speed-function ci-speed-four-state ci-speed-samples speed-locked-config speed-sim speed-sim-four-state speed-breakdown \
	speed-breakdown-run speed-handoff speed-handoff-check speed-check speed-scan speed-xcheck speed-clocks speed-region \
	speed-floorplan-check speed-equivalence speed-paths speed-gates speed-picture
ci-speed-function: speed-source
	signoff run $(SPEED_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-speed-function
ci-speed-four-state: speed-sim-four-state
ci-speed-samples: speed-samples

# Sign-off's timing of the final layout alone, while working
speed-timing: speed-final
	signoff run $(SPEED_CONFIG) --only slack --out $(SPEED)/final_timing

# Release 2.3's routed layout timed at 6.25 ns: the starting point
speed-base-timing: power-gds
	signoff run signoff/$(TOP)_3lane_160_base.toml --only slack --out $(SPEED)/base_timing || \
		echo "release 2.3 misses 6.25 ns, as expected"
	@test -f $(SPEED)/base_timing/timing/func/slow_1p08V_125C/sta.tsv

endif

.DEFAULT_GOAL := $(SPEED_PREVIOUS_GOAL)
