# Testbench runs in Poppy, four-state, with the same cases as the Verilator runs

# Leave the including makefile its own default goal
POPPY_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

# Makefiles outside tools/ choose the build folder by the neutral name
SIM_FOUR_STATE_BUILD ?= build/verify/poppy
POPPY_BUILD ?= $(SIM_FOUR_STATE_BUILD)
POPPY_SEED ?= 1
POPPY_TESTS ?= $(SIM_TESTS)

# Timing checks are off, since neither the RTL nor the cell models carry
# delays to check them against.

.PHONY: sim-four-state

sim-four-state:
	@mkdir -p $(POPPY_BUILD)/logs
	@printf '%s\n' $(SIM_BENCH) $(SIM_CELLS) $(SIM_RTL) > $(POPPY_BUILD)/files.f
	@status=0; start=$$(date +%s.%N); \
	for test in $(POPPY_TESTS); do \
	  begin=$$(date +%s.%N); \
	  poppy sim -f $(POPPY_BUILD)/files.f --top $(SIM_TOP) --seed $(POPPY_SEED) --threads 1 --build-threads 4 \
	    +notimingchecks +test=$$test +period_ns=$(SIM_PERIOD_NS) > $(POPPY_BUILD)/logs/$$test.log 2>&1 || status=1; \
	  result=$$(grep -v '^FIGURE ' $(POPPY_BUILD)/logs/$$test.log | tail -n 1); \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  printf '%-11s %-11s %6.2f s\n' $$test "$$result" $$seconds; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$status

.DEFAULT_GOAL := $(POPPY_PREVIOUS_GOAL)
