# Kirriemuir-EC: synthesis, layout and checks
# The tools' own command lines are in tools/.

TOP := kirriemuir_ec
RTL := $(sort $(wildcard rtl/*.v))
SDC := constraints/kirriemuir_ec.sdc
FLOW := build/flow

include tools/tools.mk
include tools/sim.mk
include tb/sim.mk

OPENROAD := openroad -no_init -no_splash -threads 4 -exit
FLOW_COMMON := flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan global-place place clock-tree global-route picture check-floorplan region-report clock-report ir-report equivalence ci clean-flow FORCE

# Stages
synth: $(FLOW)/synth/$(TOP).v
floorplan: $(FLOW)/1_floorplan.odb
global-place: $(FLOW)/4_global_place.odb
place: $(FLOW)/6_detail_place.odb
clock-tree: $(FLOW)/7_clock_tree.odb
global-route: $(FLOW)/8_global_route.odb

# Each stage has a stamp that holds a digest of its inputs. The stamp is
# rewritten only when the digest changes, so a stage is redone when the
# content of an input changes, never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/stamps/synth: $(RTL) $(SDC) tools/synth.tcl FORCE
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

$(FLOW)/1_floorplan.odb: $(FLOW)/stamps/floorplan
$(FLOW)/2_scan_replace.odb: $(FLOW)/stamps/scan_replace
$(FLOW)/3_power_grid.odb: $(FLOW)/stamps/power_grid
$(FLOW)/4_global_place.odb: $(FLOW)/stamps/global_place
$(FLOW)/5_scan_stitch.odb: $(FLOW)/stamps/scan_stitch
$(FLOW)/6_detail_place.odb: $(FLOW)/stamps/detail_place
$(FLOW)/7_clock_tree.odb: $(FLOW)/stamps/clock_tree
$(FLOW)/8_global_route.odb: $(FLOW)/stamps/global_route

$(FLOW)/%.odb:
	@mkdir -p $(FLOW)/logs
	@echo "layout stage $*"
	@start=$$(date +%s); $(call layout_stage,$(shell echo $* | sed 's/^[0-9]*_//')) && \
		echo "$* $$(( $$(date +%s) - start )) s" >> $(FLOW)/logs/runtimes.txt

# Picture and checks of the placed layout, read from its DEF
PLACED := $(FLOW)/6_detail_place.odb
PLACED_DEF := $(FLOW)/6_detail_place.def

picture: $(FLOW)/$(TOP)_placed.png
$(FLOW)/$(TOP)_placed.png: $(PLACED) flow/picture.tcl $(FLOW_COMMON)
	FLOW_BUILD=$(FLOW) FLOW_DEF=$(PLACED_DEF) FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1 || { tail -20 $(FLOW)/logs/picture.log; exit 1; }

check-floorplan: $(PLACED)
	FLOW_BUILD=$(FLOW) FLOOR_DEF=$(FLOW)/1_floorplan.def PLACED_DEF=$(PLACED_DEF) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Clock insertion and skew, one corner a session; the tree's database
clock-report: $(FLOW)/7_clock_tree.odb
	@status=0; for corner in slow typical fast; do \
		CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(FLOW)/7_clock_tree.odb $(call layout_report,scripts/clock_report.tcl) \
			> $(FLOW)/logs/clock_report_$$corner.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL)|insertion' $(FLOW)/logs/clock_report_$$corner.log; \
	done; exit $$status

# Static drop at the typical corner on the global route's database
ir-report: $(FLOW)/8_global_route.odb
	IR_STAGE=8_global_route $(call layout_report,scripts/ir_report.tcl) > $(FLOW)/logs/ir_report.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(FLOW)/logs/ir_report.log; exit $$status

region-report: $(PLACED)
	FLOW_BUILD=$(FLOW) PLACED_DEF=$(PLACED_DEF) $(OPENROAD) scripts/region_report.tcl

equivalence: $(PLACED)
	$(run_equivalence)

# Continuous integration: the bench, then the layout through global placement
ci: sim global-place

clean-flow:
	rm -rf $(FLOW)

FORCE:
