# OWN CHECKS
# Four-state simulation of the RTL and scan shift simulation of a netlist. Each fault target passes only when its
# check fails on the bad input with the expected message.
# Included ahead of the main targets, this file must not change the default goal.
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
OWN_BUILD = build/own
SCAN_DB ?= build/flow/3_4_place.odb
SCAN_OUT = $(OWN_BUILD)/scan_shift/$(basename $(notdir $(SCAN_DB)))
SCAN_FAULT_OUT = $(OWN_BUILD)/scan_shift/fault
FOUR_STATE_FAULT_OUT = $(OWN_BUILD)/four_state/fault

.PHONY: four-state four-state-fault scan-shift scan-shift-fault

four-state:
	@sh checks/four_state.sh

four-state-fault:
	@mkdir -p $(FOUR_STATE_FAULT_OUT)
	@sh checks/four_state.sh tests/cases/four_state_no_div_sync.args > $(FOUR_STATE_FAULT_OUT)/no_div_sync.log 2>&1; \
	    status=$$?; cat $(FOUR_STATE_FAULT_OUT)/no_div_sync.log; \
	    test $$status -eq 1 && grep -q '^four_state: m_axis_tvalid is X at cycle' $(FOUR_STATE_FAULT_OUT)/no_div_sync.log
	@sh checks/four_state.sh tests/cases/four_state_no_core_reset.args > $(FOUR_STATE_FAULT_OUT)/no_core_reset.log 2>&1; \
	    status=$$?; cat $(FOUR_STATE_FAULT_OUT)/no_core_reset.log; \
	    test $$status -eq 1 && \
	    grep -q '^four_state: m_axis_tvalid is X 20 cycles after the reset release' $(FOUR_STATE_FAULT_OUT)/no_core_reset.log
	@echo "four-state-fault: both bad inputs were caught"

scan-shift:
	@python3 checks/scan_shift.py --db $(SCAN_DB) --out $(SCAN_OUT)

# The two bad netlists are simulated at the same time, one thread each.
scan-shift-fault:
	@mkdir -p $(SCAN_FAULT_OUT)/broken_link $(SCAN_FAULT_OUT)/gate_closed
	@python3 checks/scan_shift.py --db $(SCAN_DB) --out $(SCAN_FAULT_OUT) --write-only
	@python3 tests/cases/scan_shift_broken_link.py $(SCAN_FAULT_OUT)/netlist.v $(SCAN_FAULT_OUT)/broken_link/netlist.v
	@python3 tests/cases/scan_shift_gate_closed.py $(SCAN_FAULT_OUT)/netlist.v $(SCAN_FAULT_OUT)/gate_closed/netlist.v
	@for fault in broken_link gate_closed; do \
	    ( python3 checks/scan_shift.py --netlist $(SCAN_FAULT_OUT)/$$fault/netlist.v --out $(SCAN_FAULT_OUT)/$$fault \
	        > $(SCAN_FAULT_OUT)/$$fault/check.log 2>&1; echo $$? > $(SCAN_FAULT_OUT)/$$fault/status ) & \
	done; wait
	@cat $(SCAN_FAULT_OUT)/broken_link/check.log; \
	    test "$$(cat $(SCAN_FAULT_OUT)/broken_link/status)" -eq 1 && \
	    grep -q '^scan_shift: chain 3 is broken after .* net 1.b0 has no driver' $(SCAN_FAULT_OUT)/broken_link/check.log && \
	    grep -q '^scan_shift: chain 3 shows the pattern at no delay' $(SCAN_FAULT_OUT)/broken_link/check.log
	@# Only the simulation can see this one: the chains themselves are whole
	@cat $(SCAN_FAULT_OUT)/gate_closed/check.log; \
	    test "$$(cat $(SCAN_FAULT_OUT)/gate_closed/status)" -eq 1 && \
	    grep -q '^scan_shift: chain [0-7] fails, ' $(SCAN_FAULT_OUT)/gate_closed/check.log && \
	    ! grep -q 'problems in the chain trace' $(SCAN_FAULT_OUT)/gate_closed/check.log
	@echo "scan-shift-fault: both bad netlists were caught"

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
