source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set start [clock seconds]

# STEPS
# The routed block is extracted first. The clock round then repairs clock slew, and the skew round delays the
# earliest leaves of clk_core on the clock round's own extraction. Surveys then time it in each mode at each corner,
# one corner a session as sign-off does: with several corners loaded, a divided clock took the slow corner's latency
# up to its divider at the fast one too, and the session read 1.6 ns of hold misses that sign-off did not see. The
# hold round mends the misses that the surveys list, with delay cells chosen from their figures.
set step $::env(ECO_STEP)
switch $step {
    clock {
        set mode func
        set input 5_3_antenna
        set output 5_4_1_eco_clock
    }
    skew {
        set mode func
        set input 5_4_1_eco_clock
        set output 5_4_2_eco_skew
    }
    hold {
        set mode func
        set input 5_4_2_eco_skew
        set output 5_4_3_eco_hold
    }
    slew {
        set mode func
        set input 5_4_3_eco_hold
        set output 5_4_eco
    }
    survey {
        set mode $::env(ECO_MODE)
        set input $::env(ECO_INPUT)
    }
    extract {
        set input 5_3_antenna
    }
    default {
        error "ECO_STEP is $step, not extract, clock, skew, hold, slew or survey"
    }
}

# PARASITICS
# Extraction as sign-off runs it, with the kit's nominal rules at the typical corner.
proc write_parasitics {name corners} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        set rules [dict get {slow max fast min typical nom} $corner]
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
        write_spef $::env(BUILD_DIR)/${name}_$corner.spef
    }
}

# MODE CONSTRAINTS
# The parasitics are read ahead of the SDC, as sign-off reads them: at_mean_arrival picks each port budget's
# reference pin from the timing that it finds, and without parasitics it picked one that put shift hold 50 ps
# better than sign-off. The case analysis of the mode stands, so that repair sees what sign-off sees.
proc read_mode {mode} {
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    read_checked_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
    source $::env(PLATFORM_DIR)/setRC.tcl
    scale_wire_capacitance 1.15
    set_layers
}

read_views
read_db $::env(BUILD_DIR)/$input.odb
set block [ord::get_db_block]
if {[llength $::env(CORNERS)] != 1} {
    error "an ECO session loads one corner, not $::env(CORNERS)"
}
set corner $::env(CORNERS)

# Extraction leaves the router's patches in a form that the router then refuses (DRT-1010), so the routed block's
# parasitics come from a session of their own.
if {$step eq "extract"} {
    write_parasitics $input $corner
    exit
}
read_spef -corner $corner $::env(BUILD_DIR)/${input}_$corner.spef
read_mode $mode

# FIGURES
# Register clock pins are those that sign-off's clock slew check counts. The SRAMs' clock pins are held to the
# design-wide limit only.
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# clk_core's sinks as sign-off's clock check counts them: its registers less those of the divided clocks, and the
# SRAM clock pins.
proc core_sinks {} {
    set divided {}
    foreach pin [all_registers -clock [get_clocks {clk_half clk_qtr}] -clock_pins] {
        dict set divided [get_full_name $pin] 1
    }
    set pins {}
    foreach pin [concat [all_registers -clock [get_clocks clk_core] -clock_pins] \
                     [get_pins {u_history.*.u_macro/clk0 u_history.*.u_macro/clk1}]] {
        if {![dict exists $divided [get_full_name $pin]]} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

proc report_figures {name} {
    global mode
    set file [open $::env(BUILD_DIR)/reports/$name.txt w]
    set lines [list "$name, $mode mode, [join $::env(CORNERS) { and }] corners"]
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        lappend lines [format "  %-5s setup %8.3f ns (tns %8.3f)   hold %8.3f ns (tns %8.3f)" $corner \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }

    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set counts {max_slew 0 max_capacitance 0 max_fanout 0}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line match kind]} {
            set check max_$kind
        } elseif {$check ne "" && [string match *VIOLATED* $line]} {
            dict incr counts $check
        }
    }
    lappend lines "  pins over their limit: slew [dict get $counts max_slew], capacitance\
        [dict get $counts max_capacitance], fanout [dict get $counts max_fanout]"

    set worst 0.0
    set over 0
    set pins [register_clock_pins]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::env(ECO_CLOCK_PIN_SLEW)} {
            incr over
        }
    }
    lappend lines [format "  register clock pins: worst slew %.3f ns, %d of %d over %.3f ns" $worst $over \
        [llength $pins] $::env(ECO_CLOCK_PIN_SLEW)]
    # Shift mode has scan_clk alone
    if {[llength [get_clocks -quiet clk_core]]} {
        set arrivals [lmap pin [core_sinks] {get_property $pin arrival_max_rise}]
        lappend lines [format "  clk_core sinks: %d from %.3f to %.3f ns, skew %.3f ns" [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    foreach line $lines {
        puts $line
        puts $file $line
    }
    puts $file ""
    puts $file $text
    close $file
}

# SURVEY
# Endpoints within the hold margin, and endpoints with less than ECO_SETUP_LISTED ns of setup slack, go to a list
# that the hold round reads.
if {$step eq "survey"} {
    set name ${input}_${mode}_$corner
    report_figures $name
    sta::redirect_file_begin $reports/${name}_paths.txt
    report_checks -path_delay max -group_path_count 3 -digits 3
    report_checks -path_delay min -group_path_count 3 -digits 3
    sta::redirect_file_end

    set file [open $::env(BUILD_DIR)/$name.endpoints w]
    set counts {hold 0 setup 0}
    foreach {kind side limit} [list hold min $::env(ECO_HOLD_MARGIN) setup max $::env(ECO_SETUP_LISTED)] {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                              -slack_max $limit] {
            puts $file [format "%s %s %.4f" $kind [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e9}]]
            dict incr counts $kind
        }
    }
    close $file
    puts "survey $name: [dict get $counts hold] endpoints under the hold margin,\
        [dict get $counts setup] under $::env(ECO_SETUP_LISTED) ns of setup slack"
    exit
}
report_figures ${output}_before

