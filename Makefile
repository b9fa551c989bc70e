# Kirriemuir-EC: synthesis, layout and checks
# The tools' own command lines are in tools/.

TOP := kirriemuir_ec
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/kirriemuir_ec.sdc
FLOW := build/flow
PYTHON_EXE ?= python3

include tools/tools.mk
include tools/sim.mk
include tb/sim.mk
include flow/handoff.mk
include tools/checks.mk
include eco/freeze/freeze.mk
include eco/freeze/verify.mk
include derivative/three_lane.mk
include spares/spares.mk
include hold/hold.mk
include power/power.mk
include speed/speed.mk
include compact/compact.mk
include reset/reset.mk
include tools/lockstep.mk
include tools/samples.mk
include tools/power.mk

OPENROAD := openroad -no_init -no_splash -threads 4 -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl

# The routed layout goes out once as it is (FINAL_STAGE=9_detail_route) for
# a timing run of sign-off, whose parasitics the ECO stage then reads.
FINAL_STAGE ?= 10_eco
ECO_PARASITICS ?= build/signoff/timing/parasitics
export FINAL_STAGE ECO_PARASITICS

.PHONY: synth floorplan global-place place clock-tree global-route detail-route eco final gds layout-picture picture check-floorplan antenna-strict region-report clock-report ir-report equivalence equivalence-final unit ci $(CI_STEPS) signoff $(SIGNOFF_STEPS) clean-flow FORCE

# Stages
synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/1_floorplan.odb
global-place: $(FLOW)/4_global_place.odb
place: $(FLOW)/6_detail_place.odb
clock-tree: $(FLOW)/7_clock_tree.odb
global-route: $(FLOW)/8_global_route.odb
detail-route: $(FLOW)/9_detail_route.odb
eco: $(FLOW)/10_eco.odb
final: $(FLOW)/final.def
gds: $(FLOW)/final.gds

# Each stage has a stamp that holds a digest of its inputs. The stamp is
# rewritten only when the digest changes, so a stage is redone when the
# content of an input changes, never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/stamps/synth: $(RTL) $(SDC) $(SYNTH_SCRIPT) FORCE
	$(stamp)
$(FLOW)/synth/$(TOP).v: $(FLOW)/stamps/synth
	@rm -rf $(@D) && mkdir -p $(@D) $(FLOW)/logs
	@echo "synthesis"
	@start=$$(date +%s); $(call synthesize,$(@D),$(RTL)) && \
		echo "synth $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/runtimes.txt

$(FLOW)/stamps/floorplan: $(FLOW)/synth/$(TOP).v flow/floorplan.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/scan_replace: $(FLOW)/1_floorplan.odb flow/scan_replace.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/power_grid: $(FLOW)/2_scan_replace.odb flow/power_grid.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/global_place: $(FLOW)/3_power_grid.odb flow/global_place.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/scan_stitch: $(FLOW)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/detail_place: $(FLOW)/5_scan_stitch.odb flow/detail_place.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/clock_tree: $(FLOW)/6_detail_place.odb flow/clock_tree.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/global_route: $(FLOW)/7_clock_tree.odb flow/global_route.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)

$(FLOW)/stamps/detail_route: $(FLOW)/8_global_route.odb flow/detail_route.tcl $(FLOW_COMMON) $(SDC) FORCE
	$(stamp)
$(FLOW)/stamps/eco: $(FLOW)/9_detail_route.odb flow/eco.tcl $(FLOW_COMMON) $(SDC) \
		$(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef FORCE
	$(stamp)

# Sign-off's parasitics of the routed layout, as it is before the ECO. A
# timing miss there is what the ECO mends, so only the files must be there.
ECO_TIMING := $(patsubst %/,%,$(dir $(ECO_PARASITICS)))
$(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW)/9_detail_route.odb
	$(MAKE) --no-print-directory $(FLOW)/final.def FINAL_STAGE=9_detail_route
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions --out $(ECO_TIMING) || \
		echo "sign-off's timing fails before the ECO"
	@test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef && test -f $(ECO_PARASITICS)/fast_1p32V_m40C.spef

$(FLOW)/1_floorplan.odb: $(FLOW)/stamps/floorplan
$(FLOW)/2_scan_replace.odb: $(FLOW)/stamps/scan_replace
$(FLOW)/3_power_grid.odb: $(FLOW)/stamps/power_grid
$(FLOW)/4_global_place.odb: $(FLOW)/stamps/global_place
$(FLOW)/5_scan_stitch.odb: $(FLOW)/stamps/scan_stitch
$(FLOW)/6_detail_place.odb: $(FLOW)/stamps/detail_place
$(FLOW)/7_clock_tree.odb: $(FLOW)/stamps/clock_tree
$(FLOW)/8_global_route.odb: $(FLOW)/stamps/global_route
$(FLOW)/9_detail_route.odb: $(FLOW)/stamps/detail_route
$(FLOW)/10_eco.odb: $(FLOW)/stamps/eco

$(FLOW)/%.odb:
	@mkdir -p $(FLOW)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); $(call layout_stage,$(shell echo $* | sed 's/^[0-9]*_//')) && \
		echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/runtimes.txt

