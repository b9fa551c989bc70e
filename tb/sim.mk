# Reference model, cases and the testbench in Verilator

# Leave the including makefile its own default goal
SIM_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

SIM_BUILD ?= build/verify
SIM_TESTS ?= workload converge jitter core_reset ring_reset bist floor rules config stress stress_2 counters
SIM_PERIOD_NS ?= 7.142
SIM_RTL ?= $(sort $(wildcard rtl/*.v))
SIM_CELLS ?= tb/cells/sg13g2_slgcp_1.v tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
SIM_BENCH ?= tb/kirriemuir_ec_tb.sv
SIM_TOP ?= kirriemuir_ec_tb
SIM_JOBS ?= 4
SIM_FLAGS ?=
SIM_BINARY := $(SIM_BUILD)/verilator/V$(SIM_TOP)

.PHONY: model sim sim-build

model:
	python3 model/kirriemuir_ec.py selftest
	python3 model/cases.py --out tests/cases

sim-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
	@mkdir -p $(SIM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY --top-module $(SIM_TOP) \
	  --x-initial unique --x-assign unique -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --Mdir $(SIM_BUILD)/verilator -o V$(SIM_TOP) $(SIM_FLAGS) $(SIM_BENCH) $(SIM_CELLS) $(SIM_RTL) \
	  > $(SIM_BUILD)/verilator.log 2>&1 || { tail -40 $(SIM_BUILD)/verilator.log; exit 1; }

# Every run from the repository root. A run passes when its last line, apart
# from the simulator's closing report and FIGURE lines, is BENCH PASS.
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; start=$$(date +%s.%N); \
	for test in $(SIM_TESTS); do \
	  begin=$$(date +%s.%N); \
	  $(SIM_BINARY) +verilator+seed+1 +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/logs/$$test.log 2>&1; \
	  result=$$(grep -v -e '^- ' -e '^FIGURE ' $(SIM_BUILD)/logs/$$test.log | tail -n 1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  printf '%-11s %-11s %6.2f s\n' $$test "$$result" $$seconds; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$status

.DEFAULT_GOAL := $(SIM_PREVIOUS_GOAL)
