source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]

# SHIFT MODE
# The other stages time functional mode only. Shift mode clocks all three trees from scan_clk and gives the ports
# their own budgets, so the scan links between branches and the port paths get their hold repair here.
read_views
read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
read_checked_sdc $::env(SHIFT_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
scale_wire_capacitance 1.15
set_layers

estimate_parasitics -placement
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -max_buffer_percent 10
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_stage 4_2_shift_hold
