.PHONY: cts route eco finish gds

# CLOCK TREE
# A clkbuf_16 drives 650 um of met3 in about 0.45 ns at ss, most of it its own delay and the wire's load. Regions of
# at most 420 sinks keep the tree below each tap to three levels, and leaf clusters of 30 registers within 100 um
# take one level off the largest one. The gated branch has 3,255 sinks since sweep control's registers joined it: at
# 400 it split into sixteen regions, whose trunk heads loaded the idle gate to 0.64 ns of slew at ss (route-11), and
# at 420 it keeps the eight regions of the release.
export CTS_TRUNK_PITCH = 650
export CTS_REGION_SINKS = 420
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100

# A clkbuf_2 delay cell adds about 0.16 ns at ss, and a clkbuf_16 that takes 30 sinks off a shared net about 0.3.
# Nets within 0.1 ns of the trim target are left alone.
export CTS_TRIM_STEP = 0.16
export CTS_SPLIT_STEP = 0.3
export CTS_TRIM_TOLERANCE = 0.1

# On global routes the early leaf nets are brought within this window, plus the trim tolerance, of the late end,
# which leaves room for the changes that detailed routing brings within the 0.6 ns skew limit.
export CLOCK_TRIM_WINDOW = 0.2

# SHIFT MODE HOLD
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/shift.sdc
export SHIFT_HOLD_MARGIN = 0.1

CLOCK_REPORT = $(FLOW_DIR)/clock_report.tcl
ROUTE_VARIABLES = $(COMMON_VARIABLES) SRAM_MASTER MACRO_HALO
clock_report = @for corner in slow fast; do \
	    CORNERS=$$corner $(STAGE) $(1)_clocks_$$corner $(BUILD_DIR)/reports/$(1)_clocks_$$corner.txt "SLOW_LIB_FILES FAST_LIB_FILES" \
	        $(FLOW_DIR)/common.tcl $(FLOW_DIR)/parasitics.tcl $(SDC_FILE) $(PROJECT_DIR)/constraints/common.tcl \
	        $(BUILD_DIR)/$(1).odb $(CLOCK_REPORT) -- \
	        env REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) $(OPENROAD) $(CLOCK_REPORT) || exit 1; \
	done

cts: place
	@$(STAGE) 4_cts $(BUILD_DIR)/4_cts.odb "$(COMMON_VARIABLES) SRAM_MASTER TIELO_CELL_AND_PORT CTS_TRUNK_PITCH CTS_REGION_SINKS MACRO_HALO \
	    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_TRIM_STEP CTS_SPLIT_STEP CTS_TRIM_TOLERANCE" \
	    $(COMMON_INPUTS) $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/clock_tree.tcl $(BUILD_DIR)/3_4_place.odb \
	    $(FLOW_DIR)/cts.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/cts.tcl
	$(call clock_report,4_cts,placement)
	@$(STAGE) 4_2_shift_hold $(BUILD_DIR)/4_2_shift_hold.odb "$(COMMON_VARIABLES) TIELO_CELL_AND_PORT SHIFT_HOLD_MARGIN" \
	    $(COMMON_INPUTS) $(SHIFT_SDC_FILE) $(FLOW_DIR)/parasitics.tcl $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/shift_hold.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/shift_hold.tcl

# ROUTING
route: cts
	@$(STAGE) 5_1_grt $(BUILD_DIR)/5_1_grt.odb "$(ROUTE_VARIABLES) TIELO_CELL_AND_PORT CTS_TRIM_STEP CTS_SPLIT_STEP \
	    CTS_TRIM_TOLERANCE CLOCK_TRIM_WINDOW" \
	    $(COMMON_INPUTS) $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/clock_tree.tcl $(BUILD_DIR)/4_2_shift_hold.odb \
	    $(FLOW_DIR)/route.tcl -- \
	    sh -c 'for step in global global_antenna global_final; do \
	        echo "route step $$step"; ROUTE_STEP=$$step $(OPENROAD) $(FLOW_DIR)/route.tcl || exit 1; done'
	$(call clock_report,5_1_grt,global_route)
	@$(STAGE) 5_2_route $(BUILD_DIR)/5_2_route.odb "$(ROUTE_VARIABLES)" \
	    $(COMMON_INPUTS) $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/clock_tree.tcl $(BUILD_DIR)/5_1_grt.odb \
	    $(FLOW_DIR)/route.tcl -- \
	    env ROUTE_STEP=detailed $(OPENROAD) $(FLOW_DIR)/route.tcl
	@$(STAGE) 5_3_antenna $(BUILD_DIR)/5_3_antenna.odb "$(ROUTE_VARIABLES)" \
	    $(COMMON_INPUTS) $(FLOW_DIR)/parasitics.tcl $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/antenna.tcl -- \
	    $(OPENROAD) $(FLOW_DIR)/antenna.tcl

