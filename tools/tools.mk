# Tool command lines: synthesis (gatesyn), place and route (laypnr) and
# equivalence (eqcheck). The top Makefile names only these variables.

THREADS ?= 4
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis: $(1) is the output folder, $(2) the RTL files
SYNTH_SCRIPT ?= tools/synth.tcl
synthesize = SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(SDC) RTL_FILES="$(2)" \
	gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# A layout stage: $(1) is the stage's script in flow/
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
layout_stage = FLOW_BUILD=$(FLOW) FLOW_NETLIST=$(FLOW)/synth/$(TOP).v $(PNR) flow/$(1).tcl \
	> $(FLOW)/logs/$(1).log 2>&1 || { tail -20 $(FLOW)/logs/$(1).log; exit 1; }

# A report on a saved layout, read by the layout tool: $(1) is the script
layout_report = FLOW_BUILD=$(FLOW) $(PNR) $(1)

# Equivalence of a layout's netlist with the RTL: $(1) is the netlist, $(2)
# the folder for the run under the build folder.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with its inputs one folder below.
# Scan is compared in function (scan_en low), and the scan outputs, which
# the RTL ties low, are taken off both sides. With two clocks the glitch and
# crossing rule is off, which leaves crossings to sign-off.
EQCHECK_BUDGET_S ?= 3600

define eqcheck_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: ['$(SLOW_LIB)', '$(SRAM_SLOW_LIB)']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$(realpath $(FLOW))/synth/stages', '$(realpath $(FLOW))/synth/hints']
budget_wall_s: $(EQCHECK_BUDGET_S)
threads: $(THREADS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef
export eqcheck_job

# Assertions in the reference: built, or left out for RTL whose assertions
# keep state in their actions (release 2.6)
REFERENCE_ASSERTIONS ?= build
REFERENCE_FLAGS := $(if $(filter ignore,$(REFERENCE_ASSERTIONS)),--ignore-assertions)

run_equivalence = dir=$(realpath $(FLOW))/$(2) && rm -rf $$dir && mkdir -p $$dir/in && \
	gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_SLOW_LIB) --remove-port scan_out $(REFERENCE_FLAGS) \
		-o $$dir/in/reference.v $(RTL) > $$dir/reference.log 2>&1 && \
	perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput(\s*\[[^]]*\])?\s*scan_out;/wire$$1 scan_out;/' \
		$(1) > $$dir/in/netlist.v && \
	echo "$$eqcheck_job" > $$dir/job.yaml && \
	cd $$dir && eqcheck --config job.yaml

# A layout script run in another build folder (a later release's ECO): $(1)
# is the folder, $(2) the script
layout_script = FLOW_BUILD=$(1) FLOW_NETLIST=$(1)/synth/$(TOP).v $(PNR) $(2) \
	> $(1)/logs/$(basename $(notdir $(2))).log 2>&1 || { tail -20 $(1)/logs/$(basename $(notdir $(2))).log; exit 1; }
