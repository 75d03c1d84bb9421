# Generated clocks take their latency from every loaded corner, so each session reads one corner (CORNERS).
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

set corner $::env(CORNERS)
set failures 0

# LIMITS
# CLOCK_CHECK_*_NS override the specification's limits, for the fault target only.
proc limit {name default} {
    set variable CLOCK_CHECK_[string toupper $name]_NS
    if {[info exists ::env($variable)]} { return $::env($variable) }
    return $default
}
set insertion_limit [limit insertion 3.5]
set skew_limit [limit skew 0.6]
set crossing_limit [limit crossing 0.7]

proc verdict {value limit text} {
    global failures label
    if {$value <= $limit} {
        set word PASS
    } else {
        set word FAIL
        incr failures
    }
    puts [format "%s %s %s %.3f ns, at most %.3f" $word $label $text $value $limit]
}

# INPUTS
proc read_inputs {} {
    global corner label
    set library [lindex $::env([string toupper $corner]_LIB_FILES) 0]
    if {![regexp {__([a-z]+_n?[0-9]+C_[0-9]v[0-9]+)\.lib$} $library match label]} {
        error "no corner name in $library"
    }
    foreach file [list $::env(CLOCK_DB) $::env(CLOCK_SPEF)] {
        if {![file readable $file]} { error "$file is missing" }
    }

    read_views
    read_db $::env(CLOCK_DB)

    sta::redirect_string_begin
    read_spef $::env(CLOCK_SPEF)
    set messages [sta::redirect_string_end]
    if {[regexp {ERROR|WARNING} $messages]} {
        puts $messages
        error "$::env(CLOCK_SPEF) does not match $::env(CLOCK_DB)"
    }

    # The functional SDC is read as sign-off reads it, after the parasitics and with its case analysis. The flow's
    # own reading frees scan_mode and scan_en for repair, and with them free every clk_core arrival came out
    # 0.405 ns later at ss on route-3's block.
    read_checked_sdc $::env(SDC_FILE)

    # Every net of the clock trees must carry extracted parasitics, so that no estimate enters the figures.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text match count]} {
        error "no annotation summary after read_spef"
    }
    set bare {}
    foreach line [split $text \n] {
        if {[regexp {^ (\S+)$} $line match pin]} { dict set bare $pin 1 }
    }
    set drivers 0
    set visited {}
    set loads [sinks]
    while {[llength $loads]} {
        set next {}
        foreach load $loads {
            set net [get_nets -quiet -of_objects $load]
            if {$net eq "" || [dict exists $visited [get_full_name $net]]} continue
            dict set visited [get_full_name $net] 1
            set sources [get_ports -quiet -of_objects $net]
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "output"} continue
                lappend sources $pin
                # Back through buffers, inverters, the root mux's data inputs and the gates' clock inputs
                set cell [get_full_name [get_cells -of_objects $pin]]
                lappend next {*}[get_pins -quiet [list $cell/A $cell/A0 $cell/A1 $cell/CLK]]
            }
            foreach source $sources {
                incr drivers
                if {[dict exists $bare [get_full_name $source]]} {
                    error "the clock net driven by [get_full_name $source] has no parasitics in $::env(CLOCK_SPEF)"
                }
            }
        }
        set loads $next
    }
    if {$drivers < 10} { error "only $drivers clock net drivers found" }
    puts "clock_check: $label, [llength [sinks]] clock pins, $drivers clock net drivers, all annotated"
}

proc is_port {pin} {
    return [llength [get_ports -quiet [get_full_name $pin]]]
}

# all_registers -clock clk_core also returns the registers of the divided clocks, which are left out of clk_core's
# own figures. The SRAM clock pins belong to clk_core.
proc clock_pins {clock} {
    set pins [all_registers -clock $clock -clock_pins]
    if {$clock eq "clk_core"} {
        set divided {}
        foreach pin [all_registers -clock [get_clocks {clk_half clk_qtr}] -clock_pins] {
            dict set divided [get_full_name $pin] 1
        }
        set own {}
        foreach pin $pins {
            if {![dict exists $divided [get_full_name $pin]]} {
                lappend own $pin
            }
        }
        set pins [concat $own [get_pins {u_history.*.u_macro/clk0 u_history.*.u_macro/clk1}]]
    }
    return $pins
}

proc sinks {} {
    set pins {}
    foreach clock {clk_core clk_half clk_qtr} { lappend pins {*}[clock_pins $clock] }
    return $pins
}

if {[catch read_inputs message]} {
    puts "FAIL clock_check: cannot read the inputs, $message"
    exit 2
}

proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# INSERTION AND SKEW
foreach clock {clk_core clk_half clk_qtr} {
    set low 1e9
    set high -1e9
    set pins [clock_pins $clock]
    foreach pin $pins {
        set value [arrival $pin]
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
        set sink_clock([get_full_name $pin]) $clock
    }
    if {[llength $pins] == 0} {
        puts "FAIL $label $clock has no clock pins"
        exit 2
    }
    verdict $high $insertion_limit "$clock insertion delay over [llength $pins] pins"
    verdict [expr {$high - $low}] $skew_limit "$clock skew"
}

# CROSSINGS
# Every path between a clk_core register and a clk_half or clk_qtr register, in either direction, from its launch
# register's clock pin to its capture register's clock pin, with the late arrivals at both. A macro is taken at the
# worse of clk0 and clk1. Ports and the enable pins of the clock gates (gating checks against the root clock) are no
# crossing registers, so their paths are counted apart. Path ends are read from the report text, because asking
# them for their properties crashed openroad.
foreach name [array names sink_clock] {
    lappend register_pins([file dirname $name]) $name
}

foreach divided {clk_half clk_qtr} {
    set worst 0.0
    set worst_pair {}
    set count 0
    set other 0
    foreach {from to} [list clk_core $divided $divided clk_core] {
        sta::redirect_string_begin
        report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1000 -unique_paths_to_endpoint -digits 3
        set text [sta::redirect_string_end]
        foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
            if {![regexp {^\s*(\S+)} $path match start] || ![regexp {Endpoint: (\S+)} $path match end]} {
                puts "FAIL $label cannot parse a path report"
                exit 2
            }
            if {![info exists register_pins($start)] || ![info exists register_pins($end)]} {
                incr other
                continue
            }
            foreach launch $register_pins($start) {
                foreach capture $register_pins($end) {
                    set skew [expr {abs([arrival [get_pins $capture]] - [arrival [get_pins $launch]])}]
                    if {$skew > $worst} {
                        set worst $skew
                        set worst_pair "$launch to $capture"
                    }
                }
            }
            incr count
        }
    }
    if {$count == 0} {
        puts "FAIL $label clk_core and $divided have no crossing paths"
        exit 2
    }
    verdict $worst $crossing_limit "clk_core and $divided crossing skew over $count paths ($other from ports or to gates)"
    puts "clock_check: $label worst crossing $worst_pair"
}

puts "clock_check: $label, $failures failed"
if {$failures > 0} { exit 1 }
