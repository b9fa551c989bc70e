# Hand-off views of the routed block
# A trial on an earlier routed stage goes to its own folder, for example
#   make handoff-views HANDOFF=build/handoff_dev HANDOFF_STAGE=9_detail_route

HANDOFF ?= build/handoff
HANDOFF_STAGE ?= final
HANDOFF_DEF = $(FLOW)/$(HANDOFF_STAGE).def
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_INPUTS := flow/handoff.tcl flow/settings.tcl

HANDOFF_ABSTRACT := $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_PORTS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/check/$(TOP)_$(corner).ports)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)

.PHONY: handoff handoff-views handoff-gds handoff-abstract handoff-check \
	$(addprefix handoff-,$(HANDOFF_CORNERS) $(HANDOFF_MODES))

# The check runs in a make of its own, so that it reads the views as they
# stand and never sets off a rebuild of the layout.
handoff: handoff-gds handoff-views
	@$(MAKE) --no-print-directory handoff-check
handoff-views: handoff-abstract $(addprefix handoff-,$(HANDOFF_CORNERS) $(HANDOFF_MODES))
handoff-gds: $(HANDOFF)/$(TOP).gds
handoff-abstract: $(HANDOFF_ABSTRACT)
$(addprefix handoff-,$(HANDOFF_CORNERS)): handoff-%: $(HANDOFF)/$(TOP)_%.lib
$(addprefix handoff-,$(HANDOFF_MODES)): handoff-%: $(HANDOFF)/$(TOP)_%.sdc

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
$(addprefix $(HANDOFF)/stamps/,$(HANDOFF_MODES)): $(HANDOFF)/stamps/%: $(HANDOFF_DEF) \
		$(HANDOFF)/$(TOP)_slow.spef $(SDC) $(HANDOFF_INPUTS) FORCE
	$(stamp)

# One session a view: $(1) is abstract, a corner or a mode, $(2) the
# constraints that it reads and $(3) their mode. Each corner is loaded
# alone, because a session with several gives the fast model the slow
# clock-to-output.
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@echo "hand-off views, $(1)"
	@start=$$(date +%s); HANDOFF_VIEW=$(1) HANDOFF_DIR=$(HANDOFF) \
		HANDOFF_LAYOUT=$(FLOW)/$(HANDOFF_STAGE).odb HANDOFF_SDC=$(2) SIGNOFF_MODE=$(3) \
		$(call layout_report,flow/handoff.tcl) > $(HANDOFF)/logs/$(1).log 2>&1 || \
		{ tail -20 $(HANDOFF)/logs/$(1).log; exit 1; }; \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF)/logs/runtimes.txt
endef

$(HANDOFF_ABSTRACT) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_PORTS) $(HANDOFF_SDCS) handoff-check: \
	private THREADS = 4

$(HANDOFF_ABSTRACT) &: $(HANDOFF)/stamps/abstract
	$(call handoff_session,abstract,,func)

$(HANDOFF)/$(TOP)_%.lib $(HANDOFF)/$(TOP)_%.spef $(HANDOFF)/check/$(TOP)_%.ports: $(HANDOFF)/stamps/%
	$(call handoff_session,$*,$(HANDOFF)/constraints.sdc,func)

# Each mode's constraints are written from the constraints file as signed
# off, drivers included.
$(HANDOFF_SDCS): $(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF)/stamps/%
	$(call handoff_session,$*,$(SDC),$*)

# The views' ports in one session, then each corner's model in a session of
# its own
handoff-check:
	@mkdir -p $(HANDOFF)/logs
	@status=0; for part in views $(HANDOFF_CORNERS); do \
		script=flow/handoff_model_check.tcl; [ $$part = views ] && script=flow/handoff_check.tcl; \
		log=$(HANDOFF)/logs/check_$$part.log; \
		HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_CORNER=$$part \
			$(call layout_report,$$script) > $$log 2>&1 || status=1; \
		grep -q '^PASS' $$log || status=1; \
		grep -E '^(RTL|Abstract|Netlist|Parasitics|Constraints|Timing view|Model|PASS|FAIL|Error)' $$log; \
	done > $(HANDOFF)/check.log; \
	awk '!/^RTL/ || !rtl++' $(HANDOFF)/check.log; \
	[ $$status -eq 0 ] || { echo "hand-off check failed, logs $(HANDOFF)/logs/check_*.log"; exit 1; }
