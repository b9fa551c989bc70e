# Lockstep comparison of the 2.2 and 2.3 RTL in Poppy (power/lockstep.py)

# Leave the including makefile its own default goal
LOCKSTEP_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

LOCKSTEP_REFERENCE_RTL ?= build/hold/src/rtl
LOCKSTEP_RTL ?= build/power/src/rtl
LOCKSTEP_BENCH ?= build/power/src/tb/kirriemuir_ec_tb.sv
LOCKSTEP_CELLS ?= build/power/src/tb/cells/sg13g2_slgcp_1.v build/power/src/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
LOCKSTEP_BUILD ?= build/power/lockstep
LOCKSTEP_TESTS ?= $(SIM_TESTS)
LOCKSTEP_JOBS ?= 4

# The script adds a second top, {dump}, whose $dumpvars lists what it
# compares, and names the VCD by plusarg. +vcd_arrays lets that list hold
# the lattice's register arrays. One simulator thread a run keeps the
# comparison within LOCKSTEP_JOBS threads.
LOCKSTEP_SIMULATE = poppy sim -f {files} --top $(SIM_TOP) --top {dump} --seed 1 --threads 1 --build-threads 1 \
	+notimingchecks +vcd_arrays +test={test} +period_ns=$(SIM_PERIOD_NS) +lockstep_vcd={vcd}

.PHONY: power-lockstep

power-lockstep: hold-source power-source
	python3 power/lockstep.py --reference-rtl $(LOCKSTEP_REFERENCE_RTL) --rtl $(LOCKSTEP_RTL) \
		--bench $(LOCKSTEP_BENCH) --cells $(LOCKSTEP_CELLS) --build $(LOCKSTEP_BUILD) \
		--tests $(LOCKSTEP_TESTS) --jobs $(LOCKSTEP_JOBS) --simulate '$(LOCKSTEP_SIMULATE)'

.DEFAULT_GOAL := $(LOCKSTEP_PREVIOUS_GOAL)