# Final layout: database, DEF and netlist of the last stage, its GDS and
# its picture
$(FLOW)/stamps/final: $(FLOW)/$(FINAL_STAGE).odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(stamp)
$(FLOW)/final.def: $(FLOW)/stamps/final
	@echo "final layout from $(FINAL_STAGE)"
	@$(call layout_stage,final)

$(FLOW)/final.gds: $(FLOW)/final.def flow/stream_gds.py
	$(PYTHON_EXE) flow/stream_gds.py $< $@ $(TOP) > $(FLOW)/logs/stream_gds.log 2>&1 || { tail -20 $(FLOW)/logs/stream_gds.log; exit 1; }
	@tail -1 $(FLOW)/logs/stream_gds.log

# The README's picture of the final layout. Another DEF and picture can be
# given for a look at a trial layout, and LAYOUT_BASE, the cell list of an
# earlier layout, marks the cells that it lacks.
LAYOUT_DEF ?= $(FLOW)/final.def
LAYOUT_PICTURE ?= runs/$(TOP)_layout.png
LAYOUT_BASE ?=
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(LAYOUT_DEF) scripts/layout_picture.py $(LAYOUT_BASE)
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(LAYOUT_BASE)

# Picture and checks of the placed layout, read from its DEF
PLACED := $(FLOW)/6_detail_place.odb
PLACED_DEF := $(FLOW)/6_detail_place.def

picture: $(FLOW)/$(TOP)_placed.png
$(FLOW)/$(TOP)_placed.png: $(PLACED) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(PLACED_DEF) $@

check-floorplan: $(PLACED)
	FLOW_BUILD=$(FLOW) FLOOR_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(PLACED_DEF) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Clock insertion and skew, one corner a session; the tree's database
CLOCK_LAYOUT ?= $(FLOW)/7_clock_tree.odb
clock-report: $(CLOCK_LAYOUT)
	@status=0; for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(CLOCK_LAYOUT) $(call layout_report,scripts/clock_report.tcl) \
			> $(FLOW)/logs/clock_report_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|insertion' $(FLOW)/logs/clock_report_$$corner.log; \
	done; exit $$status

# Static drop at the typical corner on the global route's database
ir-report: $(FLOW)/8_global_route.odb
	IR_STAGE=8_global_route $(call layout_report,scripts/ir_report.tcl) > $(FLOW)/logs/ir_report.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(FLOW)/logs/ir_report.log; exit $$status

# The kit's antenna rules read strictly on the final GDS (scripts/strict_antenna.py)
ANTENNA_GDS ?= $(FLOW)/final.gds
antenna-strict: $(ANTENNA_GDS)
	$(PYTHON_EXE) scripts/strict_antenna.py --gds $(ANTENNA_GDS) --top $(TOP) --out build/checks/antenna --threads 4

region-report: $(PLACED)
	FLOW_BUILD=$(FLOW) PLACED_DEF=$(PLACED_DEF) FLOOR_DEF=$(FLOW)/1_floorplan.def $(REGION_PARASITICS) \
		$(OPENROAD) scripts/region_report.tcl

equivalence: $(PLACED)
	$(call run_equivalence,$(FLOW)/6_detail_place.v,equivalence_placed)

equivalence-final: $(FLOW)/final.def
	$(call run_equivalence,$(FLOW)/final.v,equivalence_final)

# Unit tests of the register file, reciprocal, lanes, combine stage, ring
# node and control
UNIT_BUILD := build/unit
UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

