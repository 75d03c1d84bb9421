source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage 5_2_route

# SUPPLIES
# Decap and fill were placed ahead of detailed routing.
global_connect
check_placement -verbose

# OUTPUTS
write_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v
write_sdc $::env(BUILD_DIR)/6_final.sdc

# The stage report reads extracted parasitics, which drop the router's patches, so it comes after the writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 6_final
