source $::env(FLOW_DIR)/common.tcl
read_stage $::env(REPORT_STAGE)
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
estimate_parasitics -placement

# TIMING BY CLOCK
sta::redirect_file_begin $reports/$::env(REPORT_STAGE)_timing.txt
report_clock_properties
foreach group {clk_core clk_half clk_qtr asynchronous {path delay}} {
    report_checks -path_delay max -path_group [list $group] -group_path_count 10 -endpoint_path_count 1 -format end \
        -corner slow
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 3 -format end -corner fast
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
sta::redirect_file_end

# SLACK BY CLOCK
set summary [open $reports/$::env(REPORT_STAGE)_slack.txt w]
foreach group {clk_core clk_half clk_qtr} {
    foreach {side corner} {max slow min fast} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -path_group $group -corner $corner] 0] slack]
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay $side -path_group $group -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0 -corner $corner] {
            set slack [get_property $path slack]
            set total [expr {$total + $slack}]
            incr count
        }
        puts $summary [format "%-9s %-5s %-5s worst %8.3f total %10.3f violating %6d" $group $side $corner \
            $worst $total $count]
    }
}
close $summary

# CONGESTION
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3
global_route -congestion_iterations 30 -congestion_report_file $reports/$::env(REPORT_STAGE)_congestion.rpt \
    -allow_congestion -verbose