# CLOCK NET SLEW
# The routed trunks and leaf nets came out longer than the tree was built for. A driver below the largest size of
# its family is sized up. A clkbuf_16 that is still too slow has its loads put in groups (LOAD GROUPS below): the
# nearest group stays, and each other group gets a twin on the same input net, so that its sinks get no other level
# of the tree. A twin goes halfway to its loads where the input net has a driver of the largest size, and beside its
# original elsewhere: halfway moves wire onto the input net, and where a clkbuf_2 trim cell drove it, its slew rose
# to 1.21 ns. A group of registers that lies beyond ECO_CLOCK_SPAN of the driver would be just as far from a twin
# beside it, so it gets a repeater halfway to it on the net itself, which gives those sinks one level more. The
# targets lie under the SDC's 0.5 ns and, for register clock pins, under 150 ps at tt, where route-2's slews were
# 1.51 to 1.61 times faster than at ss.
proc clock_pin_limit {iterm} {
    set limit $::env(ECO_MAX_SLEW)
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock]} {
        set limit [expr {min($limit, $::env(ECO_CLOCK_PIN_SLEW))}]
    }
    return $limit
}

# The first index N from which neither a cell PREFIX_N nor a net NET_PREFIX_N exists, so that a round can run
# again on its own result
proc free_index {prefix net_prefix index} {
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${net_prefix}_$index] ne "NULL"} {
        incr index
    }
    return $index
}

# The clock nets are found back from the register clock pins through the drivers' clock path inputs, since the
# nets of cells that were inserted after the tree are not marked as clock nets.
proc clock_nets {} {
    set nets {}
    set queue [lmap pin [all_registers -clock_pins] {sta::sta_to_db_pin $pin}]
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            foreach name {A A0 A1 CLK} {
                set input [[$other getInst] findITerm $name]
                if {$input ne "NULL"} {
                    lappend queue $input
                }
            }
        }
    }
    return [dict values $nets]
}

# The names of the clock nets, as dictionary keys
proc clock_net_names {} {
    set names {}
    foreach net [clock_nets] {
        dict set names [$net getName] 1
    }
    return $names
}

proc slow_clock_nets {} {
    set found {}
    foreach net [clock_nets] {
        set driver NULL
        set slow 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > [clock_pin_limit $iterm]} {
                set slow 1
            }
        }
        if {$slow && $driver ne "NULL"} {
            lappend found $net $driver
        }
    }
    return $found
}

proc larger_master {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] match family size]} {
        return NULL
    }
    set best NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family](\\d+)\$" [$other getName] match other_size]} continue
            if {$other_size <= $size || [$other getMTermCount] != [$master getMTermCount]} continue
            if {[get_property [lindex [get_lib_cells */[$other getName]] 0] dont_use]} continue
            if {$best eq "NULL" || $other_size < $best_size} {
                set best $other
                set best_size $other_size
            }
        }
    }
    return $best
}

# Half-perimeter of a group of loads together with a point, in database units
proc span {group x y} {
    set low_x $x
    set high_x $x
    set low_y $y
    set high_y $y
    foreach load $group {
        lassign $load iterm load_x load_y
        set low_x [expr {min($low_x, $load_x)}]
        set high_x [expr {max($high_x, $load_x)}]
        set low_y [expr {min($low_y, $load_y)}]
        set high_y [expr {max($high_y, $load_y)}]
    }
    return [expr {$high_x - $low_x + $high_y - $low_y}]
}

# The loads are cut in two along x or y where the larger of the two groups' spans from the driver is least.
proc cut_loads {loads driver_x driver_y} {
    set best_cost 1e30
    set groups [list $loads {}]
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $loads]
        for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
            set first [lrange $sorted 0 [expr {$cut - 1}]]
            set second [lrange $sorted $cut end]
            set cost [expr {max([span $first $driver_x $driver_y], [span $second $driver_x $driver_y])}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set groups [list $first $second]
            }
        }
    }
    return $groups
}

