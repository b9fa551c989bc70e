# Release 1.1, FREEZE: the model's cases and the bench runs of the patched copy

# Leave the including makefile its own default goal
FREEZE_VERIFY_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

FREEZE_CASES := $(FREEZE)/cases
FREEZE_SIM_BUILD := $(FREEZE)/verify

.PHONY: freeze-cases freeze-sim freeze-sim-four-state

# Cases of both releases from the patched model
# Without an option the model writes the 1.0 cases, which must equal the
# committed ones byte for byte. With --release 1.1 it writes those that the
# test patch puts into the copy.
freeze-cases: freeze-source
	@rm -rf $(FREEZE_CASES) && mkdir -p $(FREEZE_CASES)
	@for release in 1.0 1.1; do \
	  $(PYTHON_EXE) $(FREEZE_SRC)/model/cases.py --release $$release --out $(FREEZE_CASES)/$$release \
	    > $(FREEZE_CASES)/$$release.log 2>&1 || { cat $(FREEZE_CASES)/$$release.log; exit 1; }; \
	done
	@status=0; \
	for pair in 1.0:tests/cases 1.1:$(FREEZE_SRC)/tests/cases; do \
	  release=$${pair%%:*}; committed=$${pair#*:}; \
	  count=$$(ls $$committed/*.hex 2>/dev/null | wc -l); \
	  if [ $$count -eq 0 ]; then \
	    echo "$$release cases: no .hex files in $$committed"; status=1; \
	  elif diff -r -q -x README.rst $$committed $(FREEZE_CASES)/$$release; then \
	    echo "$$release cases: $$count files equal to $$committed"; \
	  else \
	    echo "$$release cases: differ from $$committed"; status=1; \
	  fi; \
	done; exit $$status

# Bench runs of the copy
# The patched bench reads its cases from the copy's tests/cases unless
# +case_dir says otherwise. The RTL list is left to the inner make, which
# runs after the copy exists.
FREEZE_SIM_VARIABLES = SIM_RTL='$$(sort $$(wildcard $(FREEZE_SRC)/rtl/*.v))' \
	SIM_BENCH=$(FREEZE_SRC)/tb/kirriemuir_ec_tb.sv \
	SIM_CELLS="$(FREEZE_SRC)/tb/cells/sg13g2_slgcp_1.v $(FREEZE_SRC)/tb/cells/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"

freeze-sim: freeze-source
	@$(MAKE) --no-print-directory sim SIM_BUILD=$(FREEZE_SIM_BUILD) $(FREEZE_SIM_VARIABLES)

freeze-sim-four-state: freeze-source
	@$(MAKE) --no-print-directory sim-four-state SIM_FOUR_STATE_BUILD=$(FREEZE_SIM_BUILD)/four_state \
	  $(FREEZE_SIM_VARIABLES)

.DEFAULT_GOAL := $(FREEZE_VERIFY_PREVIOUS_GOAL)
