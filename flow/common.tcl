proc read_views {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach file $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $file
        }
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach file $::env(ADDITIONAL_LEFS) {
        read_lef $file
    }
}

# Any message while an SDC is read means that it names what the design lacks.
proc read_checked_sdc {file} {
    sta::redirect_string_begin
    read_sdc $file
    set messages [sta::redirect_string_end]
    puts $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "$file names what the design lacks"
    }
}

proc read_constraints {} {
    # Probe cells carry shapes on every layer, and the low-power cells need supplies that the block lacks.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    read_checked_sdc $::env(SDC_FILE)

    # The flow leaves the scan enable free, so that the shift paths between scan flops get hold repair too, and
    # the mode select and scan inputs free, so that repair buffers their long nets from the west pins.
    unset_case_analysis [get_ports {scan_en scan_mode scan_in*}]

    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

proc read_stage {name} {
    read_views
    read_db $::env(BUILD_DIR)/$name.odb
    read_constraints
    set_layers
}

proc write_stage {name} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, [lrange $open 0 4]"
    }
    write_db $::env(BUILD_DIR)/$name.odb
}

proc report_stage {name} {
    set file $::env(BUILD_DIR)/reports/$name.txt
    file mkdir [file dirname $file]
    sta::redirect_file_begin $file
    report_design_area
    report_tns -digits 3
    report_wns -digits 3
    report_checks -path_delay max -group_path_count 5 -format end -corner slow
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 -corner slow
    report_checks -path_delay min -group_path_count 3 -format end -corner fast
    report_check_types -max_slew -max_capacitance -max_fanout
    sta::redirect_file_end
}

# A point just outside a macro's halo, on the side of the macro pin at (X, Y), in database units: where a buffer for
# that pin goes
proc beside_macro {macro x y} {
    set offset [expr {($::env(MACRO_HALO) + 1.5) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$x <= [$macro xMin]} {
        set x [expr {$x - $offset}]
    } elseif {$x >= [$macro xMax]} {
        set x [expr {$x + $offset}]
    } elseif {$y <= [$macro yMin]} {
        set y [expr {$y - $offset}]
    } else {
        set y [expr {$y + $offset}]
    }
    return [list $x $y]
}
