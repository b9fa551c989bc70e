# Hand-off views of the routed block
# A trial on an earlier routed stage goes to its own folder, for example
#   make handoff-views HANDOFF=build/handoff_dev HANDOFF_STAGE=9_detail_route

HANDOFF ?= build/handoff
HANDOFF_STAGE ?= final
HANDOFF_DEF = $(FLOW)/$(HANDOFF_STAGE).def
HANDOFF_CORNERS := slow typical fast
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl

HANDOFF_ABSTRACT := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_TIMING := $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF)/$(TOP).sdc

.PHONY: handoff handoff-views handoff-gds handoff-abstract handoff-check \
	$(addprefix handoff-,$(HANDOFF_CORNERS))

handoff: handoff-gds handoff-views handoff-check
handoff-views: handoff-abstract $(addprefix handoff-,$(HANDOFF_CORNERS))
handoff-gds: $(HANDOFF)/$(TOP).gds
handoff-abstract: $(HANDOFF_ABSTRACT)
$(addprefix handoff-,$(HANDOFF_CORNERS)): handoff-%: $(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef
handoff-slow: $(HANDOFF)/$(TOP).sdc
handoff-check: $(HANDOFF)/check.log

$(HANDOFF)/$(TOP).gds: $(FLOW)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The models are written from a copy of the constraints without
# set_driving_cell, because the model writer would count the input driver
# into every arc of the block.
$(HANDOFF)/constraints.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v -E '^\s*set_driving_cell' $< > $@

$(HANDOFF)/stamps/abstract: $(HANDOFF_DEF) $(HANDOFF_INPUTS) FORCE
	$(stamp)
$(addprefix $(HANDOFF)/stamps/,$(HANDOFF_CORNERS)): $(HANDOFF)/stamps/%: $(HANDOFF_DEF) \
		$(HANDOFF)/constraints.sdc $(HANDOFF_INPUTS) FORCE
	$(stamp)
$(HANDOFF)/stamps/check: $(HANDOFF)/$(TOP).lef $(HANDOFF_LIBS) rtl/$(TOP).v $(HANDOFF_DEF) \
		flow/handoff_check.tcl flow/settings.tcl FORCE
	$(stamp)

# One session a view: $(1) is abstract or a corner. Each corner is loaded
# alone, because a session with several gives the fast model the slow
# clock-to-output. The slow session also writes the functional constraints.
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@echo "hand-off views, $(1)"
	@start=$$(date +%s); HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF) \
		HANDOFF_LAYOUT=$(FLOW)/$(HANDOFF_STAGE).odb HANDOFF_SDC=$(HANDOFF)/constraints.sdc \
		SIGNOFF_MODE=func $(if $(filter slow,$(1)),HANDOFF_CONSTRAINTS=$(HANDOFF)/$(TOP).sdc) \
		$(call layout_report,flow/handoff.tcl) > $(HANDOFF)/logs/$(1).log 2>&1 || \
		{ tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/logs/runtimes.txt
endef

$(HANDOFF_ABSTRACT) $(HANDOFF_TIMING): private THREADS = 4

$(HANDOFF_ABSTRACT) &: $(HANDOFF)/stamps/abstract
	$(call handoff_session,abstract)

$(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP).sdc &: $(HANDOFF)/stamps/slow
	$(call handoff_session,slow)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/stamps/%
	$(call handoff_session,$*)

$(HANDOFF)/check.log: $(HANDOFF)/stamps/check
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_DEF) $(OPENROAD) flow/handoff_check.tcl > $@.new 2>&1 || \
		{ grep -E '^(FAIL|Error)' $@.new; exit 1; }
	@mv $@.new $@
	@grep -E '^(Abstract|Timing view|Clock to output|PASS)' $@
