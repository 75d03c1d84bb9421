source $::env(FLOW_DIR)/common.tcl
read_stage 3_2_scan

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [lindex $::env(TIELO_CELL_AND_PORT) 0] -left 1 -right 1
detailed_placement
estimate_parasitics -placement
write_stage 3_3_resize
report_stage 3_3_resize
