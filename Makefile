PROJECT_DIR := $(abspath .)
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_DIR := $(PROJECT_DIR)/flow
VIEWS_DIR := $(BUILD_DIR)/views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
NUM_CORES := 8
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
export PROJECT_DIR BUILD_DIR FLOW_DIR VIEWS_DIR FLOW_HOME PLATFORM_DIR NUM_CORES

include flow/config.mk

# KIT
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export PLACE_SITE := unithd
export TAP_CELL_NAME := sky130_fd_sc_hd__tapvpwrvgnd_1
export TIELO_CELL_AND_PORT := sky130_fd_sc_hd__conb_1 LO
export TIEHI_CELL_AND_PORT := sky130_fd_sc_hd__conb_1 HI

# SOURCES
# design.json names the RTL. Without it, every file in rtl/ is taken, with rtl/ as the include folder.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
               || ls rtl/*.v)
export VERILOG_FILES := $(abspath $(RTL_FILES))
export VERILOG_INCLUDE_DIRS := $(PROJECT_DIR)/rtl

STAGE = $(FLOW_DIR)/stage.sh
COMMON_INPUTS = $(FLOW_DIR)/common.tcl $(SDC_FILE) $(PROJECT_DIR)/constraints/common.tcl \
                $(VIEWS_DIR)/$(SRAM_MASTER).lef $(VIEWS_DIR)/$(SRAM_MASTER)_slow.lib $(VIEWS_DIR)/$(SRAM_MASTER)_fast.lib
COMMON_VARIABLES = CORNERS SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER

.PHONY: all macro-views synth floorplan global-place place check-floorplan check-floorplan-fault report image clean-flow
all: place

# VIEWS
macro-views:
	@$(STAGE) views $(VIEWS_DIR)/$(SRAM_MASTER)_fast.lib "PDK_ROOT" $(FLOW_DIR)/prepare_views.sh -- \
	    $(FLOW_DIR)/prepare_views.sh $(VIEWS_DIR)

# SYNTHESIS
ORFS_WORK = $(BUILD_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
synth: macro-views
	@$(STAGE) synth $(BUILD_DIR)/1_synth.v "ABC_AREA ADDER_MAP_FILE SYNTH_ARGS ABC_CLOCK_PERIOD_IN_PS" \
	    $(VERILOG_FILES) $(wildcard $(PROJECT_DIR)/rtl/*.vh) $(VIEWS_DIR)/$(SRAM_MASTER).lib $(FLOW_DIR)/synth.sh -- \
	    $(FLOW_DIR)/synth.sh $(ORFS_WORK) $(BUILD_DIR)/1_synth.v

# FLOORPLAN
floorplan: synth
	@$(STAGE) 2_1_floorplan $(BUILD_DIR)/2_1_floorplan.odb "$(COMMON_VARIABLES) CORE_WIDTH CORE_HEIGHT DIE_MARGIN_X DIE_MARGIN_Y" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/floorplan.tcl -- $(OPENROAD) $(FLOW_DIR)/floorplan.tcl
	@$(STAGE) 2_2_macros $(BUILD_DIR)/2_2_macros.odb "$(COMMON_VARIABLES) SRAM_MASTER MACRO_HALO MACRO_COLUMN_GAP \
	    MACRO_WEST_STRIP MACRO_OUTER_BAND MACRO_TOP_EDGE_GRID MACRO_TOP_EDGE_OFFSET" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_DIR)/macro_place.tcl -- $(OPENROAD) $(FLOW_DIR)/macro_place.tcl
	@$(STAGE) 2_3_pins $(BUILD_DIR)/2_3_pins.odb "$(COMMON_VARIABLES) IO_PLACER_H IO_PLACER_V" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/2_2_macros.odb $(FLOW_DIR)/pin_place.tcl $(FLOW_DIR)/pins.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/pin_place.tcl
	@$(STAGE) 2_4_taps $(BUILD_DIR)/2_4_taps.odb "$(COMMON_VARIABLES) TAP_CELL_NAME MACRO_HALO" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/2_3_pins.odb $(FLOW_DIR)/tapcell.tcl -- $(OPENROAD) $(FLOW_DIR)/tapcell.tcl
	@$(STAGE) 2_5_pdn $(BUILD_DIR)/2_5_pdn.odb "$(COMMON_VARIABLES) SRAM_MASTER" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/2_4_taps.odb $(FLOW_DIR)/pdn.tcl -- $(OPENROAD) $(FLOW_DIR)/pdn.tcl

# PLACEMENT
global-place: floorplan
	@$(STAGE) 3_1_global_place $(BUILD_DIR)/3_1_global_place.odb "$(COMMON_VARIABLES) PLACE_DENSITY" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/2_5_pdn.odb $(FLOW_DIR)/global_place.tcl -- $(OPENROAD) $(FLOW_DIR)/global_place.tcl
	@$(STAGE) 3_2_scan $(BUILD_DIR)/3_2_scan.odb "$(COMMON_VARIABLES) SCAN_CHAINS IO_PLACER_H IO_PLACER_V" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/3_1_global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/pins.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl

place: global-place
	@$(STAGE) 3_3_resize $(BUILD_DIR)/3_3_resize.odb "$(COMMON_VARIABLES) SRAM_MASTER MACRO_HALO" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/3_2_scan.odb $(FLOW_DIR)/resize.tcl -- $(OPENROAD) $(FLOW_DIR)/resize.tcl
	@$(STAGE) 3_4_place $(BUILD_DIR)/3_4_place.odb "$(COMMON_VARIABLES) SETUP_SLACK_MARGIN" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/3_3_resize.odb $(FLOW_DIR)/repair_timing.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/repair_timing.tcl

clean-flow:
	rm -rf $(BUILD_DIR)/stamps $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/*.odb $(BUILD_DIR)/1_synth.v $(ORFS_WORK)

# CHECKS
CHECK_STAGE ?= 3_4_place
check-floorplan:
	@CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb CHECK_SETTINGS=$(FLOW_DIR)/config.mk \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $(BUILD_DIR)/logs/check_floorplan_$(CHECK_STAGE).log 2>&1; \
	    status=$$?; grep '^FAIL\|^check_floorplan' $(BUILD_DIR)/logs/check_floorplan_$(CHECK_STAGE).log; exit $$status

# The check must fail on a settings file that routes signals on met5, and on a database with one south macro
# turned to R0.
FAULT_DIR = $(BUILD_DIR)/fault
check-floorplan-fault:
	@mkdir -p $(FAULT_DIR)
	@CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb CHECK_SETTINGS=tests/cases/floorplan_settings_met5.mk \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $(FAULT_DIR)/settings_met5.log 2>&1; \
	    test $$? -eq 1 && grep 'FAIL layers: signals end at met5' $(FAULT_DIR)/settings_met5.log
	@CHECK_DB=$(BUILD_DIR)/$(CHECK_STAGE).odb FAULT_DB=$(FAULT_DIR)/flip_macro.odb \
	    $(OPENROAD) tests/cases/floorplan_flip_macro.tcl > $(FAULT_DIR)/flip_macro_write.log 2>&1
	@CHECK_DB=$(FAULT_DIR)/flip_macro.odb CHECK_SETTINGS=$(FLOW_DIR)/config.mk \
	    $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $(FAULT_DIR)/flip_macro.log 2>&1; \
	    test $$? -eq 1 && grep 'FAIL orientation: u_history.u_ch1_bank2.u_macro is R0' $(FAULT_DIR)/flip_macro.log
	@echo "check-floorplan-fault: both faults were caught"

# REPORTS
REPORT_STAGE ?= 3_4_place
report:
	REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) $(FLOW_DIR)/report_place.tcl > $(BUILD_DIR)/logs/report_$(REPORT_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/report_$(REPORT_STAGE).log; exit 1; }
	cat $(BUILD_DIR)/reports/$(REPORT_STAGE)_slack.txt
	grep -A12 'Final congestion report' $(BUILD_DIR)/logs/report_$(REPORT_STAGE).log

image:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) -python $(FLOW_DIR)/layout_data.py $(BUILD_DIR)/$(REPORT_STAGE).odb $(BUILD_DIR)/$(REPORT_STAGE)_pictures.json \
	    > $(BUILD_DIR)/logs/pictures_$(REPORT_STAGE).log 2>&1 || { tail -20 $(BUILD_DIR)/logs/pictures_$(REPORT_STAGE).log; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/layout_image.py $(BUILD_DIR)/$(REPORT_STAGE)_pictures.json \
	    $(BUILD_DIR)/reports/$(REPORT_STAGE) --stage $(REPORT_STAGE)

# Placement, clock and layout pictures of the placed, clock tree and final databases
IMAGE_STAGES ?= 3_4_place 4_cts 6_final
.PHONY: images
images:
	@for stage in $(IMAGE_STAGES); do $(MAKE) --no-print-directory image REPORT_STAGE=$$stage || exit 1; done

# POWER FEED POINTS
# Sign-off's IR check is fed at both ends of every met5 strap. The list is generated from the power grid and
# committed; ci-flow regenerates it and fails on any difference.
SOURCES_FILE ?= signoff/kclock_resampler.sources.toml
.PHONY: power-sources
power-sources: floorplan
	SOURCES_FILE=$(SOURCES_FILE) $(OPENROAD) $(FLOW_DIR)/power_sources.tcl > $(BUILD_DIR)/logs/power_sources.log 2>&1 \
	    || { tail -20 $(BUILD_DIR)/logs/power_sources.log; exit 1; }

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG = signoff/kclock_resampler.toml
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff
.PHONY: ci ci-function ci-model ci-prove ci-mtbf ci-sram ci-flow early
ci: ci-model ci-prove ci-function ci-mtbf ci-sram ci-flow

ci-sram: sram-derate sram-derate-fault

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/function

# The vectors are generated files: regenerating them must leave the checkout unchanged.
ci-model:
	python3 model/test_model.py
	@mkdir -p $(PROJECT_DIR)/build/model
	@if python3 model/test_model.py --wrong-input > $(PROJECT_DIR)/build/model/wrong_input.log 2>&1; then \
	    echo "model checks passed on a wrong input"; exit 1; fi
	@echo "model checks failed on a wrong input, as they must"
	python3 tests/cases/generate.py > $(PROJECT_DIR)/build/model/generate.log
	git diff --exit-code --stat -- tb/vectors

ci-prove: prove prove-fault

ci-mtbf:
	@mkdir -p $(PROJECT_DIR)/build/sync_mtbf
	tclsh spice/sync_mtbf/mtbf.tcl > $(PROJECT_DIR)/build/sync_mtbf/mtbf.log
	grep -A5 "^stages" $(PROJECT_DIR)/build/sync_mtbf/mtbf.log
	@# The RTL and the specification use two stages: the calculation must still choose two
	grep -q "^chosen: 2 stages" $(PROJECT_DIR)/build/sync_mtbf/mtbf.log
	sh tests/cases/sync_mtbf_bad_corner.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_4_place.odb --out $(SIGNOFF_OUT)/early

ci-flow: early
	$(MAKE) power-sources SOURCES_FILE=$(BUILD_DIR)/sources.toml
	diff -u signoff/kclock_resampler.sources.toml $(BUILD_DIR)/sources.toml
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) four-state four-state-fault
	$(MAKE) scan-shift scan-shift-fault

# BACK END AND OWN CHECKS
include flow/backend.mk
include checks/checks.mk
include checks/prove.mk
include flow/handoff.mk

# SIGN-OFF
# The project's own checks run whatever the sign-off verdict, and any failure fails the target. SIGNOFF_FLAGS takes
# --record when the figures are to be renewed.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: gds
	$(MAKE) four-state
	$(MAKE) scan-shift SCAN_DB=build/flow/6_final.odb
	@status=0; \
	    signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) clock-check CLOCK_DB=build/flow/6_final.odb || status=1; \
	    $(MAKE) macro-timing CLOCK_DB=build/flow/6_final.odb || status=1; \
	    $(MAKE) sram-derate || status=1; \
	    $(MAKE) idle-power || status=1; \
	    $(MAKE) utilization || status=1; \
	    $(MAKE) views views-check || status=1; \
	    exit $$status
