source $::env(FLOW_DIR)/common.tcl
read_views
read_db $::env(VIEWS_DB)

# Port budgets count from the registers' mean clock arrival, which needs the routed block's parasitics. One corner
# is loaded, as sign-off loads it: with several corners in one session, a divided clock takes the slow corner's
# latency up to its divider at the fast one too, which moved clk_half's mean arrival at ff.
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(VIEWS_SDC)
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "$::env(VIEWS_SDC) does not read cleanly"
}

write_sdc -no_timestamp $::env(VIEWS_RESOLVED)

# REFERENCE CANDIDATES
# Each register clock pin that a budget's clock reaches rising, with its offset from the clock's mean arrival at
# this corner, as at_mean_arrival ranks them. The views script picks the pin whose larger offset over the corners is
# least.
set file [open $::env(VIEWS_OFFSETS) w]
set clocks [lsort -unique [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 0}]]
foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {[dict size $means] != 1} {
        error "$clock has means at [dict size $means] corners, not one"
    }
    set mean [lindex [dict values $means] 0]
    set count 0
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set time [lindex [dict get $rising $name] 1]
        puts $file [format "%s %s %.6e" $name [sta::get_full_name $pin] [expr {$time - $mean}]]
        incr count
    }
    if {!$count} {
        error "$clock has no register clock pin reached rising"
    }
}
close $file
