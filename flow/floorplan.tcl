source $::env(FLOW_DIR)/common.tcl
read_views
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
set site_width 0.46
set row_height 2.72
set core_width [expr {round($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {round($::env(DIE_MARGIN_X) / $site_width) * $site_width}]
set margin_y [expr {round($::env(DIE_MARGIN_Y) / $row_height) * $row_height}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_layers

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

# TIES
set tie_lo [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
set tie_hi [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]
repair_tie_fanout -separation 5 [lindex $tie_lo 0]
repair_tie_fanout -separation 5 [lindex $tie_hi 0]

# The ties are placed beside loads that have no place yet. Global placement puts them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
        $inst setPlacementStatus NONE
    }
}

# SCAN FLOPS
scan_replace

report_design_area
write_stage 2_1_floorplan
