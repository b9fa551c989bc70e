# Release 2.4's final layout, timed by OpenROAD and the layout tool against sign-off

COMPACT_TIMER := build/compact/timer
TIMER_SCRIPT := compact/timer_compare.tcl
TIMER_SIGNOFF := build/speed/final_timing
TIMER_ROUTED := build/speed/signoff_timing/parasitics
TIMER_PATH_ENDPOINTS := u_lane[1].m1_qi[29]$$_DFF_PP0_/D u_lane[1].dout_q[14]$$_DFF_PP0_/D \
	u_lane[2].m1_qq[30]$$_DFF_PP0_/D u_lattice.u_lat_sram_a.u_macro/A_DIN[43]

# Runs
# Each run is a name and the settings that differ from the kit's run on the
# final DEF in OpenROAD.
TIMER_RUNS := \
	kit:TIMER_LIBS=kit \
	platform:TIMER_LIBS=platform \
	kit_cells:TIMER_LIBS=kit,TIMER_SRAM_LIBS=platform \
	kit_sram:TIMER_LIBS=platform,TIMER_SRAM_LIBS=kit \
	no_derate:TIMER_DERATE=none \
	ideal_clocks:TIMER_CLOCKS=ideal \
	no_crpr:TIMER_CRPR=0 \
	setup_uncertainty_0p05:TIMER_SETUP_UNCERTAINTY=0.05 \
	no_max_transition:TIMER_MAX_TRANSITION=none \
	flow_mode:TIMER_MODE=flow \
	spef_first:TIMER_SPEF_FIRST=1 \
	no_parasitics:TIMER_SPEF_SLOW=none,TIMER_SPEF_FAST=none \
	swapped_parasitics:TIMER_SPEF_SLOW=$(TIMER_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,TIMER_SPEF_FAST=$(TIMER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	routed_kit:TIMER_LAYOUT=build/speed/flow/9_detail_route.def,TIMER_SPEF_SLOW=$(TIMER_ROUTED)/slow_1p08V_125C.spef,TIMER_SPEF_FAST=$(TIMER_ROUTED)/fast_1p32V_m40C.spef \
	routed_platform:TIMER_LIBS=platform,TIMER_LAYOUT=build/speed/flow/9_detail_route.def,TIMER_SPEF_SLOW=$(TIMER_ROUTED)/slow_1p08V_125C.spef,TIMER_SPEF_FAST=$(TIMER_ROUTED)/fast_1p32V_m40C.spef \
	kit_nominal_caps:TIMER_LIBS=kit,TIMER_CELL_DIR=$(COMPACT_TIMER)/nominal_caps
TIMER_TOOL_RUNS := \
	tool_kit:TIMER_LIBS=kit,TIMER_LAYOUT=build/speed/flow/final.odb \
	tool_platform:TIMER_LIBS=platform,TIMER_LAYOUT=build/speed/flow/final.odb

timer_name = $(word 1,$(subst :, ,$(1)))
timer_settings = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))
comma := ,

TIMER_SIGNOFF_TIMES := $(TIMER_SIGNOFF)/timing/func/slow_1p08V_125C/sta.tsv \
	$(TIMER_SIGNOFF)/timing/func/fast_1p32V_m40C/sta.tsv

# Sign-off's worst endpoints, which every run times too
$(COMPACT_TIMER)/endpoints.txt: $(TIMER_SIGNOFF_TIMES)
	@mkdir -p $(@D)
	$(PYTHON_EXE) compact/timer_compare.py --signoff $(TIMER_SIGNOFF)/timing/func --runs $(@D) --list $@

# The kit's cell libraries without their pin capacitance ranges, so that the
# timer takes each pin's single rise and fall capacitance at both corners as
# it does with the platform's copy
TIMER_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
TIMER_NOMINAL_CAPS := $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(COMPACT_TIMER)/nominal_caps/sg13g2_stdcell_$(corner).lib)
$(COMPACT_TIMER)/nominal_caps/%.lib: $(TIMER_KIT_CELLS)/%.lib
	@mkdir -p $(@D)
	sed -E '/(rise|fall)_capacitance_range/d' $< > $@
	@! grep -q capacitance_range $@

TIMER_INPUTS := $(TIMER_NOMINAL_CAPS) $(TIMER_SCRIPT) constraints/$(TOP)_160.sdc \
	build/speed/flow/final.def build/speed/flow/final.odb build/speed/flow/9_detail_route.def \
	$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(TIMER_SIGNOFF)/parasitics/$(corner).spef $(TIMER_ROUTED)/$(corner).spef)

# A run's output: $(1) is the run, $(2) the timer's command line
define timer_run
$(COMPACT_TIMER)/$(call timer_name,$(1)).txt: $(TIMER_INPUTS) $(COMPACT_TIMER)/endpoints.txt
	@mkdir -p $(COMPACT_TIMER)
	@echo "timer run $(call timer_name,$(1))"
	@env $(call timer_settings,$(1)) TIMER_OUT=$$@ TIMER_PATHS='$$(TIMER_PATH_ENDPOINTS)' \
		TIMER_ENDPOINTS=$(COMPACT_TIMER)/endpoints.txt \
		$(2) $(TIMER_SCRIPT) > $(COMPACT_TIMER)/$(call timer_name,$(1)).log 2>&1 || \
		{ tail -20 $(COMPACT_TIMER)/$(call timer_name,$(1)).log; rm -f $$@; exit 1; }
endef
# The tools' command lines are set after this file is read, so the recipes
# expand them when they run.
TIMER_TOOL = $(subst -threads $(THREADS),-threads 4,$(PNR))
$(foreach run,$(TIMER_RUNS),$(eval $(call timer_run,$(run),$$(OPENROAD))))
# The layout tool reads its own database, so it times the same layout as
# OpenROAD without the DEF.
$(foreach run,$(TIMER_TOOL_RUNS),$(eval $(call timer_run,$(run),$$(TIMER_TOOL))))

TIMER_OUTPUTS := $(foreach run,$(TIMER_RUNS) $(TIMER_TOOL_RUNS),$(COMPACT_TIMER)/$(call timer_name,$(run)).txt)

# Comparison
.PHONY: compact-timer-compare
compact-timer-compare: $(COMPACT_TIMER)/compare.txt

$(COMPACT_TIMER)/compare.txt: $(TIMER_OUTPUTS) compact/timer_compare.py $(TIMER_SIGNOFF_TIMES)
	$(PYTHON_EXE) compact/timer_compare.py --runs $(COMPACT_TIMER) --signoff $(TIMER_SIGNOFF)/timing/func \
		--endpoints '$(TIMER_PATH_ENDPOINTS)' \
		--pairs 'kit:platform routed_kit:routed_platform tool_kit:kit' --out $@
