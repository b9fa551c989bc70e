# Release 2.0, the three-lane derivative: its patched copy and its build
#
# The derivative is built from a copy of the released sources: the 1.0
# files, then release 1.1's patches, then the derivative's own patches and
# settings. The copy holds the released make rules, flow scripts, checks and
# constraints too, and its build folder is the derivative's, so every 1.0
# rule runs on the derivative when a make runs inside the copy. Only the
# sign-off command runs from the project's root, where its configuration
# lives.

# Leave the including makefile its own default goal
DERIV_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

# The make inside the copy sets DERIVATIVE and skips these rules.
ifeq ($(DERIVATIVE),)

DERIV := build/3lane
DERIV_SRC := $(DERIV)/src
DERIV_FLOW := $(DERIV)/flow
DERIV_CONFIG := signoff/$(TOP)_3lane.toml
DERIV_PATCHES := $(sort $(wildcard derivative/*.patch))
DERIV_COPIED := Makefile tools flow scripts constraints eco rtl tb tests model design.json derivative
DERIV_INPUTS := $(FREEZE_INPUTS) Makefile $(wildcard tools/* flow/* scripts/* constraints/* eco/freeze/* derivative/*) \
	$(wildcard tests/*/* tb/cells/*)
# The make inside the copy starts without the variables of the make that
# called it: release 1.1's rules call the 1.0 rules with FLOW set to their
# own folder, which the copy must not take over.
DERIV_MAKE = env -u MAKEFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(DERIV_SRC) DERIVATIVE=3lane \
	FINAL_STAGE=11_antenna
DERIV_PARASITICS := $(CURDIR)/$(DERIV)/signoff_timing/parasitics

.PHONY: 3lane-source 3lane-synth 3lane-floorplan 3lane-place 3lane-clock-tree 3lane-global-route \
	3lane-route 3lane-final 3lane-gds 3lane-handoff 3lane-signoff-run 3lane-scan 3lane-xcheck \
	3lane-clocks 3lane-region 3lane-floorplan-check 3lane-equivalence 3lane-equivalence-placed \
	3lane-picture 3lane-cases 3lane-sim 3lane-unit 3lane-ir 3lane-paths

# The patched copy
# Patches go on in order: release 1.1's, then the derivative's. The
# derivative's settings follow the released ones in the copy's
# flow/settings.tcl, so that they replace only what they name, and its own
# floorplan script takes the place of the released one. Its antenna stage
# follows the released ECO stage, and the final layout is taken from it. The copy's
# build folder is the derivative's folder, and its make leaves out the
# rules of release 1.1 and of this file. It is redone only when an input's
# content changes, and brought up to date in place, so that a make already
# running inside it keeps its folder.
3lane-source: $(DERIV_SRC)/design.json

$(DERIV)/stamps/source: $(DERIV_INPUTS) FORCE
	$(stamp)
$(DERIV_SRC)/design.json: $(DERIV)/stamps/source
	@rm -rf $(DERIV)/src.new && mkdir -p $(DERIV)/src.new
	@cp -r $(DERIV_COPIED) $(DERIV)/src.new/
	@rm -rf $(DERIV)/src.new/model/__pycache__ && ln -s .. $(DERIV)/src.new/build
	@for patch in $(FREEZE_PATCHES) $(DERIV_PATCHES); do \
		patch -p1 -s -d $(DERIV)/src.new -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@{ echo; echo "# Three-lane derivative (derivative/settings.tcl)"; cat derivative/settings.tcl; } \
		>> $(DERIV)/src.new/flow/settings.tcl
	@cp derivative/floorplan.tcl $(DERIV)/src.new/flow/floorplan.tcl
	@cp derivative/antenna.tcl $(DERIV)/src.new/flow/antenna.tcl
	@sed -i -e '/^include eco\/freeze\//d' -e '/^include derivative\//d' -e '/^include spares\//d' -e '/^include hold\//d' -e '/^include power\//d' -e '/^include speed\//d' -e '/^include compact\//d' -e '/^include reset\//d' \
		-e '/^include tools\/lockstep.mk/d' -e '/^include tools\/samples.mk/d' -e '/^include tools\/power.mk/d' $(DERIV)/src.new/Makefile
	@echo "include derivative/stages.mk" >> $(DERIV)/src.new/Makefile
	@grep -q '^include derivative/stages.mk' $(DERIV)/src.new/Makefile
	@mkdir -p $(DERIV_SRC) && rsync -a --delete --checksum $(DERIV)/src.new/ $(DERIV_SRC)/ && rm -rf $(DERIV)/src.new
	@echo "patched copy in $(DERIV_SRC): $(notdir $(FREEZE_PATCHES) $(DERIV_PATCHES)) and derivative/settings.tcl"

# Layout stages, by the released rules inside the copy
3lane-synth: 3lane-source
	$(DERIV_MAKE) synth
3lane-floorplan: 3lane-source
	$(DERIV_MAKE) floorplan
3lane-place: 3lane-source
	$(DERIV_MAKE) place
3lane-clock-tree: 3lane-source
	$(DERIV_MAKE) clock-tree
3lane-global-route: 3lane-source
	$(DERIV_MAKE) global-route
3lane-route: 3lane-source
	$(DERIV_MAKE) detail-route

# Sign-off's parasitics of the routed layout before the ECO stage, from a
# timing run of the derivative's configuration at the project's root. A
# timing miss there is what the ECO mends, so only the files must be there.
$(DERIV_PARASITICS)/slow_1p08V_125C.spef $(DERIV_PARASITICS)/fast_1p32V_m40C.spef &: $(DERIV)/stamps/route-done
	$(DERIV_MAKE) build/flow/final.def FINAL_STAGE=9_detail_route
	signoff run $(DERIV_CONFIG) --only slack,electrical,clocks,sdc,constrained,exceptions \
		--out $(DERIV)/signoff_timing || echo "sign-off's timing fails before the ECO"
	@test -f $(DERIV_PARASITICS)/slow_1p08V_125C.spef && test -f $(DERIV_PARASITICS)/fast_1p32V_m40C.spef

# The routed database's digest, so that the timing run above is redone
# when the route's content changes
$(DERIV)/stamps/route-done: 3lane-route FORCE
	@sha256sum $(DERIV_FLOW)/9_detail_route.odb | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

3lane-final: $(DERIV_PARASITICS)/slow_1p08V_125C.spef $(DERIV_PARASITICS)/fast_1p32V_m40C.spef
	$(DERIV_MAKE) final ECO_PARASITICS=$(DERIV_PARASITICS)
3lane-gds: 3lane-final
	$(DERIV_MAKE) gds ECO_PARASITICS=$(DERIV_PARASITICS)

# Hand-off views, by the released rules
3lane-handoff: 3lane-gds
	$(DERIV_MAKE) handoff HANDOFF=build/handoff ECO_PARASITICS=$(DERIV_PARASITICS)
ifeq ($(FLOW),build/flow)
handoff: 3lane-handoff
endif

# Sign-off and the project's own checks on the derivative's layout
3lane-signoff-run: 3lane-gds
	signoff run $(DERIV_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_3lane

3lane-scan: 3lane-final
	$(DERIV_MAKE) scan-shift NETLIST=build/flow/final.v SCAN_REPORT=build/flow/reports/scan_chains.txt
3lane-xcheck: 3lane-source
	$(DERIV_MAKE) xcheck
3lane-clocks: 3lane-final
	CLOCK_SPEF=build/flow/final.spef $(DERIV_MAKE) clock-report CLOCK_LAYOUT=build/flow/final.odb
3lane-region: 3lane-final
	$(DERIV_MAKE) region-report PLACED_DEF=build/flow/final.def REGION_PARASITICS=REGION_SPEF=build/flow/final.spef
3lane-floorplan-check: 3lane-place
	$(DERIV_MAKE) check-floorplan
3lane-equivalence: 3lane-final
	$(DERIV_MAKE) equivalence-final ECO_PARASITICS=$(DERIV_PARASITICS)
3lane-equivalence-placed: 3lane-place
	$(DERIV_MAKE) equivalence
3lane-paths: 3lane-final
	cd $(DERIV_SRC) && FLOW_BUILD=build/flow PATHS_SPEF=$(CURDIR)/build/signoff/$(TOP)_3lane/parasitics/slow_1p08V_125C.spef \
		$(OPENROAD) scripts/path_groups.tcl
3lane-ir: 3lane-global-route
	$(DERIV_MAKE) ir-report
3lane-picture: 3lane-final
	$(MAKE) --no-print-directory layout-picture LAYOUT_DEF=$(DERIV_FLOW)/final.def \
		LAYOUT_PICTURE=runs/$(TOP)_3lane_layout.png

# Bench runs of the copy, from the project's root like sign-off's, and the
# unit tests inside the copy
DERIV_SIM_VARIABLES = SIM_RTL='$$(sort $$(wildcard $(DERIV_SRC)/rtl/*.v))' \
	SIM_BENCH=$(DERIV_SRC)/tb/kirriemuir_ec_tb.sv \
	SIM_CELLS="$(DERIV_SRC)/tb/cells/sg13g2_slgcp_1.v $(DERIV_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"
3lane-sim: 3lane-source
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(DERIV)/verify $(DERIV_SIM_VARIABLES)
3lane-unit: 3lane-source
	$(DERIV_MAKE) unit UNIT_BUILD=build/unit

# Continuous integration: function checks of sign-off, the flow through
# placement with sign-off's early checks on the placed DEF, equivalence of
# the placed netlist, and the floorplan and scan check
.PHONY: ci-3lane-function ci-3lane-layout ci-3lane-early ci-3lane-equivalence ci-3lane-floorplan
ci-3lane-function: 3lane-source
	signoff run $(DERIV_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-3lane-function
ci-3lane-layout: 3lane-place
ci-3lane-early: 3lane-place
	signoff run $(DERIV_CONFIG) --early $(DERIV_FLOW)/6_detail_place.def --out build/signoff/ci-3lane-early
ci-3lane-equivalence: 3lane-equivalence-placed
ci-3lane-floorplan: 3lane-floorplan-check

endif

.DEFAULT_GOAL := $(DERIV_PREVIOUS_GOAL)