proc middle {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# Whether a group of loads holds a register clock pin
proc register_pins {group} {
    foreach load $group {
        if {[[[lindex $load 0] getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# LOAD GROUPS OF A SLOW NET
# Two leaf nets of route-4's tree joined three registers in the west strip with two SRAM clock pins round the macro
# halo, over 950 um: a twin that took half of the loads left both halves at 0.175 and 0.185 ns at tt, while the
# 253 leaf nets that drive register clock pins from a clkbuf_16 spread over at most 311 um (half-perimeter with the
# driver) and stayed under 0.131 ns at tt. So the SRAM clock pins, which are held to the design-wide limit only,
# leave the net of the other loads, and a group that holds register clock pins is cut in two until each part lies
# within ECO_CLOCK_SPAN of the driver or is a single load; the tree's own buffers are held to 0.45 ns at ss only and
# are not cut by span. A net whose loads were not grouped so is cut in two once. Diodes go with the load nearest to
# them. Each group is {loads kind span}, kind macro, register or tree, nearest first.
proc load_groups {net driver} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set limit [expr {$::env(ECO_CLOCK_SPAN) * $dbu}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set macros {}
    set others {}
    set diodes {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        lassign [$iterm getAvgXY] found x y
        set master [[$iterm getInst] getMaster]
        if {[string match *diode* [$master getName]]} {
            lappend diodes [list $iterm $x $y]
        } elseif {[$master isBlock]} {
            lappend macros [list $iterm $x $y]
        } else {
            lappend others [list $iterm $x $y]
        }
    }
    set groups {}
    set work {}
    if {[llength $others]} {
        lappend work $others
        if {[llength $macros]} {
            lappend groups [list $macros macro]
        }
    } else {
        lappend groups [list $macros macro]
    }
    while {[llength $work]} {
        set work [lassign $work group]
        if {[llength $group] > 1 && [register_pins $group] && [span $group $driver_x $driver_y] > $limit} {
            lappend work {*}[cut_loads $group $driver_x $driver_y]
        } else {
            lappend groups [list $group [expr {[register_pins $group] ? "register" : "tree"}]]
        }
    }
    if {[llength $groups] == 1} {
        lassign [lindex $groups 0] group kind
        set groups [lmap group [cut_loads $group $driver_x $driver_y] {list $group $kind}]
    }
    set groups [lmap group $groups {list {*}$group [span [lindex $group 0] $driver_x $driver_y]}]
    set groups [lsort -real -index 2 [lmap group $groups {
        if {![llength [lindex $group 0]]} continue
        set group
    }]]
    foreach diode $diodes {
        lassign $diode iterm x y
        set best 1e30
        for {set index 0} {$index < [llength $groups]} {incr index} {
            foreach load [lindex $groups $index 0] {
                set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
        }
        lset groups $nearest 0 [concat [lindex $groups $nearest 0] [list $diode]]
    }
    return $groups
}

# Whether the net into a cell has a driver of the largest size of its family
proc strong_input {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                return [expr {[larger_master [[$other getInst] getMaster]] eq "NULL"}]
            }
        }
    }
    return 0
}

# A cell PREFIX_N of the master and its clock net PREFIX_N_net, with N from the round's count of new drivers. The
# net is named apart from the cell, since the SPEF reader takes NAME:N for a pin of a cell NAME.
proc new_clock_cell {master prefix} {
    global twins
    set block [ord::get_db_block]
    set twins [free_index $prefix $prefix $twins]
    set name ${prefix}_$twins
    incr twins
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return [list $name $inst $net]
}

# A repeater of the master whose input is on NET, driving a new net of its own
proc new_repeater {master net} {
    lassign [new_clock_cell $master eco_clock_repeater] name repeater repeater_net
    foreach iterm [$repeater getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $repeater_net
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    return [list $name $repeater $repeater_net]
}

proc repair_clock_slew {slow_nets} {
    global twins
    set block [ord::get_db_block]
    set sized 0
    set split 0
    set left {}
    foreach {net driver} $slow_nets {
        set inst [$driver getInst]
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        if {[sta::is_clock_src $pin]} {
            lappend left [$net getName]
            continue
        }
        set larger [larger_master [$inst getMaster]]
        if {$larger ne "NULL"} {
            puts "clock slew: [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$larger getName]] 0]
            lappend ::clock_changed [$inst getName]
            incr sized
            continue
        }
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            lappend left [$net getName]
            continue
        }
        # A net with a single load gets a repeater of the driver's size halfway along.
        set loads [expr {[$net getITermCount] - 1}]
        if {$loads == 1} {
            foreach iterm [$net getITerms] {
                if {$iterm ne $driver} {
                    set load $iterm
                }
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            lassign [$load getAvgXY] found load_x load_y
            lassign [new_repeater [$inst getMaster] $net] name repeater repeater_net
            $load disconnect
            $load connect $repeater_net
            $repeater setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
            $repeater setPlacementStatus PLACED
            lappend ::clock_changed [$inst getName]
            puts "clock slew: $name repeats [$net getName] halfway to [[$load getInst] getName]"
            incr split
            continue
        }
        set groups [load_groups $net $driver]
        if {[llength $groups] < 2} {
            lappend left [$net getName]
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        set limit [expr {$::env(ECO_CLOCK_SPAN) * [$block getDbUnitsPerMicron]}]
        foreach group [lrange $groups 1 end] {
            lassign $group loads kind group_span
            lassign [middle [lmap load $loads {
                if {[string match *diode* [[[[lindex $load 0] getInst] getMaster] getName]]} continue
                set load
            }]] middle_x middle_y
            set halfway [list [expr {int(($driver_x + $middle_x) / 2)}] [expr {int(($driver_y + $middle_y) / 2)}]]
            if {$kind eq "register" && $group_span > $limit} {
                # Registers farther than the span get a repeater halfway to their middle, on the net itself.
                lassign [new_repeater [$inst getMaster] $net] name cell cell_net
                set location $halfway
                set away [expr {double($group_span) / [$block getDbUnitsPerMicron]}]
                set text [format "repeats %s halfway to %d loads that span %.0f um with the driver" \
                    [$net getName] [llength $loads] $away]
            } else {
                lassign [new_clock_cell [$inst getMaster] eco_clock_twin] name cell cell_net
                foreach iterm [$inst getITerms] {
                    set twin_iterm [$cell findITerm [[$iterm getMTerm] getName]]
                    if {[$iterm isOutputSignal]} {
                        $twin_iterm connect $cell_net
                    } elseif {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                        $twin_iterm connect [$iterm getNet]
                    }
                }
                set location [list [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
                if {[strong_input $inst]} {
                    set location $halfway
                }
                set text "a twin of [$inst getName], takes [llength $loads] $kind loads of [$net getName]"
            }
            if {[$net getNonDefaultRule] ne "NULL"} {
                $cell_net setNonDefaultRule [$net getNonDefaultRule]
            }
            foreach load $loads {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $cell_net
            }
            $cell setLocation {*}$location
            $cell setPlacementStatus PLACED
            lappend ::clock_changed [$inst getName] $name
            puts "clock slew: $name, $text"
            incr split
        }
    }
    puts "clock slew: $sized drivers sized up, $split nets split"
    if {[llength $left]} {
        puts "clock slew: no repair for [join $left {, }]"
    }
    return [expr {$sized + $split}]
}

# CLOCK ARRIVALS
# Sizing, twins and repeaters speed up the sinks below them. On route-3's block twins alone took clk_core's skew at
# ss from 0.533 to 0.846 ns, and delay cells that put back each driver's whole gain overshot by up to 0.2 ns. A
# changed driver therefore gets clkbuf_2 delay cells ahead of its input only where its sinks would fall below the
# earliest sink of their clock as extracted before the round. The gain of each sink comes from placement estimates
# before and after the edits, and is taken off its extracted arrival.
proc clock_sinks {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# The earliest and latest sink of each clock. clk_core's registers exclude those of the divided clocks.
proc clock_windows {arrivals} {
    set owner {}
    foreach clock {clk_core clk_half clk_qtr} {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            dict set owner [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $clock
        }
    }
    set windows {}
    dict for {sink clock} $owner {
        if {![dict exists $arrivals $sink]} continue
        set value [dict get $arrivals $sink]
        if {![dict exists $windows $clock]} {
            dict set windows $clock [list $value $value]
        }
        lassign [dict get $windows $clock] low high
        dict set windows $clock [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
    }
    return [list $owner $windows]
}

proc downstream_sinks {inst} {
    set sinks {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set output [$current getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [$iterm getInst]
            }
        }
    }
    return $sinks
}

# Drivers go from the most sinks to the fewest, and each counts the cells already placed above its sinks.
proc restore_arrivals {extracted before owner windows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step $::env(CTS_TRIM_STEP)
    set after [clock_sinks]
    set drivers {}
    foreach name [lsort -unique $::clock_changed] {
        set inst [$block findInst $name]
        set sinks {}
        foreach sink [downstream_sinks $inst] {
            if {[dict exists $extracted $sink] && [dict exists $before $sink] && [dict exists $after $sink] \
                    && [dict exists $owner $sink]} {
                lappend sinks $sink
            }
        }
        if {[llength $sinks] && [$inst findITerm A] ne "NULL"} {
            lappend drivers [list $name [llength $sinks] $sinks]
        }
    }
    set restored {}
    set added 0
    foreach driver [lsort -integer -decreasing -index 1 $drivers] {
        lassign $driver name count sinks
        lassign [dict get $windows [dict get $owner [lindex $sinks 0]]] earliest latest
        set low 1e9
        set high -1e9
        foreach sink $sinks {
            set already [expr {[dict exists $restored $sink] ? [dict get $restored $sink] : 0.0}]
            set value [expr {[dict get $extracted $sink] - [dict get $before $sink] + [dict get $after $sink] + $already}]
            set low [expr {min($low, $value)}]
            set high [expr {max($high, $value)}]
        }
        set cells 0
        if {$low < $earliest} {
            set cells [expr {int(ceil(($earliest - $low) / $step))}]
            while {$cells > 0 && $high + $cells * $step > $latest} {
                incr cells -1
            }
        }
        puts [format "clock arrivals: %s, %d sinks from %.3f to %.3f ns against %.3f to %.3f, %d delay cells" \
            $name $count $low $high $earliest $latest $cells]
        foreach sink $sinks {
            dict set restored $sink [expr {([dict exists $restored $sink] ? [dict get $restored $sink] : 0.0) \
                + $cells * $step}]
        }
        lassign [[$block findInst $name] getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set added [free_index eco_clock_trim eco_clock_trim_net $added]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $name/A] \
                -buffer_name eco_clock_trim_$added -net_name eco_clock_trim_net_$added \
                -location [list [expr {double($x) / $dbu - 4}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "clock arrivals: $added delay cells added"
}

# CLK_CORE SKEW
# The clock round's edits shift whole subtrees: on route-13's block the sinks of leaves that it left alone moved by
# -0.09 to +0.44 ns between the routed block's extraction and sign-off's, so arrivals can be balanced only after
# it. The clock round's own extraction matched sign-off's within 2 ps on all 3,559 clk_core sinks that both held,
# and its skew was 0.647 ns at ss against 0.6: 277 sinks on 15 leaves, in the west of the free branch and in two
# gated regions, lay more than 0.55 ns before the latest. Each leaf driver of clk_core (the SRAM clock pins
# included) whose earliest sink lies more than ECO_CLOCK_SKEW before clk_core's latest sink gets clkbuf_2 cells
# ahead of its input, CTS_TRIM_STEP each, as many as its sinks need, as long as its latest sink stays at or before
# clk_core's latest and the registers that it clocks keep ECO_SETUP_KEEP ns of setup slack on the paths that they
# launch. Drivers go from the most sinks to the fewest, and each counts the cells already placed above its sinks.
# The hold round follows, on surveys of this round's block.

# The least setup slack of the paths that the registers of the sinks launch, in ns
proc launch_slack {sinks} {
    set block [ord::get_db_block]
    set worst 1e9
    foreach sink $sinks {
        lassign [split $sink /] inst_name
        foreach iterm [[$block findInst $inst_name] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc skew_trims {} {
    set block [ord::get_db_block]
    set step $::env(CTS_TRIM_STEP)
    set arrivals {}
    set drivers {}
    foreach pin [core_sinks] {
        set iterm [sta::sta_to_db_pin $pin]
        set sink [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set arrivals $sink [get_property $pin arrival_max_rise]
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers [[$other getInst] getName] 1
            }
        }
    }
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set floor [expr {$latest - $::env(ECO_CLOCK_SKEW)}]
    puts [format "clock skew: clk_core %d sinks from %.3f to %.3f ns, %.3f ns, leaves from %.3f ns on" \
        [dict size $arrivals] $earliest $latest [expr {$latest - $earliest}] $floor]
    set leaves {}
    foreach name [dict keys $drivers] {
        set sinks [lmap sink [downstream_sinks [$block findInst $name]] {
            if {![dict exists $arrivals $sink]} continue
            set sink
        }]
        lappend leaves [list $name [llength $sinks] $sinks]
    }
    set shifted {}
    set trims {}
    foreach leaf [lsort -integer -decreasing -index 1 $leaves] {
        lassign $leaf name count sinks
        set low 1e9
        set high -1e9
        foreach sink $sinks {
            set value [expr {[dict get $arrivals $sink] + ([dict exists $shifted $sink] ? [dict get $shifted $sink] : 0.0)}]
            set low [expr {min($low, $value)}]
            set high [expr {max($high, $value)}]
        }
        if {$low >= $floor} continue
        set cells [expr {int(ceil(($floor - $low) / $step))}]
        while {$cells > 0 && $high + $cells * $step > $latest} {
            incr cells -1
        }
        set slack [launch_slack $sinks]
        while {$cells > 0 && $slack - $cells * $step < $::env(ECO_SETUP_KEEP)} {
            incr cells -1
        }
        set inst [$block findInst $name]
        if {[$inst findITerm A] eq "NULL"} {
            puts [format "clock skew: %s, %d sinks from %.3f to %.3f ns, has no input A and is left" $name $count $low $high]
            continue
        }
        puts [format "clock skew: %s, %d sinks from %.3f to %.3f ns, launch slack %.3f ns, %d delay cells" \
            $name $count $low $high $slack $cells]
        if {$cells == 0} continue
        foreach sink $sinks {
            dict set shifted $sink [expr {([dict exists $shifted $sink] ? [dict get $shifted $sink] : 0.0) + $cells * $step}]
        }
        lappend trims $name $cells
    }
    return $trims
}

proc insert_skew_trims {trims} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach {name cells} $trims {
        lassign [[$block findInst $name] getLocation] x y
        for {set index 0} {$index < $cells} {incr index} {
            set added [free_index eco_clock_skew eco_clock_skew_net $added]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [list $name/A] \
                -buffer_name eco_clock_skew_$added -net_name eco_clock_skew_net_$added \
                -location [list [expr {double($x) / $dbu - 4}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "clock skew: $added delay cells added ahead of [expr {[llength $trims] / 2}] leaf drivers"
}

# CLK_CORE AGAINST THE DIVIDED CLOCKS
# The tree stage reads the constraints with scan_mode free, so that repair sees the scan paths, and OpenSTA then
# times clk_core through the root mux 0.405 ns later at ss than with the functional mode's case analysis, while the
# divided clocks keep their latency. The tree balanced the divided branches to that later clk_core, so sign-off saw
# the crossings 0.4 ns apart. The free and gated branches get clkbuf_2 delay cells ahead of their gates for the
# difference, measured here at the gated branch's gate.
proc root_offset {} {
    set pin [get_pins u_clock_control.u_gate_core.u_cell/CLK]
    set held [get_property $pin arrival_max_rise]
    unset_case_analysis [get_ports scan_mode]
    set free [get_property $pin arrival_max_rise]
    set_case_analysis 0 [get_ports scan_mode]
    puts [format "clk_core at the gated branch's gate: %.3f ns with scan_mode held, %.3f ns with it free" $held $free]
    return [expr {$free - $held}]
}

# The pin on the root mux's net from which the chain to a gate's clock pin starts, past the tree stage's balance
# cells
proc root_load {iterm} {
    while {1} {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            error "no driver on the clock path to [[$iterm getInst] getName]"
        }
        if {[$driver getName] eq "u_clock_control.u_root_mux.u_cell"} {
            return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            error "[$driver getName] on the clock path to a gate is no buffer"
        }
    }
}

# One chain feeds both gates, so that the two branches gain the same delay: a chain ahead of each gate gave them
# 0.64 and 0.57 ns for three cells on route-3's block, and clk_core's skew rose by the difference. The cells take
# about 0.2 ns each at a gate's clock pin, so the count is rounded down.
proc delay_core_branches {offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [expr {int($offset / $::env(CTS_TRIM_STEP))}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach gate {u_gate_core u_gate_free} {
        set name u_clock_control.$gate.u_cell
        lappend pins [root_load [[$block findInst $name] findITerm CLK]]
        lassign [[$block findInst $name] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / 2.0 / $dbu}] [expr {$sum_y / 2.0 / $dbu}]]
    for {set index 0} {$index < $cells} {incr index} {
        set root [free_index eco_clock_root eco_clock_root_net $index]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins $pins \
            -buffer_name eco_clock_root_$root -net_name eco_clock_root_net_$root -location $location
        lassign [split [lindex $pins 0] /] inst_name pin_name
        set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set pins [list [[$other getInst] getName]/A]
            }
        }
    }
    puts [format "clk_core branches: %d delay cells ahead of the free and gated branches' gates for %.3f ns" \
        $cells $offset]
}

# HOLD
# Each endpoint under the hold margin in any survey gets one delay cell right ahead of the pin: the smallest that
# covers its worst deficit at every corner, as long as the cell's delay at ss leaves ECO_SETUP_KEEP ns of the
# endpoint's setup slack in either mode. Delays are the kit's Liberty figures at 0.1 ns input slew into 5 fF.
set delay_cells {
    sky130_fd_sc_hd__dlymetal6s2s_1 0.208 0.129 0.089
    sky130_fd_sc_hd__dlymetal6s4s_1 0.354 0.208 0.140
    sky130_fd_sc_hd__dlymetal6s6s_1 0.484 0.276 0.184
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.833 0.502 0.340
    sky130_fd_sc_hd__dlygate4sd3_1 1.085 0.569 0.396
}

proc read_surveys {} {
    set needed {}
    set setup {}
    foreach mode {func shift} {
        foreach corner {slow typical fast} {
            set file [open $::env(BUILD_DIR)/${::input}_${mode}_$corner.endpoints]
            foreach line [split [string trim [read $file]] \n] {
                if {$line eq ""} continue
                lassign $line kind pin slack
                if {$kind eq "hold"} {
                    set deficit [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
                    set key $pin,$corner
                    if {![dict exists $needed $key] || [dict get $needed $key] < $deficit} {
                        dict set needed $key $deficit
                    }
                } elseif {$corner eq "slow" && (![dict exists $setup $pin] || [dict get $setup $pin] > $slack)} {
                    dict set setup $pin $slack
                }
            }
            close $file
        }
    }
    return [list $needed $setup]
}

proc repair_hold {} {
    global delay_cells
    lassign [read_surveys] needed setup
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins [lsort -unique [lmap key [dict keys $needed] {lindex [split $key ,] 0}]]
    set added 0
    set left 0
    foreach name $pins {
        set slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : $::env(ECO_SETUP_LISTED)}]
        set chosen ""
        set usable ""
        foreach {cell slow typical fast} $delay_cells {
            if {$slow > $slack - $::env(ECO_SETUP_KEEP)} break
            set usable $cell
            set covers 1
            foreach corner {slow typical fast} {
                if {[dict exists $needed $name,$corner] && [set $corner] < [dict get $needed $name,$corner]} {
                    set covers 0
                }
            }
            if {$covers} {
                set chosen $cell
                break
            }
        }
        set deficits [lmap corner {slow typical fast} {
            expr {[dict exists $needed $name,$corner] ? [format %.3f [dict get $needed $name,$corner]] : "-"}
        }]
        if {$chosen eq ""} {
            puts "hold: $name needs $deficits ns at ss, tt and ff with $slack ns of setup slack, and is left"
            incr left
            set chosen $usable
        }
        if {![string match */* $name]} {
            puts "hold: port $name is left"
            incr left
            continue
        }
        if {$chosen eq ""} continue
        set pin [report_pin $name]
        if {[llength $pin] != 1} {
            error "hold: the surveys name $name, which the block does not hold once"
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set added [free_index eco_hold eco_hold_net $added]
        insert_buffer -buffer_cell $chosen -load_pins [list $pin] \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts "hold: $name needs $deficits ns at ss, tt and ff, $chosen added"
        incr added
    }
    puts "hold: $added delay cells added, $left endpoints not covered"
}

# DATA NET SLEW
# The rounds above mend clock nets and hold, and leave data nets as the router made them. On route-11's block one
# net came out at 0.994 ns at ss against the SDC's 0.5 ns, which failed sign-off's electrical check: the net of the
# repair buffer wire26867 into u_history.ch1_taps[11] and ten antenna diodes. Each data net with a load pin over
# ECO_MAX_SLEW at ss on the extracted parasitics, read before any edit of the round, is repaired below. A report line
# that does not parse, or a pin that the report names and the block lacks, stops the stage.

# The pin that a report line names. A report gives names without escapes: an instance's name holds its bus bits as
# plain brackets, which get_pins must see escaped, while a macro's bus pin (din0[16]) is found only as written.
proc report_pin {name} {
    set slash [string last / $name]
    set inst [string range $name 0 [expr {$slash - 1}]]
    set term [string range $name [expr {$slash + 1}] end]
    set escaped [string map {[ \\[ ] \\]} $inst]
    foreach pattern [list $escaped/[string map {[ \\[ ] \\]} $term] $escaped/$term $name] {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    return {}
}

proc slow_data_nets {} {
    set clock [clock_net_names]
    sta::redirect_string_begin
    report_check_types -max_slew -max_count 5000
    set text [sta::redirect_string_end]
    set found {}
    set section 0
    foreach line [split $text \n] {
        if {[regexp {^max slew} $line]} {
            set section 1
            continue
        }
        if {!$section || [string trim $line] eq "" || [regexp {^(Pin|-+)} [string trim $line]]} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} [string trim $line] \
                  match name limit slew slack]} {
            error "data slew: cannot read the slew report line '$line'"
        }
        if {$slew <= $::env(ECO_MAX_SLEW)} continue
        if {![string match */* $name]} {
            puts "data slew: port $name at $slew ns is left"
            continue
        }
        set pin [report_pin $name]
        if {[llength $pin] != 1} {
            error "data slew: the slew report names $name, which the block does not hold once"
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [dict exists $clock [$net getName]]} continue
        dict set found [$net getName] $net
    }
    puts "data slew: [dict size $found] data nets with a load pin over $::env(ECO_MAX_SLEW) ns"
    return [dict values $found]
}

# A net whose driver and loads lie within 100 um (half-perimeter) is slow through its driver: that cell takes the
# next larger size of its family. The loads of a longer net, diodes set aside, are cut in two where the larger
# group's span from the driver is least, when they spread over more than 100 um, and each group gets a buf_8
# half-way between the driver and the group's middle, with the diodes nearest to its loads: the driver and each
# buffer then see about half of the wire. route-13's first form put one buf_8 beside the driver for all loads,
# which left net22833 (a clkbuf_16 driving 446 um north and 345 um south, 0.195 pF) at 0.509 ns at ss, since a
# buf_8 is weaker than that driver and the wire was as long as before. A driver in a macro counts from the point
# just outside the halo on the pin's side. A half-way point in a macro's halo moves to the nearest point outside
# it: between the SRAM rows that is often the channel beside the macro, since a net from the middle band to the
# row's far side runs over the macro.

# The macro whose halo holds a point, or NULL
proc macro_at {x y} {
    set block [ord::get_db_block]
    set halo [expr {$::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            return $inst
        }
    }
    return NULL
}

# The half-way point, or where it lies in a macro's halo, the nearest point just outside that halo; a point that
# lands in a second halo tries the next nearest side, and the driver's point stands when every side fails.
proc data_buffer_point {driver_x driver_y group_x group_y} {
    set x [expr {round(($driver_x + $group_x) / 2.0)}]
    set y [expr {round(($driver_y + $group_y) / 2.0)}]
    set inst [macro_at $x $y]
    if {$inst eq "NULL"} {
        return [list $x $y]
    }
    set block [ord::get_db_block]
    set offset [expr {($::env(MACRO_HALO) + 1.5) * [$block getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    set sides [lsort -real -index 0 [list \
        [list [expr {$x - [$box xMin] + $offset}] [expr {[$box xMin] - $offset}] $y] \
        [list [expr {[$box xMax] + $offset - $x}] [expr {[$box xMax] + $offset}] $y] \
        [list [expr {$y - [$box yMin] + $offset}] $x [expr {[$box yMin] - $offset}]] \
        [list [expr {[$box yMax] + $offset - $y}] $x [expr {[$box yMax] + $offset}]]]]
    foreach side $sides {
        lassign $side move side_x side_y
        if {[macro_at $side_x $side_y] eq "NULL"} {
            return [list $side_x $side_y]
        }
    }
    return [list $driver_x $driver_y]
}

# A data net's driver and its input pins, each as {iterm x y} in database units; a net without either stops the round
proc net_ends {net round} {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "NULL" || ![llength $loads]} {
        error "$round: [$net getName] has no driver or no loads"
    }
    return [list $driver $loads]
}

# The point that a buffer for a driver counts from: its pin, or just outside the halo for a macro's pin
proc driver_point {driver} {
    lassign [$driver getAvgXY] found x y
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
        return [beside_macro [$inst getBBox] $x $y]
    }
    return [list $x $y]
}

# The timing graph's pins of a group of loads. The database's names hold the escapes that get_pins needs, as the
# report's names do not.
proc load_pins {group} {
    return [lmap load $group {
        set iterm [lindex $load 0]
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
}

proc repair_data_slew {nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    set resized 0
    foreach net $nets {
        lassign [net_ends $net "data slew"] driver ends
        set loads {}
        set diodes {}
        foreach load $ends {
            if {[string match *diode* [[[[lindex $load 0] getInst] getMaster] getName]]} {
                lappend diodes $load
            } else {
                lappend loads $load
            }
        }
        if {![llength $loads]} {
            error "data slew: [$net getName] has no driver or no loads"
        }
        lassign [driver_point $driver] driver_x driver_y
        set inst [$driver getInst]
        set all [concat $loads $diodes]
        if {[span $all $driver_x $driver_y] <= 100 * $dbu && ![[$inst getMaster] isBlock]} {
            set larger [larger_master [$inst getMaster]]
            if {$larger ne "NULL"} {
                puts [format "data slew: %s, %s to %s, drives %d loads of %s within 100 um" [$inst getName] \
                    [[$inst getMaster] getName] [$larger getName] [llength $all] [$net getName]]
                $inst swapMaster $larger
                incr resized
                continue
            }
        }
        set groups [list $loads]
        if {[llength $loads] > 1 && [span [lrange $loads 1 end] {*}[lrange [lindex $loads 0] 1 2]] > 100 * $dbu} {
            set groups [cut_loads $loads $driver_x $driver_y]
        }
        foreach diode $diodes {
            set best 1e30
            for {set index 0} {$index < [llength $groups]} {incr index} {
                foreach load [lindex $groups $index] {
                    set distance [expr {abs([lindex $load 1] - [lindex $diode 1]) + abs([lindex $load 2] - [lindex $diode 2])}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $index
                    }
                }
            }
            lset groups $nearest [concat [lindex $groups $nearest] [list $diode]]
        }
        foreach group $groups {
            lassign [middle $group] group_x group_y
            lassign [data_buffer_point $driver_x $driver_y $group_x $group_y] x y
            set pins [load_pins $group]
            set added [free_index eco_slew eco_slew_net $added]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins \
                -buffer_name eco_slew_$added -net_name eco_slew_net_$added \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            puts [format "data slew: eco_slew_%d, a buf_8 at (%.1f %.1f), %.0f um from %s/%s, takes %d loads of %s" \
                $added [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] \
                [$inst getName] [[$driver getMTerm] getName] [llength $pins] [$net getName]]
            incr added
        }
    }
    puts "data slew: $added buffers added, $resized drivers resized"
}

# SLEW ROUND
# The slew round judges the hold round's data-net repair on the hold round's own extraction and mends the nets still
# over ECO_MAX_SLEW at ss. On route-15 two stayed over the limit: a buf_8 that drove csb1 of u_ch1_bank2 with its
# 85 antenna diodes at the far end of 335 um (0.092 pF of pins against 0.069 pF of wire; 0.584 ns at csb1), and a
# buf_8 that stood beside its driver, since the half-way point lay over an SRAM, and drove 420 um of wire over it to
# one buf_4 (0.165 pF of wire; 0.510 ns). A net whose load pins, diodes included, carry more capacitance than its
# wire and lie within 100 um of each other (half-perimeter) gets a buf_8 beside them, just outside a macro's halo
# where their middle lies in it, so that the long wire drives one input. Any other net has its driver made a buf_16
# where it is a buffer, and gets a buf_16 beside its driver for all its loads where it is not.

# The nets whose load pins carry more capacitance than their wire, read from the extraction before any edit
proc pin_heavy_nets {nets} {
    set heavy {}
    foreach net $nets {
        # The database's names hold the escapes that get_nets needs
        set sta_net [get_nets -quiet [$net getName]]
        if {[llength $sta_net] != 1} {
            error "slew round: [$net getName] is not found once in the timing graph"
        }
        set pins [$sta_net pin_capacitance [sta::cmd_scene] max]
        set wire [$sta_net wire_capacitance [sta::cmd_scene] max]
        puts [format "slew round: %s, %.4f pF of load pins, %.4f pF of wire" [$net getName] [expr {$pins * 1e12}] \
            [expr {$wire * 1e12}]]
        if {$pins > $wire} {
            dict set heavy [$net getName] 1
        }
    }
    return $heavy
}

proc repair_remaining_slew {nets heavy} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set strongest [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
    set counts {beside_loads 0 resized 0 beside_driver 0}
    set added 0
    foreach net $nets {
        lassign [net_ends $net "slew round"] driver loads
        lassign [driver_point $driver] driver_x driver_y
        set inst [$driver getInst]
        set close [expr {[span [lrange $loads 1 end] {*}[lrange [lindex $loads 0] 1 2]] <= 100 * $dbu}]
        if {[dict exists $heavy [$net getName]] && $close} {
            set kind beside_loads
            set master sky130_fd_sc_hd__buf_8
            lassign [middle $loads] x y
            lassign [data_buffer_point $x $y $x $y] x y
        } elseif {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
            if {[$inst getMaster] eq $strongest} {
                puts "slew round: [$net getName] is driven by a buf_16 already and is left"
                continue
            }
            puts [format "slew round: %s, %s to buf_16, drives %d loads of %s" [$inst getName] \
                [[$inst getMaster] getName] [llength $loads] [$net getName]]
            $inst swapMaster $strongest
            dict incr counts resized
            continue
        } else {
            set kind beside_driver
            set master sky130_fd_sc_hd__buf_16
            set x $driver_x
            set y $driver_y
        }
        set pins [load_pins $loads]
        set added [free_index eco_slew2 eco_slew2_net $added]
        insert_buffer -buffer_cell $master -load_pins $pins -buffer_name eco_slew2_$added \
            -net_name eco_slew2_net_$added -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        puts [format "slew round: eco_slew2_%d, a %s at (%.1f %.1f), %.0f um from %s/%s, takes %d loads of %s" \
            $added [string range $master 17 end] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] [$inst getName] \
            [[$driver getMTerm] getName] [llength $pins] [$net getName]]
        dict incr counts $kind
        incr added
    }
    puts [format "slew round: %d buf_8 beside the loads, %d drivers made buf_16, %d buf_16 beside a driver" \
        [dict get $counts beside_loads] [dict get $counts resized] [dict get $counts beside_driver]]
}

# SNAPSHOT
# A cell is moved when it is new or its master or place changed. A net is routed again when one of its cells is
# new, moved, resized or removed, or when a pin joined or left it.
proc instance_signature {inst} {
    set signature [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            lappend signature ""
        } else {
            lappend signature [[$iterm getNet] getName]
        }
    }
    return $signature
}

proc take_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [instance_signature $inst]
    }
    return $snapshot
}

proc changed_instances {snapshot {placement_only 0}} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            lappend changed $inst
            continue
        }
        set before [dict get $snapshot $name]
        set after [instance_signature $inst]
        if {$placement_only} {
            set before [lrange $before 0 3]
            set after [lrange $after 0 3]
        }
        if {$before ne $after} {
            lappend changed $inst
        }
    }
    return $changed
}

proc touched_nets {snapshot} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [changed_instances $snapshot] {
        set after [instance_signature $inst]
        if {![dict exists $snapshot [$inst getName]]} {
            set names [concat $names [lrange $after 4 end]]
            continue
        }
        set before [dict get $snapshot [$inst getName]]
        if {[lrange $before 0 3] ne [lrange $after 0 3]} {
            set names [concat $names [lrange $before 4 end] [lrange $after 4 end]]
            continue
        }
        foreach old [lrange $before 4 end] new [lrange $after 4 end] {
            if {$old ne $new} {
                lappend names $old $new
            }
        }
    }
    dict for {name signature} $snapshot {
        if {[$block findInst $name] eq "NULL"} {
            set names [concat $names [lrange $signature 4 end]]
        }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# LEGALIZATION
# Every other placed cell is locked for the legalizer and placed again after it. Fixed cells and the tree's firm
# cells keep their status, and the twins become firm like the rest of the tree.
proc legalize {snapshot} {
    global tie_master
    set moving [changed_instances $snapshot 1]
    set status {}
    foreach inst $moving {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $status [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    set_placement_padding -masters $tie_master -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
        if {[dict get $status [$inst getName]] eq "FIRM" || [string match eco_clock_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
    puts "legalized [llength $moving] new or changed cells"
}

proc remove_fill {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc place_fill {} {
    filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
        sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement -verbose
}

# The router can stop on a pin that has no access point (DRT-1231), on a net that the round did not touch. That
# net's wires are destroyed and the router runs again, up to three times.
proc route_changes {name} {
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $::env(BUILD_DIR)/reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
        } message]
        set text [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text match pin]} {
            error "detailed_route after $name: $message"
        }
        lassign [split $pin /] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "detailed_route after $name stopped on $pin, which is not in the block"
        }
        set net [[$inst findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "detailed route stopped on $pin without an access point, wires of [$net getName] destroyed"
    }
    set markers [open $::env(BUILD_DIR)/reports/${name}_drc.rpt]
    set violations [regexp -all {violation type} [read $markers]]
    close $markers
    puts "detailed route violations after $name: $violations"
    return $violations
}

proc count_antennas {name} {
    sta::redirect_string_begin
    set count [check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_antenna.txt]
    puts [sta::redirect_string_end]
    puts "antenna violations after $name: $count"
    return $count
}

# SETUP: REPEATER CHAINS
# The repair on global routes can leave a long net as a chain of small buffers about 60 um apart: route-15's enable
# of the clk_qtr gate ran through 18 buf_6 cells at 0.22 ns each over 1 mm, and missed the gate's setup by 0.238 ns
# at ss once the clock round had put clk_core's leaves 0.4 ns later behind the root delay. On each path under
# ECO_SETUP_KEEP ns of setup slack, every second buffer of a run of three or more buffers with one load each, each
# within ECO_REPEATER_SPAN um of the one before, is taken out. Chosen on the extracted block before any edit.
proc thin_repeaters {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {$::env(ECO_REPEATER_SPAN) * $dbu}]
    set clock [clock_net_names]
    set removed {}
    set paths [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_KEEP) -group_path_count 100 \
        -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set runs {}
        set run {}
        set last {}
        foreach point [get_property $path points] {
            set iterm [sta::sta_to_db_pin [get_property $point pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set net [$iterm getNet]
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { incr loads }
            }
            incr loads [llength [$net getBTerms]]
            lassign [$inst getLocation] x y
            set repeater [expr {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && $loads == 1
                                && ![dict exists $clock [$net getName]]}]
            if {$repeater && [llength $run] && abs($x - [lindex $last 0]) + abs($y - [lindex $last 1]) > $span} {
                lappend runs $run
                set run {}
            }
            if {$repeater} {
                lappend run [$inst getName]
                set last [list $x $y]
            } elseif {[llength $run]} {
                lappend runs $run
                set run {}
            }
        }
        lappend runs $run
        foreach run $runs {
            if {[llength $run] < 3} continue
            foreach {keep drop} $run {
                if {$drop ne ""} { dict set removed $drop 1 }
            }
        }
    }
    puts [format "setup: %d paths under %.3f ns, %d repeaters to take out" [llength $paths] $::env(ECO_SETUP_KEEP) \
        [dict size $removed]]
    return [dict keys $removed]
}

# remove_buffers with no names takes out every buffer of the block, the clock tree's too, so an empty list is not
# passed on.
proc remove_repeaters {names} {
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    puts "setup: [llength $names] repeaters taken out: [lrange $names 0 19]"
}

# ECO ROUND
set twins 0
set clock_changed {}
remove_fill
set snapshot [take_snapshot]

# On the routed block a full global route takes the wires as they are and ends in seconds. The incremental routes
# of the edits start from it.
global_route

# The clock round takes its slews and arrivals from the extracted parasitics before any edit, since a net that gets
# a diode loses them, and the gains that it puts back from placement estimates before and after its edits. A second
# incremental global route in one session left wires that the router then refused (DRT-1010).
if {$step eq "clock"} {
    set slow_nets [slow_clock_nets]
    set extracted [clock_sinks]
    lassign [clock_windows $extracted] owner windows
    set root_offset [root_offset]
} elseif {$step eq "skew"} {
    set trims [skew_trims]
} elseif {$step eq "hold"} {
    set slow_data [slow_data_nets]
    set thinned [thin_repeaters]
} else {
    set slow_data [slow_data_nets]
    set heavy [pin_heavy_nets $slow_data]
}
global_route -start_incremental

# The routed wires are checked as they stand, which takes any net that broke the antenna rule before the round.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
if {$step eq "clock"} {
    estimate_parasitics -placement
    set arrivals [clock_sinks]
    repair_clock_slew $slow_nets
    estimate_parasitics -placement
    restore_arrivals $extracted $arrivals $owner $windows
    delay_core_branches $root_offset
} elseif {$step eq "skew"} {
    insert_skew_trims $trims
} elseif {$step eq "hold"} {
    remove_repeaters $thinned
    repair_data_slew $slow_data
    repair_hold
} else {
    repair_remaining_slew $slow_data $heavy
}

legalize $snapshot
set nets [touched_nets $snapshot]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO $step: [llength [changed_instances $snapshot]] cells new or changed, [llength $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
place_fill
set violations [route_changes $output]

# ANTENNAS
# A rerouted net can break the rule again, and each repair needs the router once more, with the fill out of the
# way. Diodes inserted on the global routes of the changed nets, ahead of the router, came to 64 for 44 nets and
# left a new clock buffer's output without an access point (DRT-1231).
set antennas [count_antennas $output]
for {set round 0} {$round < 2 && $antennas > 0} {incr round} {
    remove_fill
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    check_placement -verbose
    place_fill
    set violations [route_changes $output]
    set antennas [count_antennas $output]
}

write_stage $output
puts "ECO $step: [expr {[clock seconds] - $start}] s to the write"

# FIGURES AFTER THE ROUND
# Extraction drops the router's patches, so it follows the write. The survey sessions read the block afresh.
write_parasitics $output {slow fast typical}
read_spef -corner $corner $::env(BUILD_DIR)/${output}_$corner.spef
report_figures ${output}_after
puts "ECO $step: [expr {[clock seconds] - $start}] s in all"
