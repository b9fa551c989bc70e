# Release 1.1, FREEZE: the patched copy of the sources

# Leave the including makefile its own default goal
FREEZE_PREVIOUS_GOAL := $(.DEFAULT_GOAL)

FREEZE := build/freeze
FREEZE_SRC := $(FREEZE)/src
FREEZE_PATCHES := $(sort $(wildcard eco/freeze/*.patch))
FREEZE_INPUTS := $(RTL) $(wildcard tb/*.sv tb/cells/* tests/cases/* model/*.py) design.json $(FREEZE_PATCHES)

.PHONY: freeze-source

# The patched copy
# The 1.0 sources are copied as they are and the patches applied in name
# order, the RTL first. The copy is redone only when an input's content
# changes.
freeze-source: $(FREEZE_SRC)/design.json

$(FREEZE)/stamps/source: $(FREEZE_INPUTS) FORCE
	$(stamp)
$(FREEZE_SRC)/design.json: $(FREEZE)/stamps/source
	@rm -rf $(FREEZE_SRC) && mkdir -p $(FREEZE_SRC)
	@cp -r rtl tb tests model design.json $(FREEZE_SRC)/
	@rm -rf $(FREEZE_SRC)/model/__pycache__
	@for patch in $(FREEZE_PATCHES); do \
		patch -p1 -s -d $(FREEZE_SRC) -i $(CURDIR)/$$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy in $(FREEZE_SRC): $(notdir $(FREEZE_PATCHES))"

.DEFAULT_GOAL := $(FREEZE_PREVIOUS_GOAL)
