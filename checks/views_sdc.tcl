# A hand-off SDC read into sta on the netlist without supplies, at one corner. Every message while the netlist, the
# SDC and the SPEF are read fails it, and so does a command that needs the sign-off tool. With a SPEF, each budget's
# reference register must lie within VIEWS_SDC_OFFSET_PS of its clock's mean arrival at this corner, since one
# register serves both corners while sign-off resolves each corner alone.
set sdc $::env(VIEWS_SDC)
set label $::env(VIEWS_LABEL)
set failures 0

proc cannot {message} {
    puts "FAIL views_sdc: cannot read the inputs, $message"
    exit 2
}

proc verdict {pass text} {
    global failures label sdc
    if {!$pass} { incr failures }
    puts "[expr {$pass ? "PASS" : "FAIL"}] views_sdc [file tail $sdc] $label $text"
}

foreach file [list $::env(VIEWS_NETLIST) $sdc {*}$::env(VIEWS_LIBERTY)] {
    if {![file readable $file]} { cannot "$file is missing" }
}

# STANDING ALONE
set text [read [open $sdc]]
set foreign [regexp -all -line -inline {^\s*(source\s.*|.*at_mean_arrival.*|.*mean_clock_arrival.*)$} $text]
verdict [expr {[llength $foreign] == 0}] "stands alone[expr {[llength $foreign] ? ": [lindex $foreign 0]" : ""}]"

# READING
foreach file $::env(VIEWS_LIBERTY) {
    read_liberty $file
}
proc read_quietly {what command} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $command} result]
    set messages [string trim [sta::redirect_string_end]]
    if {$status} { set messages "$messages $result" }
    set lines [split $messages \n]
    verdict [expr {!$status && ![regexp {Warning|Error|WARNING|ERROR} $messages]}] \
        "$what read without messages[expr {$messages ne "" ? ", [llength $lines] lines, first: [lindex $lines 0]" : ""}]"
    return $status
}
if {[read_quietly netlist [list read_verilog $::env(VIEWS_NETLIST)]] ||
    [read_quietly link [list link_design $::env(DESIGN_NAME)]]} {
    cannot "the netlist does not link"
}
# The SRAM's late derate at ss is over 2.0 by the constraints' own reasoning (common.tcl, SRAM corners), and
# OpenSTA warns on any such factor (STA-0469); that one message is held while the constraints are read.
suppress_msg 469
read_quietly constraints [list read_sdc $sdc]
unsuppress_msg 469
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
set clocks [lsort $clocks]
verdict [expr {[llength $clocks] > 0}] "clocks: $clocks"

# REFERENCE REGISTERS
if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    if {![file readable $::env(VIEWS_SPEF)]} { cannot "$::env(VIEWS_SPEF) is missing" }
    read_quietly parasitics [list read_spef $::env(VIEWS_SPEF)]
    source /opt/signoff/sdc.tcl
    set limit [expr {$::env(VIEWS_SDC_OFFSET_PS) / 1000.0}]
    set references {}
    foreach {match clock pin} [regexp -all -inline -- \
            {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }
    if {![dict size $references]} { cannot "no reference pin in $sdc" }
    dict for {clock pins} $references {
        set mean [mean_clock_arrival $clock]
        foreach name [dict keys $pins] {
            set pin [get_pins $name]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock]} { cannot "$name has no $clock arrival" }
            set arrival [sta::time_sta_ui [lindex [dict get $arrivals $clock] 1]]
            set offset [expr {$arrival - $mean}]
            verdict [expr {abs($offset) <= $limit}] [format "%s reference %s at %.4f ns, %+.1f ps from the mean %.4f ns" \
                $clock $name $arrival [expr {$offset * 1000}] $mean]
        }
    }
}

puts "views_sdc: [file tail $sdc] $label, $failures failed"
exit [expr {$failures ? 1 : 0}]
