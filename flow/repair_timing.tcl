source $::env(FLOW_DIR)/common.tcl
read_stage 3_3_resize

# Legalization moves some repair buffers out of the channels, which stretches their wires again.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 10000

set_placement_padding -masters [lindex $::env(TIELO_CELL_AND_PORT) 0] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_stage 3_4_place
report_stage 3_4_place