# ECO ON THE ROUTED BLOCK
# The clock round sizes, twins and repeats clock drivers whose nets came out too slow, and puts back the arrival
# time that their sinks gained. The skew round then delays clk_core's earliest leaves on the clock round's
# extraction, to within ECO_CLOCK_SKEW of its latest sink. Six surveys, one per mode and corner, then list the
# endpoints under the hold margin and the setup slack that a delay cell may take, and the hold round mends them.
# The slew round mends the data nets that are still too slow on the hold round's extraction. The last surveys
# report.
export ECO_HOLD_MARGIN = 0.05
export ECO_MAX_SLEW = 0.45
export ECO_CLOCK_PIN_SLEW = 0.21
export ECO_CLOCK_SPAN = 400
export ECO_SETUP_LISTED = 2.0
export ECO_SETUP_KEEP = 0.1
# Largest distance between two buffers of a repeater chain that the hold round thins on a path short of setup
export ECO_REPEATER_SPAN = 100
export ECO_CLOCK_SKEW = 0.55
ECO_VARIABLES = $(ROUTE_VARIABLES) TIELO_CELL_AND_PORT TYPICAL_LIB_FILES CTS_TRIM_STEP ECO_HOLD_MARGIN ECO_MAX_SLEW \
	ECO_CLOCK_PIN_SLEW ECO_CLOCK_SPAN ECO_SETUP_LISTED ECO_SETUP_KEEP ECO_CLOCK_SKEW ECO_REPEATER_SPAN
ECO_INPUTS = $(COMMON_INPUTS) $(SHIFT_SDC_FILE) $(FLOW_DIR)/parasitics.tcl $(FLOW_DIR)/eco.tcl
ECO_SURVEYS = func_slow func_typical func_fast shift_slow shift_typical shift_fast
ECO_SURVEY_OPENROAD = openroad -no_init -threads 1 -exit

# The six sessions of a survey run side by side, one thread each.
eco_survey = @for survey in $(ECO_SURVEYS); do \
	    ( CORNERS=$${survey\#*_} $(STAGE) $(1)_$$survey $(BUILD_DIR)/$(1)_$$survey.endpoints "$(ECO_VARIABLES)" \
	        $(ECO_INPUTS) $(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1)_$${survey\#*_}.spef -- \
	        env ECO_STEP=survey ECO_MODE=$${survey%_*} ECO_INPUT=$(1) $(ECO_SURVEY_OPENROAD) $(FLOW_DIR)/eco.tcl; \
	        echo $$? > $(BUILD_DIR)/logs/$(1)_$$survey.status ) & \
	done; wait; \
	status=0; for survey in $(ECO_SURVEYS); do \
	    test "$$(cat $(BUILD_DIR)/logs/$(1)_$$survey.status)" = 0 || status=1; \
	    grep -h '^  \|^survey' $(BUILD_DIR)/logs/$(1)_$$survey.log | grep -v '^  pins\|^  register' || true; \
	done; exit $$status

eco: route
	@CORNERS=slow $(STAGE) 5_3_antenna_parasitics $(BUILD_DIR)/5_3_antenna_slow.spef "$(ECO_VARIABLES)" \
	    $(ECO_INPUTS) $(BUILD_DIR)/5_3_antenna.odb -- \
	    env ECO_STEP=extract $(OPENROAD) $(FLOW_DIR)/eco.tcl
	@CORNERS=slow $(STAGE) 5_4_1_eco_clock $(BUILD_DIR)/5_4_1_eco_clock.odb "$(ECO_VARIABLES)" \
	    $(ECO_INPUTS) $(BUILD_DIR)/5_3_antenna.odb $(BUILD_DIR)/5_3_antenna_slow.spef -- \
	    env ECO_STEP=clock $(OPENROAD) $(FLOW_DIR)/eco.tcl
	@CORNERS=slow $(STAGE) 5_4_2_eco_skew $(BUILD_DIR)/5_4_2_eco_skew.odb "$(ECO_VARIABLES)" \
	    $(ECO_INPUTS) $(BUILD_DIR)/5_4_1_eco_clock.odb $(BUILD_DIR)/5_4_1_eco_clock_slow.spef -- \
	    env ECO_STEP=skew $(OPENROAD) $(FLOW_DIR)/eco.tcl
	$(call eco_survey,5_4_2_eco_skew)
	@CORNERS=slow $(STAGE) 5_4_3_eco_hold $(BUILD_DIR)/5_4_3_eco_hold.odb "$(ECO_VARIABLES)" \
	    $(ECO_INPUTS) $(BUILD_DIR)/5_4_2_eco_skew.odb $(foreach survey,$(ECO_SURVEYS),$(BUILD_DIR)/5_4_2_eco_skew_$(survey).endpoints) -- \
	    env ECO_STEP=hold $(OPENROAD) $(FLOW_DIR)/eco.tcl
	@CORNERS=slow $(STAGE) 5_4_eco $(BUILD_DIR)/5_4_eco.odb "$(ECO_VARIABLES)" \
	    $(ECO_INPUTS) $(BUILD_DIR)/5_4_3_eco_hold.odb $(BUILD_DIR)/5_4_3_eco_hold_slow.spef -- \
	    env ECO_STEP=slew $(OPENROAD) $(FLOW_DIR)/eco.tcl
	$(call eco_survey,5_4_eco)

# FINISH
finish: eco
	@$(STAGE) 6_final $(BUILD_DIR)/6_final.odb "$(COMMON_VARIABLES)" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/5_4_eco.odb $(FLOW_DIR)/finish.tcl -- $(OPENROAD) $(FLOW_DIR)/finish.tcl
	$(call clock_report,6_final,extracted)

gds: finish
	@$(STAGE) 6_gds $(BUILD_DIR)/6_final.gds "PDK_ROOT SRAM_MASTER" \
	    $(BUILD_DIR)/6_final.def $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(FLOW_DIR)/gds.py -- \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds
