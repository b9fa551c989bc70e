# Faults planted by the router in a copy of the layout

FLOW := build/flow
THREADS := 4
include tools/tools.mk

CLOCK_LAYOUT ?= $(FLOW)/final.odb

.PHONY: clock-delay-chain

clock-delay-chain:
	FAULT_LAYOUT=$(CLOCK_LAYOUT) $(call layout_report,tests/faults/clock_delay_chain.tcl)
