# Output samples of release 2.3 at 7.142 ns and 2.4 at 6.25 ns in Poppy (speed/samples.py)

# Leave the including makefile its own default goal
SAMPLES_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

SAMPLES_REFERENCE ?= build/power/src
SAMPLES_REFERENCE_PERIOD_NS ?= 7.142
SAMPLES_COPY ?= build/speed/src
SAMPLES_PERIOD_NS ?= 6.25
SAMPLES_BUILD ?= build/speed/samples
# ring_reset, rules and config publish over the 40 ns ring in mid-traffic,
# and at 6.25 ns a publish lands on a later sample than at 7.142 ns, which
# both benches accept. Their streams are compared by the benches alone.
SAMPLES_TESTS ?= $(filter-out ring_reset rules config,$(SIM_TESTS))
SAMPLES_JOBS ?= 4

# The script writes the second top, {dump}, which dumps the DUT's stream
# ports into the VCD named by +samples_vcd. One simulator thread a run keeps
# the comparison within SAMPLES_JOBS threads.
SAMPLES_SIMULATE = poppy sim -f {files} --top $(SIM_TOP) --top {dump} --seed 1 --threads 1 --build-threads 1 \
	+notimingchecks +test={test} +period_ns={period} +samples_vcd={vcd}

.PHONY: speed-samples

speed-samples: power-source speed-source
	python3 speed/samples.py --reference $(SAMPLES_REFERENCE) --reference-period $(SAMPLES_REFERENCE_PERIOD_NS) \
		--copy $(SAMPLES_COPY) --period $(SAMPLES_PERIOD_NS) --build $(SAMPLES_BUILD) \
		--tests $(SAMPLES_TESTS) --jobs $(SAMPLES_JOBS) --simulate '$(SAMPLES_SIMULATE)'

.DEFAULT_GOAL := $(SAMPLES_PREVIOUS_GOAL)
