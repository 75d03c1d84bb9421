source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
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

# GLOBAL ROUTE SESSIONS
# Capacity kept back on the lower layers spreads the wires onto met3 and met4, which shortens detailed routing.
# It is set here and not before placement, because the placer would read it as congestion and inflate cells.
proc route_layers {} {
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    pin_access
}

# An incremental route can end congested where a full route of the same placement has no overflow (route-8 and
# route-15 stopped on GRT-0116 in the incremental route after the repairs). Each incremental route therefore ends
# with -allow_congestion, and the next session routes the placement in full, which must end without overflow. Those
# are separate sessions (ROUTE_STEP global, global_antenna, global_final), because within one, estimates after an
# incremental route and a full route stopped on EST-0005 or EST-0104 (route-12 and route-15).
proc route_in_full {name} {
    route_layers
    global_route -congestion_iterations 50 -congestion_report_file $::env(BUILD_DIR)/reports/${name}_congestion.rpt \
        -verbose
}

if {$::env(ROUTE_STEP) eq "global"} {
    read_stage 4_2_shift_hold
    scale_wire_capacitance 1.15

    # PORT BUFFERS
    # Every data port gets a buffer of its own at the edge, so that the block's port timing does not depend on the
    # logic behind it. The clock inputs keep their root mux.
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

    # SRAM OUTPUT BUFFERS
    # A read data pin may drive 27.6 fF. Where its loads lie more than 100 um away, a buffer just outside the halo
    # takes them over, because the router's detours round the macro can more than double the estimated wire.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
        set macro [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found x y
            set loads {}
            set farthest 0
            foreach other [[$iterm getNet] getITerms] {
                if {$other eq $iterm || ![$other isInputSignal]} continue
                lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
                lassign [$other getAvgXY] found load_x load_y
                set farthest [expr {max($farthest, abs($x - $load_x) + abs($y - $load_y))}]
            }
            if {![llength $loads] || $farthest <= 100 * $dbu} continue
            lassign [beside_macro $macro $x $y] x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name sram_output_$added -net_name sram_output_$added \
                -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "SRAM output buffers added: $added"
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement

    # GLOBAL ROUTE
    route_in_full 5_1_grt

    # CLOCK TRIM ON GLOBAL ROUTES
    # The routed trunks run round the macros, and the clk_half branch and parts of the free branch came out up to
    # 0.4 ns later than the placement estimate that the tree was trimmed on. The early leaf nets get delay cells again,
    # up to a window under the late end, which the latest 2% of the sinks are left out of. A window of 0.35 ns left
    # clk_core at 0.60 ns of skew on global routes.
    estimate_parasitics -global_routing
    set branches {free clk_free core clk_gated half clk_half qtr clk_qtr}
    report_branches "branch arrivals at ss on global routes"
    trim_leaves clock_retrim [trim_target 98 $::env(CLOCK_TRIM_WINDOW)] global_routing

    # REPAIR ON GLOBAL ROUTES
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10000
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt
    write_stage 5_1_grt_repair
} elseif {$::env(ROUTE_STEP) eq "global_antenna"} {
    read_stage 5_1_grt_repair
    scale_wire_capacitance 1.15
    route_in_full 5_1_grt_repaired

    # ANTENNAS
    # The diodes load nets that repair has already sized, so the drivers and the timing are repaired again after them.
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10000
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $reports/5_1_grt_antenna_congestion.rpt
    write_stage 5_1_grt_antenna
} elseif {$::env(ROUTE_STEP) eq "global_final"} {
    read_stage 5_1_grt_antenna
    scale_wire_capacitance 1.15
    route_in_full 5_1_grt_final
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    report_antennas 5_1_grt
    check_placement -verbose

    estimate_parasitics -global_routing
    write_stage 5_1_grt
    report_stage 5_1_grt
} else {
    read_stage 5_1_grt
    scale_wire_capacitance 1.15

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
