# Checks beyond sign-off: scan shift on a netlist, and unknowns after reset

# Leave the including makefile its own default goal
CHECKS_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

PDK_ROOT ?= /opt/pdk
CHECKS_BUILD ?= build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: scan-shift xcheck

# Scan shift through every chain, in Verilator, by default on the newer of
# the routed and the placed netlist
NETLIST ?= $(or $(shell ls -t build/flow/final.v build/flow/6_detail_place.v 2>/dev/null | head -n 1),build/flow/6_detail_place.v)
SCAN_REPORT ?= build/flow/reports/scan_chains.txt
SCAN_SEED ?= 1
SCAN_PLUSARGS ?=

scan-shift:
	@python3 scripts/scan_shift.py --netlist $(NETLIST) --report $(SCAN_REPORT) \
	  --liberty $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --sram-liberty $(CHECKS_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
	  --clock-gate tb/cells/sg13g2_slgcp_1.v --template tests/scan/scan_shift_tb.sv \
	  --build $(CHECKS_BUILD)/scan --seed $(SCAN_SEED) --jobs 4 $(SCAN_PLUSARGS)

# Four-state run of the RTL from X in poppy
# The RTL has no delays, so every SRAM access trips the model's setup and
# hold checks. They only warn, and are turned off to keep the log readable.
# A run passes only if poppy exits 0 and the bench printed XCHECK PASS, so a
# missing or crashed simulator fails.
XCHECK_BUILD ?= $(CHECKS_BUILD)/xcheck
XCHECK_BENCH ?= tests/xcheck/xcheck_tb.sv
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))
XCHECK_CELLS := tb/cells/sg13g2_slgcp_1.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
XCHECK_SEED ?= 1

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(XCHECK_BENCH) $(XCHECK_CELLS) $(XCHECK_RTL) > $(XCHECK_BUILD)/files.f
	@start=$$(date +%s); \
	timeout 600 poppy sim -f $(XCHECK_BUILD)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
	  --threads 1 --build-threads 4 -notimingchecks > $(XCHECK_BUILD)/xcheck.log 2>&1; status=$$?; \
	grep -v '^FIGURE ' $(XCHECK_BUILD)/xcheck.log | tail -n 12; \
	result=$$(grep -x -e 'XCHECK PASS' -e 'XCHECK FAIL' $(XCHECK_BUILD)/xcheck.log | tail -n 1); \
	echo "xcheck: exit $$status, $$(( $$(date +%s) - start )) s, log $(XCHECK_BUILD)/xcheck.log"; \
	[ $$status -eq 0 ] && [ "$$result" = "XCHECK PASS" ]

.DEFAULT_GOAL := $(CHECKS_PREVIOUS_GOAL)
