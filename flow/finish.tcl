source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
read_stage 5_4_eco

# SUPPLIES
# Decap and fill were placed ahead of detailed routing.
global_connect
check_placement -verbose

# OUTPUTS
write_stage 6_final
write_def $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v
write_sdc $::env(BUILD_DIR)/6_final.sdc

# Timing on extracted parasitics is reported by the clock reports, one corner a session, since extraction drops
# the router's patches and so comes after the writes.
