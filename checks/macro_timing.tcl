# Worst setup and hold slack of the paths into and out of the SRAM macros, in one mode (MACRO_MODE) at one corner
# (CORNERS), on the final database with sign-off's SPEF of that corner. The constraints give the macro's derates for
# the corner (constraints/common.tcl, SRAM corners). This is a report: it judges no limit, and it fails when it
# cannot read its inputs or finds no macro.
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

set corner $::env(CORNERS)
set mode $::env(MACRO_MODE)
set library [lindex $::env([string toupper $corner]_LIB_FILES) 0]
if {![regexp {__([a-z]+_n?[0-9]+C_[0-9]v[0-9]+)\.lib$} $library match label]} {
    error "no corner name in $library"
}
foreach file [list $::env(MACRO_DB) $::env(MACRO_SPEF)] {
    if {![file readable $file]} { error "$file is missing" }
}

read_views
read_db $::env(MACRO_DB)
sta::redirect_string_begin
read_spef $::env(MACRO_SPEF)
set messages [sta::redirect_string_end]
if {[regexp {ERROR|WARNING} $messages]} {
    puts $messages
    error "$::env(MACRO_SPEF) does not match $::env(MACRO_DB)"
}
# Read as sign-off reads it, after the parasitics and with the mode's case analysis.
read_checked_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *]
if {[llength $macros] != 8} {
    error "[llength $macros] macros found, not 8"
}

# One line per side and check: the worst path's slack, start and end, or 'none' where the mode times no such path.
foreach {check delay} {setup max hold min} {
    foreach {side through} [list into [list -to $macros] out_of [list -from $macros]] {
        set paths [find_timing_paths -path_delay $delay {*}$through -sort_by_slack -group_path_count 1]
        set worst {}
        foreach path $paths {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        if {$worst eq ""} {
            puts [format "macro_timing %s %s %s %s none" $mode $label $check $side]
            continue
        }
        puts [format "macro_timing %s %s %s %s %+.3f ns %s to %s" $mode $label $check $side \
            [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]]]
    }
}
