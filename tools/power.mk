# Workload runs in Poppy that give the power breakdown its activity: the
# final netlist for the power, the RTL for the operand figures

# Leave the including makefile its own default goal
BREAKDOWN_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

PDK_ROOT ?= /opt/pdk
BREAKDOWN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BREAKDOWN_NETLIST ?= build/hold/flow/final.v
BREAKDOWN_BENCH ?= build/hold/src/tb
BREAKDOWN_RTL ?= $(sort $(wildcard build/hold/src/rtl/*.v))
BREAKDOWN_OUT ?= build/breakdown
BREAKDOWN_VCD ?= $(BREAKDOWN_OUT)/gate.vcd
BREAKDOWN_RTL_VCD ?= $(BREAKDOWN_OUT)/rtl.vcd
BREAKDOWN_TEST ?= workload
BREAKDOWN_SEED ?= 1
BREAKDOWN_PERIOD_NS ?= 7.142
BREAKDOWN_THREADS ?= 4

# The cell primitives must come before the cells.
BREAKDOWN_GATE_FILES = $(BREAKDOWN_BENCH)/kirriemuir_ec_tb.sv \
	$(BREAKDOWN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BREAKDOWN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(BREAKDOWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BREAKDOWN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BREAKDOWN_NETLIST)
BREAKDOWN_RTL_FILES = $(BREAKDOWN_BENCH)/kirriemuir_ec_tb.sv \
	$(sort $(wildcard $(BREAKDOWN_BENCH)/cells/*.v $(BREAKDOWN_BENCH)/cells/*.sv)) $(BREAKDOWN_RTL)

# One run into a VCD: $(1) is the VCD, $(2) the files, $(3) more options.
# The bench reads its cases by paths from the project's root, so the run
# starts there. The VCD keeps its name only after BENCH PASS.
define breakdown_run
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(2) > $(1).f
	@rm -f $(1) $(1).part
	@begin=$$(date +%s); \
	poppy sim -f $(1).f --top kirriemuir_ec_tb --seed $(BREAKDOWN_SEED) --threads $(BREAKDOWN_THREADS) \
	  --build-threads $(BREAKDOWN_THREADS) $(3) +notimingchecks +test=$(BREAKDOWN_TEST) \
	  +period_ns=$(BREAKDOWN_PERIOD_NS) -vcd $(1).part > $(1).log 2>&1; status=$$?; \
	result=$$(grep -v '^FIGURE ' $(1).log | tail -n 1); \
	echo "$(1): exit $$status, $$result, $$(( $$(date +%s) - begin )) s, log $(1).log"; \
	[ $$status -eq 0 ] && [ "$$result" = "BENCH PASS" ] && [ -s $(1).part ] || { rm -f $(1).part; exit 1; }
	@mv $(1).part $(1)
endef

.PHONY: breakdown-activity breakdown-rtl-activity

breakdown-activity: $(BREAKDOWN_VCD)
breakdown-rtl-activity: $(BREAKDOWN_RTL_VCD)

# Cell delays are off in the netlist run, as in sign-off's.
$(BREAKDOWN_VCD): $(BREAKDOWN_NETLIST) $(BREAKDOWN_BENCH)/kirriemuir_ec_tb.sv
	$(call breakdown_run,$@,$(BREAKDOWN_GATE_FILES),-nospecify)

$(BREAKDOWN_RTL_VCD): $(BREAKDOWN_RTL) $(BREAKDOWN_BENCH)/kirriemuir_ec_tb.sv
	$(call breakdown_run,$@,$(BREAKDOWN_RTL_FILES),)

.DEFAULT_GOAL := $(BREAKDOWN_PREVIOUS_GOAL)
