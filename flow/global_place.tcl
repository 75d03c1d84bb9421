source $::env(FLOW_DIR)/common.tcl
read_stage 2_5_pdn

global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
write_stage 3_1_global_place
report_stage 3_1_global_place