unit:
	@mkdir -p $(UNIT_BUILD)
	$(UNIT_VERILATOR) --top-module rf_tb -Mdir $(UNIT_BUILD)/rf_tb -o rf_tb tb/cells/sg13g2_slgcp_1.v \
		rtl/kirriemuir_ec_clock_gate.v rtl/kirriemuir_ec_rf.v tests/unit/rf_tb.sv > $(UNIT_BUILD)/rf_tb.log 2>&1
	$(UNIT_VERILATOR) --top-module recip_tb -Mdir $(UNIT_BUILD)/recip_tb -o recip_tb \
		rtl/kirriemuir_ec_recip.v tests/unit/recip_tb.sv > $(UNIT_BUILD)/recip_tb.log 2>&1
	$(UNIT_VERILATOR) --top-module lane_tb -Mdir $(UNIT_BUILD)/lane_tb -o lane_tb \
		tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv \
		rtl/kirriemuir_ec_sram.v rtl/kirriemuir_ec_input.v rtl/kirriemuir_ec_lane.v rtl/kirriemuir_ec_combine.v \
		tests/unit/lane_tb.sv > $(UNIT_BUILD)/lane_tb.log 2>&1
	$(UNIT_VERILATOR) --top-module combine_tb -Mdir $(UNIT_BUILD)/combine_tb -o combine_tb \
		rtl/kirriemuir_ec_combine.v tests/unit/combine_tb.sv > $(UNIT_BUILD)/combine_tb.log 2>&1
	$(UNIT_VERILATOR) --top-module ring_tb -Mdir $(UNIT_BUILD)/ring_tb -o ring_tb tests/unit/ring_tb.sv \
		rtl/kirriemuir_ec_sync.v rtl/kirriemuir_ec_reset_sync.v rtl/kirriemuir_ec_ring_node.v \
		rtl/kirriemuir_ec_ring_core.v rtl/kirriemuir_ec_ring.v > $(UNIT_BUILD)/ring_tb.log 2>&1
	$(UNIT_VERILATOR) --top-module ctrl_tb -Mdir $(UNIT_BUILD)/ctrl_tb -o ctrl_tb tests/unit/ctrl_tb.sv \
		rtl/kirriemuir_ec_ctrl.v rtl/kirriemuir_ec_bist.v > $(UNIT_BUILD)/ctrl_tb.log 2>&1
	@status=0; for test in rf_tb recip_tb lane_tb combine_tb ring_tb ctrl_tb; do \
		$(UNIT_BUILD)/$$test/$$test > $(UNIT_BUILD)/$$test.run.log 2>&1; \
		result=$$(grep -E '^TEST PASS' $(UNIT_BUILD)/$$test.run.log | grep -v -E 'FAIL' | tail -n 1); \
		! grep -q -E '^TEST FAIL|%Error|Assertion failed' $(UNIT_BUILD)/$$test.run.log || result=; \
		printf '%-10s %s\n' $$test "$${result:-TEST FAIL}"; \
		[ -n "$$result" ] || status=1; \
	done; exit $$status

# Continuous integration
# The function checks of sign-off for 1.0 and for the patched copy of 1.1,
# the unit tests, the bench in four-state simulation, the
# unknowns-after-reset check, the layout through detailed placement
# (each stage fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply), equivalence of the
# placed netlist with the RTL, sign-off's early checks on the placed DEF and
# the floorplan and scan targets. The three-lane derivative gets the same
# function, layout, equivalence, early and floorplan steps, and release
# 2.1 its placement with spares, the spare check on it and the early
# checks. Release 2.2 adds its bench, the mutants of its new logic and the
# check of its register map. Release 2.3 adds its bench with the
# assertions of its clock gating, in both simulators, the lockstep
# comparison with 2.2, the mutants of its new lines and the timing of
# LANE_HOLD at the lane. Release 2.4 adds sign-off's function checks at
# 6.25 ns, its bench in four-state simulation at 6.25 ns and its output
# samples against 2.3's. Release 2.5 adds its flow through placement on
# the compact floorplan, sign-off's early run on it, the floorplan check
# and equivalence. Release 2.6 adds sign-off's function checks of its
# copy, its bench in four-state simulation, 2.5's RTL failing its new
# checks and its unit benches. Every step runs, and the summary line counts
# them.
SIGNOFF_CONFIG := signoff/$(TOP).toml
CI_STEPS := ci-function ci-freeze-function ci-unit ci-four-state ci-xcheck ci-layout ci-equivalence ci-early ci-floorplan \
	ci-3lane-function ci-3lane-layout ci-3lane-equivalence ci-3lane-early ci-3lane-floorplan \
	ci-spares-layout ci-spares-check ci-spares-early ci-hold-function ci-hold-mutants ci-hold-registers \
	ci-power-function ci-power-four-state ci-power-lockstep ci-power-mutants ci-power-hold-timing \
	ci-speed-function ci-speed-four-state ci-speed-samples \
	ci-compact-layout ci-compact-early ci-compact-floorplan ci-compact-equivalence \
	ci-reset-function ci-reset-four-state ci-reset-before ci-reset-unit

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-freeze-function: freeze-source
	signoff run $(FREEZE_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-freeze-function

ci-unit: unit

ci-four-state: sim-four-state

ci-xcheck: xcheck

ci-layout: place

ci-equivalence: equivalence

ci-early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/ci-early

ci-floorplan: check-floorplan

# Sign-off: every stage from a clean build to the GDS, the ECO included,
# the hand-off views (one of sign-off's planted faults damages a copy of
# them), then the sign-off command and the project's own checks on the final
# layout. Release 1.1 follows in the same steps, from its FREEZE ECO on
# that layout, then the three-lane derivative from its own synthesis,
# release 2.1 from the derivative's netlist with spares, release 2.2 from
# 2.1's routed layout, and release 2.3 from its own synthesis with the
# spares, with its power breakdown, and release 2.4 from its own synthesis
# at 6.25 ns, after 2.3's layout timed at 6.25 ns and sorted by class,
# and release 2.5 from 2.4's netlist in the compact outline, after 2.4's
# layout timed by OpenROAD against sign-off and split by area and routing
# use, and release 2.6 from its own synthesis in 2.5's outline, with its
# bench on 2.5's RTL and the mutants of its mended lines. Every step runs,
# and the summary line counts them.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-handoff signoff-run signoff-scan signoff-xcheck signoff-clocks signoff-region \
	signoff-floorplan signoff-equivalence \
	freeze-handoff freeze-signoff-run freeze-scan freeze-xcheck freeze-clocks freeze-region \
	freeze-floorplan freeze-equivalence \
	3lane-handoff 3lane-signoff-run 3lane-scan 3lane-xcheck 3lane-clocks 3lane-region \
	3lane-floorplan-check 3lane-equivalence \
	spares-handoff spares-signoff-run spares-check spares-scan spares-xcheck spares-clocks spares-region \
	spares-floorplan-check spares-equivalence spares-paths \
	hold-handoff hold-signoff-run hold-check hold-use hold-map-check hold-tracks hold-scan hold-xcheck \
	hold-clocks hold-region hold-floorplan-check hold-equivalence hold-paths hold-new-paths hold-timing \
	power-handoff power-signoff-run power-check power-scan power-xcheck power-clocks power-region \
	power-floorplan-check power-equivalence power-paths power-hold-timing power-lockstep power-gates power-breakdown \
	speed-base-timing speed-base-classes speed-handoff speed-signoff-run speed-check speed-scan speed-xcheck \
	speed-clocks speed-region speed-floorplan-check speed-equivalence speed-paths speed-gates speed-classes speed-breakdown \
	speed-timing compact-timer-compare compact-area-budget compact-headroom compact-pins-check \
	compact-handoff compact-signoff-run compact-check compact-scan compact-xcheck compact-clocks compact-region \
	compact-floorplan-check compact-equivalence compact-paths compact-gates compact-classes compact-breakdown \
	reset-handoff reset-signoff-run reset-check reset-scan reset-xcheck reset-clocks reset-region \
	reset-floorplan-check reset-equivalence reset-paths reset-gates reset-classes reset-breakdown \
	reset-unit reset-bench-on-2-5 reset-mutants

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

signoff-run: $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

signoff-scan: $(FLOW)/final.def
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW)/final.v

signoff-xcheck: xcheck

signoff-clocks: $(FLOW)/final.def
	CLOCK_SPEF=$(FLOW)/final.spef $(MAKE) --no-print-directory clock-report CLOCK_LAYOUT=$(FLOW)/final.odb

signoff-region: $(FLOW)/final.def
	$(MAKE) --no-print-directory region-report PLACED_DEF=$(FLOW)/final.def REGION_PARASITICS=REGION_SPEF=$(FLOW)/final.spef

signoff-floorplan: check-floorplan

signoff-equivalence: equivalence-final

signoff-handoff: handoff

clean-flow:
	rm -rf $(FLOW)

FORCE:
