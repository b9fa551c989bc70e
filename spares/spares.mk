# Release 2.1: release 2.0 laid out again with spare cells
#
# The copy is the derivative's patched copy with the files of spares/ added.
# Its flow gets one more stage, the spares, between global placement and
# the scan stitch (spares/stages.mk), and starts from the derivative's
# synthesized netlist.

# Leave the including makefile its own default goal
SPARES_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

ifeq ($(DERIVATIVE),)

SPARES := build/spares
SPARES_SRC := $(SPARES)/src
SPARES_FLOW := $(SPARES)/flow
SPARES_CONFIG := signoff/$(TOP)_3lane_spares.toml
SPARES_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(SPARES_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna
SPARES_PARASITICS := $(CURDIR)/$(SPARES)/signoff_timing/parasitics

.PHONY: spares-source spares-synth spares-floorplan spares-place spares-clock-tree spares-global-route \
	spares-route spares-final spares-gds spares-handoff spares-handoff-check spares-signoff-run spares-check \
	spares-check-placed spares-scan spares-xcheck spares-clocks spares-region spares-floorplan-check \
	spares-equivalence spares-equivalence-placed spares-paths spares-picture spares-ir

# The patched copy
spares-source: $(SPARES_SRC)/design.json

$(SPARES)/stamps/source: $(DERIV)/stamps/source $(wildcard spares/*) FORCE
	$(stamp)
$(SPARES_SRC)/design.json: $(SPARES)/stamps/source $(DERIV_SRC)/design.json
	@rm -rf $(SPARES)/src.new && mkdir -p $(SPARES)/src.new
	@rsync -a $(DERIV_SRC)/ $(SPARES)/src.new/
	@cp -r spares $(SPARES)/src.new/
	@cp spares/insert.tcl $(SPARES)/src.new/flow/spares.tcl
	@sed -i 's/^load_stage 4_global_place$$/load_stage 4_spares/' $(SPARES)/src.new/flow/scan_stitch.tcl
	@grep -q '^load_stage 4_spares$$' $(SPARES)/src.new/flow/scan_stitch.tcl
	@echo "include spares/stages.mk" >> $(SPARES)/src.new/Makefile
	@mkdir -p $(SPARES_SRC) && rsync -a --delete --checksum $(SPARES)/src.new/ $(SPARES_SRC)/ && rm -rf $(SPARES)/src.new
	@echo "patched copy in $(SPARES_SRC): the derivative's and spares/"

# Synthesis
# The derivative's netlist and its stamp are taken over, so the copy's
# synthesis rule finds them current. The comparison shows that both
# releases start from the same netlist.
spares-synth: spares-source 3lane-synth
	@mkdir -p $(SPARES_FLOW)/stamps
	@rsync -a --checksum $(DERIV_FLOW)/synth/ $(SPARES_FLOW)/synth/
	@cmp -s $(DERIV_FLOW)/stamps/synth $(SPARES_FLOW)/stamps/synth || cp -p $(DERIV_FLOW)/stamps/synth $(SPARES_FLOW)/stamps/synth
	$(SPARES_MAKE) synth
	@cmp $(DERIV_FLOW)/synth/$(TOP).v $(SPARES_FLOW)/synth/$(TOP).v && echo "spares: the derivative's netlist"

# Layout stages
spares-floorplan: spares-synth
	$(SPARES_MAKE) floorplan
spares-place: spares-synth
	$(SPARES_MAKE) place
spares-clock-tree: spares-synth
	$(SPARES_MAKE) clock-tree
spares-global-route: spares-synth
	$(SPARES_MAKE) global-route
spares-route: spares-synth
	$(SPARES_MAKE) detail-route

# Sign-off's parasitics of the routed layout, for the ECO stage
$(SPARES_PARASITICS)/slow_1p08V_125C.spef $(SPARES_PARASITICS)/fast_1p32V_m40C.spef &: $(SPARES)/stamps/route-done
	$(SPARES_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(SPARES_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(SPARES)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(SPARES_PARASITICS)/slow_1p08V_125C.spef && test -f $(SPARES_PARASITICS)/fast_1p32V_m40C.spef

$(SPARES)/stamps/route-done: spares-route FORCE
	@sha256sum $(SPARES_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

spares-final: $(SPARES_PARASITICS)/slow_1p08V_125C.spef $(SPARES_PARASITICS)/fast_1p32V_m40C.spef
	$(SPARES_MAKE) final ECO_PARASITICS=$(SPARES_PARASITICS)
spares-gds: spares-final
	$(SPARES_MAKE) gds ECO_PARASITICS=$(SPARES_PARASITICS)

# Hand-off views
spares-handoff: spares-gds
	$(SPARES_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(SPARES_PARASITICS)
spares-handoff-check: spares-source
	$(SPARES_MAKE) handoff-check FLOW=$(CURDIR)/$(SPARES_FLOW) HANDOFF=$(CURDIR)/$(SPARES)/handoff
ifeq ($(FLOW),build/flow)
handoff: spares-handoff
endif

# Sign-off and the project's own checks
# The checks read the files that the layout left, by their paths from the
# project's root, and rebuild nothing, so that sign-off's planted faults
# reach them unchanged in its copy of the project.
spares-signoff-run: spares-gds
	signoff run $(SPARES_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane_spares

SPARES_ABS_FLOW := $(CURDIR)/$(SPARES_FLOW)
SPARES_CHECK_DEF ?= $(SPARES_FLOW)/final.def
SPARES_CHECK_LAYOUT ?= $(SPARES_FLOW)/final.odb
spares-check: spares-source
	$(SPARES_MAKE) spare-check FLOW=$(SPARES_ABS_FLOW) SPARES_DEF=$(CURDIR)/$(SPARES_CHECK_DEF) \
		SPARES_LAYOUT=$(CURDIR)/$(SPARES_CHECK_LAYOUT)
spares-check-placed: spares-place
	$(SPARES_MAKE) spare-check FLOW=$(SPARES_ABS_FLOW) SPARES_DEF=$(SPARES_ABS_FLOW)/6_detail_place.def \
		SPARES_LAYOUT=$(SPARES_ABS_FLOW)/6_detail_place.odb SPARES_TREE= \
		SPARES_REPORT=$(SPARES_ABS_FLOW)/reports/spares_placed.txt

spares-scan: spares-source
	$(SPARES_MAKE) scan-shift NETLIST=$(SPARES_ABS_FLOW)/final.v SCAN_REPORT=$(SPARES_ABS_FLOW)/reports/scan_chains.txt
spares-xcheck: spares-source
	$(SPARES_MAKE) xcheck
spares-clocks: spares-source
	CLOCK_SPEF=$(SPARES_ABS_FLOW)/final.spef $(SPARES_MAKE) clock-report FLOW=$(SPARES_ABS_FLOW) \
		CLOCK_LAYOUT=$(SPARES_ABS_FLOW)/final.odb
spares-region: spares-source
	cd $(SPARES_SRC) && FLOW_BUILD=$(SPARES_ABS_FLOW) PLACED_DEF=$(SPARES_ABS_FLOW)/final.def \
		FLOOR_DEF=$(SPARES_ABS_FLOW)/1_floorplan.def REGION_SPEF=$(SPARES_ABS_FLOW)/final.spef \
		$(OPENROAD) scripts/region_report.tcl
spares-floorplan-check: spares-source
	cd $(SPARES_SRC) && FLOW_BUILD=$(SPARES_ABS_FLOW) FLOOR_DEF=$(SPARES_ABS_FLOW)/1_floorplan.def \
		PLACED_DEF=$(SPARES_ABS_FLOW)/6_detail_place.def $(OPENROAD) scripts/check_floorplan.tcl
spares-equivalence: spares-source
	$(SPARES_MAKE) equivalence-final ECO_PARASITICS=$(SPARES_PARASITICS)
spares-equivalence-placed: spares-place
	$(SPARES_MAKE) equivalence

# The path report reads sign-off's slow-corner parasitics unless given others
SPARES_PATHS_SPEF ?= build/signoff/$(TOP)_3lane_spares/parasitics/slow_1p08V_125C.spef
spares-paths: spares-source
	cd $(SPARES_SRC) && FLOW_BUILD=$(SPARES_ABS_FLOW) PATHS_SPEF=$(CURDIR)/$(SPARES_PATHS_SPEF) \
		$(OPENROAD) scripts/path_groups.tcl
spares-ir: spares-global-route
	$(SPARES_MAKE) ir-report
spares-picture: spares-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(SPARES_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_spares_layout.png

# Continuous integration: the placement with spares, the spare check on it
# and sign-off's early checks on the placed DEF
.PHONY: ci-spares-layout ci-spares-check ci-spares-early
ci-spares-layout: spares-place
ci-spares-check: spares-check-placed
ci-spares-early: spares-place
	signoff run $(SPARES_CONFIG) --early $(SPARES_FLOW)/6_detail_place.def --out build/signoff/ci-spares-early

endif

.DEFAULT_GOAL := $(SPARES_PREVIOUS_GOAL)
