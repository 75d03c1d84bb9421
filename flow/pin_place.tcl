source $::env(FLOW_DIR)/common.tcl
read_stage 2_2_macros
source $::env(FLOW_DIR)/pins.tcl
write_stage 2_3_pins
