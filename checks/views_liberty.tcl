# Port timing as a timing model counts it, from the flat block in openroad (VIEWS_CHECK_SIDE=flat, one corner) or
# from the model under a wrapper in sta (VIEWS_CHECK_SIDE=model). Inputs give the setup and hold margin to the
# capturing clock's arrival, outputs the clock-to-output arrival, all from a port delay of 0 at clock edge 0.
# The model is timed with a propagated clock: with an ideal one, OpenSTA takes the model's own clock tree delay out
# of every arc.
set side $::env(VIEWS_CHECK_SIDE)
set work $::env(VIEWS_CHECK_WORK)

proc fail {message} {
    puts "FAIL views_liberty: cannot read the inputs, $message"
    exit 2
}

# INPUTS
proc read_quietly {command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set messages [sta::redirect_string_end]
    if {$status || [regexp {WARNING|ERROR|Warning|Error} $messages]} {
        fail "$command: $messages $result"
    }
}

if {$side eq "flat"} {
    source $::env(FLOW_DIR)/common.tcl
    foreach file [list $::env(VIEWS_DB) $::env(VIEWS_SPEF)] {
        if {![file readable $file]} { fail "$file is missing" }
    }
    read_views
    read_db $::env(VIEWS_DB)
    # The SRAM's late derate at ss is over 2.0 by the constraints' own reasoning (common.tcl, SRAM corners), and
    # OpenSTA warns on any such factor (STA-0469); that one message is held while the constraints are read.
    suppress_message STA 469
    read_quietly [list read_sdc $work/flat.sdc]
    unsuppress_message STA 469
    # The SPEF comes after the loads of the SDC, which it would otherwise leave out.
    read_quietly [list read_spef $::env(VIEWS_SPEF)]
} else {
    if {![file readable $::env(VIEWS_LIBERTY)]} { fail "$::env(VIEWS_LIBERTY) is missing" }
    read_quietly [list read_liberty $::env(VIEWS_LIBERTY)]
    read_quietly [list read_verilog $work/wrapper.v]
    read_quietly [list link_design wrapper]
    read_quietly [list read_sdc $work/model.sdc]
}

proc ns {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

# PORTS
set out [open $work/$side.txt w]
set ports [open $work/ports.txt]
while {[gets $ports line] >= 0} {
    lassign $line name direction
    set port [get_ports $name]
    if {$direction eq "input"} {
        foreach {check delay} {setup max hold min} {
            foreach edge {rise fall} {
                set worst none
                foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$path_end is_check]} continue
                    # An input delay against a divided clock starts at that clock's source latency.
                    set start [[[$path_end path] start_path] arrival]
                    set arrival [expr {[$path_end data_arrival_time] - $start}]
                    set clock [$path_end target_clk_delay]
                    set margin [expr {$check eq "setup" ? $arrival - $clock : $clock - $arrival}]
                    set margin [expr {$margin + [$path_end margin]}]
                    if {$worst eq "none" || $margin > $worst} { set worst $margin }
                }
                puts $out "$name ${check}_$edge [expr {$worst eq "none" ? "none" : [ns $worst]}]"
            }
        }
    } else {
        foreach {check delay} {late max early min} {
            foreach edge {rise fall} {
                set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] 0]
                puts $out "$name ${check}_$edge [expr {$path_end eq "" ? "none" : [ns [$path_end data_arrival_time]]}]"
            }
        }
    }
}
close $ports
close $out
puts "views_liberty: $side timing of [llength [split [string trim [read [open $work/ports.txt]]] \n]] ports written"
