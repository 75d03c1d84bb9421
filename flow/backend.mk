.PHONY: cts route finish gds

# CLOCK TREE
# A clkbuf_16 drives 900 um of met3 in about 0.4 ns at ss, since the wire's own delay is small. Leaf clusters
# of 30 registers within 100 um take one level off the largest tree.
export CTS_TRUNK_PITCH = 900
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 100

CLOCK_REPORT = $(FLOW_DIR)/clock_report.tcl
ROUTE_VARIABLES = $(COMMON_VARIABLES) SRAM_MASTER
clock_report = @for corner in slow fast; do \
	    CORNERS=$$corner $(STAGE) $(1)_clocks_$$corner $(BUILD_DIR)/reports/$(1)_clocks_$$corner.txt "SLOW_LIB_FILES FAST_LIB_FILES" \
	        $(FLOW_DIR)/common.tcl $(SDC_FILE) $(PROJECT_DIR)/constraints/common.tcl $(BUILD_DIR)/$(1).odb $(CLOCK_REPORT) -- \
	        env REPORT_STAGE=$(1) REPORT_PARASITICS=$(2) $(OPENROAD) $(CLOCK_REPORT) || exit 1; \
	done

cts: place
	@$(STAGE) 4_cts $(BUILD_DIR)/4_cts.odb "$(COMMON_VARIABLES) SRAM_MASTER TIELO_CELL_AND_PORT CTS_TRUNK_PITCH \
	    CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/3_4_place.odb $(FLOW_DIR)/cts.tcl -- $(OPENROAD) $(FLOW_DIR)/cts.tcl
	$(call clock_report,4_cts,placement)

# ROUTING
route: cts
	@$(STAGE) 5_1_grt $(BUILD_DIR)/5_1_grt.odb "$(ROUTE_VARIABLES) TIELO_CELL_AND_PORT" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/route.tcl -- \
	    env ROUTE_STEP=global $(OPENROAD) $(FLOW_DIR)/route.tcl
	$(call clock_report,5_1_grt,global_route)
	@$(STAGE) 5_2_route $(BUILD_DIR)/5_2_route.odb "$(ROUTE_VARIABLES)" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/route.tcl -- \
	    env ROUTE_STEP=detailed $(OPENROAD) $(FLOW_DIR)/route.tcl

# FINISH
finish: route
	@$(STAGE) 6_final $(BUILD_DIR)/6_final.odb "$(COMMON_VARIABLES)" \
	    $(COMMON_INPUTS) $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/finish.tcl -- $(OPENROAD) $(FLOW_DIR)/finish.tcl
	$(call clock_report,6_final,extracted)

gds: finish
	@$(STAGE) 6_gds $(BUILD_DIR)/6_final.gds "PDK_ROOT SRAM_MASTER" \
	    $(BUILD_DIR)/6_final.def $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(FLOW_DIR)/gds.py -- \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds
