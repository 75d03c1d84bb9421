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

# CLOCK TREE
# Insertion delay and skew of the routed trees against the specification's limits, one openroad session per
# corner with sign-off's extracted parasitics. The fault target tightens the insertion limit to 0.1 ns, which the
# root mux and a gate alone exceed, and removes a SPEF.
CLOCK_DB ?= build/flow/6_final.odb
CLOCK_SIGNOFF_OUT ?= build/signoff/kclock_resampler
CLOCK_SPEF_SLOW ?= $(CLOCK_SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_FAST ?= $(CLOCK_SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef
CLOCK_OUT = $(OWN_BUILD)/clock_check
CLOCK_FAULT_OUT = $(CLOCK_OUT)/fault
CLOCK_OPENROAD = openroad -no_init -threads 1 -exit

.PHONY: clock-check clock-check-fault

# The two corners run at the same time, one thread each.
clock-check:
	@mkdir -p $(CLOCK_OUT)
	@( CORNERS=slow CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_SLOW) $(CLOCK_OPENROAD) checks/clock_check.tcl \
	    > $(CLOCK_OUT)/slow.log 2>&1; echo $$? > $(CLOCK_OUT)/slow.status ) & \
	( CORNERS=fast CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_FAST) $(CLOCK_OPENROAD) checks/clock_check.tcl \
	    > $(CLOCK_OUT)/fast.log 2>&1; echo $$? > $(CLOCK_OUT)/fast.status ) & wait
	@status=0; for corner in slow fast; do \
	    grep '^PASS\|^FAIL\|^clock_check' $(CLOCK_OUT)/$$corner.log; \
	    code=$$(cat $(CLOCK_OUT)/$$corner.status); \
	    if [ $$code -gt $$status ]; then status=$$code; fi; \
	    if [ $$code -ne 0 ] && ! grep -q '^FAIL' $(CLOCK_OUT)/$$corner.log; then \
	        echo "FAIL clock_check: the $$corner session ended with status $$code"; tail -5 $(CLOCK_OUT)/$$corner.log; fi; \
	done; exit $$status

clock-check-fault:
	@mkdir -p $(CLOCK_FAULT_OUT) && rm -f $(CLOCK_FAULT_OUT)/missing.spef
	@( CORNERS=fast CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF_FAST) CLOCK_CHECK_INSERTION_NS=0.1 \
	    $(CLOCK_OPENROAD) checks/clock_check.tcl > $(CLOCK_FAULT_OUT)/tight_insertion.log 2>&1; \
	    echo $$? > $(CLOCK_FAULT_OUT)/tight_insertion.status ) & \
	( CORNERS=slow CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_FAULT_OUT)/missing.spef \
	    $(CLOCK_OPENROAD) checks/clock_check.tcl > $(CLOCK_FAULT_OUT)/missing_spef.log 2>&1; \
	    echo $$? > $(CLOCK_FAULT_OUT)/missing_spef.status ) & wait
	@grep '^FAIL' $(CLOCK_FAULT_OUT)/tight_insertion.log; \
	    test "$$(cat $(CLOCK_FAULT_OUT)/tight_insertion.status)" -eq 1 && \
	    grep -q '^FAIL ff_n40C_1v95 clk_core insertion delay over [0-9]* pins [0-9.]* ns, at most 0.100$$' \
	        $(CLOCK_FAULT_OUT)/tight_insertion.log
	@grep '^FAIL' $(CLOCK_FAULT_OUT)/missing_spef.log; \
	    test "$$(cat $(CLOCK_FAULT_OUT)/missing_spef.status)" -eq 2 && \
	    grep -q '^FAIL clock_check: cannot read the inputs, $(CLOCK_FAULT_OUT)/missing.spef is missing' \
	        $(CLOCK_FAULT_OUT)/missing_spef.log
	@echo "clock-check-fault: the tight limit and the missing SPEF were caught"

# SRAM DERATES
# Stands in for sign-off's sdc item on the SRAM's early -cell_check derate, which sign-off reads as helping: the
# factors lie on the pessimistic side while the macro's hold constraints are at or below 0 (signoff/pending). The
# fault target gives it a Liberty whose first hold table starts above 0.
SRAM_DERATE_OUT = $(OWN_BUILD)/sram_derate

.PHONY: sram-derate sram-derate-fault
sram-derate:
	@python3 checks/sram_derate.py

sram-derate-fault:
	@mkdir -p $(SRAM_DERATE_OUT)
	@python3 tests/cases/sram_hold_positive.py \
	    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib $(SRAM_DERATE_OUT)/hold_positive.lib
	@python3 checks/sram_derate.py --liberty $(SRAM_DERATE_OUT)/hold_positive.lib > $(SRAM_DERATE_OUT)/hold_positive.log 2>&1; \
	    status=$$?; grep '^FAIL' $(SRAM_DERATE_OUT)/hold_positive.log; \
	    test $$status -eq 1 && grep -q '^FAIL sram_derate 126 hold constraint values in hold_positive.lib, largest 0.01 ns' \
	        $(SRAM_DERATE_OUT)/hold_positive.log
	@echo "sram-derate-fault: the positive hold constraint was caught"

# SRAM PATHS
# A report of the worst setup and hold slack into and out of the SRAM macros in each mode at each corner, with
# sign-off's SPEF, six sessions of one thread at the same time. It judges no limit (sign-off's timing check does);
# it fails when a session fails.
MACRO_SPEF_TYPICAL ?= $(CLOCK_SIGNOFF_OUT)/parasitics/tt_025C_1v80.spef
MACRO_OUT = $(OWN_BUILD)/macro_timing

.PHONY: macro-timing
macro-timing:
	@mkdir -p $(MACRO_OUT)
	@for mode in func shift; do \
	    for corner in slow typical fast; do \
	        spef=$$(case $$corner in slow) echo $(CLOCK_SPEF_SLOW);; typical) echo $(MACRO_SPEF_TYPICAL);; \
	            fast) echo $(CLOCK_SPEF_FAST);; esac); \
	        ( CORNERS=$$corner MACRO_MODE=$$mode MACRO_DB=$(CLOCK_DB) MACRO_SPEF=$$spef $(CLOCK_OPENROAD) \
	            checks/macro_timing.tcl > $(MACRO_OUT)/$${mode}_$$corner.log 2>&1; \
	            echo $$? > $(MACRO_OUT)/$${mode}_$$corner.status ) & \
	    done; \
	done; wait
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	    if [ "$$(cat $(MACRO_OUT)/$${mode}_$$corner.status)" -ne 0 ]; then status=1; \
	        echo "FAIL macro_timing: the $$mode $$corner session failed"; tail -5 $(MACRO_OUT)/$${mode}_$$corner.log; \
	    else grep '^macro_timing ' $(MACRO_OUT)/$${mode}_$$corner.log; fi; \
	done; done; exit $$status

# IDLE POWER
# Idle against full-load standard-cell power on the final netlist with extracted parasitics at the typical corner.
# The idle figure is the worse of two runs: idle from the reset on, and idle after a sweep has drained. The check
# also writes the breakdown by unit, group and part of the clock tree. The fault target simulates a copy of the
# netlist whose clk_core idle gate is tied open, gives a missing SPEF and a drained run without a sweep, and reads
# the open-gate sessions again with one clock cell taken out of a log.
IDLE_DB ?= build/flow/6_final.odb
IDLE_NETLIST ?= build/flow/6_final.v
IDLE_SPEF ?= build/signoff/kclock_resampler/parasitics/tt_025C_1v80.spef
IDLE_DRAINED_TEST ?= idle_after_sweep
IDLE_THREADS ?= 4
IDLE_FLAGS ?=
IDLE_OUT = $(OWN_BUILD)/idle_power
IDLE_FAULT_OUT = $(IDLE_OUT)/fault
IDLE_CHECK = python3 checks/idle_power.py --db $(IDLE_DB) --drained-test $(IDLE_DRAINED_TEST) --threads $(IDLE_THREADS) $(IDLE_FLAGS)

.PHONY: idle-power idle-power-fault

idle-power:
	@$(IDLE_CHECK) --netlist $(IDLE_NETLIST) --spef $(IDLE_SPEF) --out $(IDLE_OUT)

idle-power-fault:
	@mkdir -p $(IDLE_FAULT_OUT)/gate_open && rm -f $(IDLE_FAULT_OUT)/missing.spef
	@python3 tests/cases/idle_power_gate_open.py $(IDLE_NETLIST) $(IDLE_FAULT_OUT)/gate_open/netlist.v
	@$(IDLE_CHECK) --netlist $(IDLE_FAULT_OUT)/gate_open/netlist.v --spef $(IDLE_SPEF) --out $(IDLE_FAULT_OUT)/gate_open \
	    > $(IDLE_FAULT_OUT)/gate_open.log 2>&1; \
	    status=$$?; cat $(IDLE_FAULT_OUT)/gate_open.log; \
	    test $$status -eq 1 && \
	    grep -q '^idle_power: idle window, [0-9]* signal changes, [1-9][0-9]* rising edges at the clk_core idle gate' \
	        $(IDLE_FAULT_OUT)/gate_open.log && \
	    grep -q '^idle_power: drained window, [0-9]* signal changes, [1-9][0-9]* rising edges at the clk_core idle gate' \
	        $(IDLE_FAULT_OUT)/gate_open.log && \
	    grep -q '^FAIL idle_power: \(idle\|drained idle\) [0-9.]* mW is [0-9.]*% of full load [0-9.]* mW, at most 15%$$' \
	        $(IDLE_FAULT_OUT)/gate_open.log
	@$(IDLE_CHECK) --netlist $(IDLE_NETLIST) --spef $(IDLE_FAULT_OUT)/missing.spef --out $(IDLE_FAULT_OUT)/missing_spef \
	    > $(IDLE_FAULT_OUT)/missing_spef.log 2>&1; \
	    status=$$?; cat $(IDLE_FAULT_OUT)/missing_spef.log; \
	    test $$status -eq 2 && \
	    grep -q '^FAIL idle_power: cannot read \(.*/\)\?$(IDLE_FAULT_OUT)/missing.spef$$' $(IDLE_FAULT_OUT)/missing_spef.log
	@$(IDLE_CHECK) --netlist $(IDLE_NETLIST) --spef $(IDLE_SPEF) --drained-test idle --out $(IDLE_FAULT_OUT)/no_sweep \
	    > $(IDLE_FAULT_OUT)/no_sweep.log 2>&1; \
	    status=$$?; cat $(IDLE_FAULT_OUT)/no_sweep.log; \
	    test $$status -eq 2 && \
	    grep -q '^FAIL idle_power: test=idle has 0 triggers and 0 words with k-clock edges, so no sweep$$' \
	        $(IDLE_FAULT_OUT)/no_sweep.log
	@python3 tests/cases/idle_power_dropped_cell.py $(IDLE_FAULT_OUT)/gate_open $(IDLE_FAULT_OUT)/dropped_cell
	@$(IDLE_CHECK) --netlist $(IDLE_FAULT_OUT)/gate_open/netlist.v --spef $(IDLE_SPEF) \
	    --out $(IDLE_FAULT_OUT)/dropped_cell --from-logs > $(IDLE_FAULT_OUT)/dropped_cell.log 2>&1; \
	    status=$$?; cat $(IDLE_FAULT_OUT)/dropped_cell.log; \
	    test $$status -eq 2 && \
	    grep -q '^FAIL idle_power: idle: the Clock cells add up to .* W, report_power gives .* W in ' \
	        $(IDLE_FAULT_OUT)/dropped_cell.log
	@echo "idle-power-fault: the open idle gate, the missing SPEF, the run without a sweep and the dropped cell were caught"

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)

# UTILIZATION
# Standard cells, taps and macros over the core of the final database, against the specification's 45%. The fault
# target gives a target of 40% and a missing database.
UTILIZATION_DB ?= build/flow/6_final.odb
UTILIZATION_OUT = $(OWN_BUILD)/utilization

.PHONY: utilization utilization-fault

utilization:
	@mkdir -p $(UTILIZATION_OUT)
	@UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(FINAL_UTILIZATION_TOLERANCE) openroad -no_init -exit checks/utilization.tcl \
	    > $(UTILIZATION_OUT)/utilization.log 2>&1; status=$$?; grep '^PASS\|^FAIL' $(UTILIZATION_OUT)/utilization.log \
	    || tail -5 $(UTILIZATION_OUT)/utilization.log; test $$status -eq 0

utilization-fault:
	@mkdir -p $(UTILIZATION_OUT)/fault
	@UTILIZATION_DB=$(UTILIZATION_DB) UTILIZATION_TARGET=40 UTILIZATION_TOLERANCE=$(FINAL_UTILIZATION_TOLERANCE) \
	    openroad -no_init -exit checks/utilization.tcl > $(UTILIZATION_OUT)/fault/target.log 2>&1; \
	    test $$? -eq 1 && grep '^FAIL utilization: [0-9.]*% .*, 40 +- ' $(UTILIZATION_OUT)/fault/target.log
	@UTILIZATION_DB=$(UTILIZATION_OUT)/fault/missing.odb UTILIZATION_TARGET=$(CORE_UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(FINAL_UTILIZATION_TOLERANCE) openroad -no_init -exit checks/utilization.tcl \
	    > $(UTILIZATION_OUT)/fault/missing.log 2>&1; \
	    test $$? -eq 2 && grep '^FAIL utilization: cannot read the inputs' $(UTILIZATION_OUT)/fault/missing.log
	@echo "utilization-fault: the 40% target and the missing database were caught"
