source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]

proc report_antennas {name} {
    sta::redirect_string_begin
    set count [check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_antenna.txt]
    puts [sta::redirect_string_end]
    puts "antenna violations after $name: $count"
}

if {$::env(ROUTE_STEP) eq "global"} {
    read_stage 4_cts

    # GLOBAL ROUTE
    # Capacity kept back on the lower layers spreads the wires onto met3 and met4, which shortens detailed routing.
    # It is set here and not before placement, because the placer would read it as congestion and inflate cells.
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    pin_access
    global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10000
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt

    # ANTENNAS
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    report_antennas 5_1_grt
    check_placement -verbose

    estimate_parasitics -global_routing
    write_stage 5_1_grt
    report_stage 5_1_grt
} else {
    read_stage 5_1_grt

    # DECAP AND FILL
    # Decap and fill go in before the router, which then sees their rails, because decap added after routing can
    # break spacing to the wires.
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose

    # DETAILED ROUTE
    # The layers come from set_routing_layers in read_stage.
    detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

    report_antennas 5_2_route

    set markers [open $reports/5_2_route_drc.rpt]
    set violations [regexp -all {violation type} [read $markers]]
    close $markers
    puts "detailed route violations: $violations"

    write_stage 5_2_route
}
