# openroad -no_init -exit flow/check_floorplan.tcl, with CHECK_DB (a placed .odb) and CHECK_SETTINGS (flow/config.mk)
set failures 0
set passes 0

proc verdict {ok item detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $item: $detail"
    } else {
        incr failures
        puts "FAIL $item: $detail"
    }
}

proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow {box margin} {
    lassign [corners $box] x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# The scan inputs and ports that a net reaches, through the buffers and inverters that repair added.
proc scan_sinks {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 20 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

proc run_checks {} {
    global settings

    # SETTINGS
    set file $::env(CHECK_SETTINGS)
    set handle [open $file]
    set settings {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
    foreach name {CORE_UTILIZATION_TARGET CORE_UTILIZATION_TOLERANCE CORE_ASPECT_RATIO MACRO_HALO MACRO_COLUMN_GAP
                  SRAM_MASTER SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
        if {![dict exists $settings $name]} { error "$file sets no $name" }
    }

    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "$::env(CHECK_DB) holds no block" }
    set tech [[ord::get_db] getTech]
    set core [$block getCoreArea]
    set die [$block getDieArea]

    # ROUTING LAYERS
    set layers {met1 met2 met3 met4 met5}
    set top [dict get $settings MAX_ROUTING_LAYER]
    verdict [expr {$top eq "met4"}] layers "signals end at $top, the specification's top signal layer is met4"
    foreach name {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
        set layer [dict get $settings $name]
        verdict [expr {[lsearch $layers $layer] >= 0 && [lsearch $layers $layer] <= [lsearch $layers $top]}] layers \
            "$name is $layer"
    }
    set high 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [lsearch $layers [[$shape getTechLayer] getName]] > [lsearch $layers $top]} {
                incr high
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[lsearch $layers [[$box getTechLayer] getName]] > [lsearch $layers $top]} { incr high }
            }
        }
    }
    verdict [expr {$high == 0}] layers "$high signal wires or pins above $top"

    # MACROS
    set master_name [dict get $settings SRAM_MASTER]
    set halo [expr {round([dict get $settings MACRO_HALO] * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    verdict [expr {[llength $macros] == 8}] macros "[llength $macros] macros"
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        verdict [expr {[[$inst getMaster] getName] eq $master_name}] macros "$name is [[$inst getMaster] getName]"
        if {[regexp {u_ch0_} $name]} {
            set wanted R0
        } elseif {[regexp {u_ch1_} $name]} {
            set wanted MX
        } else {
            set wanted "R0 or MX by channel, but the name gives none"
        }
        verdict [expr {[$inst getOrient] eq $wanted}] orientation "$name is [$inst getOrient], wanted $wanted"
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            set gap [expr {max([$obox xMin] - [$box xMax], [$box xMin] - [$obox xMax], \
                [$obox yMin] - [$box yMax], [$box yMin] - [$obox yMax])}]
            if {[microns $gap] < [dict get $settings MACRO_COLUMN_GAP] - 0.5} {
                verdict 0 keepout "$name and [$other getName] are [microns $gap] um apart"
            }
        }
    }
    set zones {}
    foreach macro $macros { lappend zones [grow [$macro getBBox] $halo] }
    set intruders 0
    set first ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [corners [$inst getBBox]]
        foreach macro $macros zone $zones {
            if {[overlap $cell $zone]} {
                incr intruders
                if {$first eq ""} { set first "[$inst getName] in the halo of [$macro getName]" }
            }
        }
    }
    verdict [expr {$intruders == 0}] keepout "$intruders cells within [dict get $settings MACRO_HALO] um of a macro $first"
    set rows_in 0
    foreach row [$block getRows] {
        foreach macro $macros {
            if {[overlap [corners [$row getBBox]] [grow [$macro getBBox] [expr {$halo - 1}]]]} { incr rows_in }
        }
    }
    verdict [expr {$rows_in == 0}] keepout "$rows_in rows reach into a macro halo"

    # UTILIZATION
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set target [dict get $settings CORE_UTILIZATION_TARGET]
    set tolerance [dict get $settings CORE_UTILIZATION_TOLERANCE]
    verdict [expr {$target == 45}] utilization "the settings aim at $target%, the specification at 45%"
    verdict [expr {abs($utilization - 45) <= $tolerance}] utilization [format \
        "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2), 45 +- %s%%" \
        $utilization $cell_area $macro_area $core_area $tolerance]
    set aspect [expr {double([$core dx]) / [$core dy]}]
    verdict [expr {abs($aspect - [dict get $settings CORE_ASPECT_RATIO]) <= 0.02}] outline \
        [format "core %.2f by %.2f um, %.3f:1, long side east-west" [microns [$core dx]] [microns [$core dy]] $aspect]

    # PIN SIDES
    set sides {
        west {clk_core core_rst_n adc_ kclk_phase div_sync sweep_trig scan_}
        north {axi_aresetn s_axi_}
        east {m_axis_}
    }
    set misplaced 0
    set unknown 0
    set detail ""
    set signal_ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signal_ports
        set name [$bterm getName]
        set side ""
        dict for {edge prefixes} $sides {
            foreach prefix $prefixes {
                if {[string match $prefix* $name]} { set side $edge }
            }
        }
        if {$side eq ""} {
            incr unknown
            append detail " $name has no side"
            continue
        }
        set bpins [$bterm getBPins]
        if {[llength $bpins] == 0} {
            incr misplaced
            append detail " $name unplaced"
            continue
        }
        foreach bpin $bpins {
            set box [$bpin getBBox]
            switch $side {
                west { set ok [expr {[$box xMin] == [$die xMin]}] }
                north { set ok [expr {[$box yMax] == [$die yMax]}] }
                east { set ok [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$ok} {
                incr misplaced
                if {$misplaced <= 3} { append detail " $name off the $side edge" }
            }
        }
    }
    verdict [expr {$misplaced == 0 && $unknown == 0}] pins \
        "$signal_ports ports, $misplaced off their side, $unknown without a side$detail"

    # SCAN CHAINS
    set chains [dict get $settings SCAN_CHAINS]
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
    }
    set asynchronous {}
    foreach port {sweep_trig core_rst_n axi_aresetn} {
        set bterm [$block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend asynchronous [$bterm getNet] }
    }
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            verdict 0 chains "chain $chain has no scan_in or scan_out port"
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set last NULL
        set broken ""
        set ended 0
        while {$net ne "NULL"} {
            set next NULL
            foreach sink [scan_sinks $net] {
                lassign $sink kind object
                if {$kind eq "port" && $object eq "scan_out\[$chain\]"} {
                    set ended 1
                } elseif {$kind eq "flop"} {
                    if {$next ne "NULL"} { set broken "net [$net getName] feeds two scan inputs" }
                    set next $object
                }
            }
            if {$ended || $broken ne ""} break
            if {$next eq "NULL"} {
                set broken "net [$net getName] reaches neither a scan input nor scan_out\[$chain\]"
                break
            }
            if {![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
                set broken "[$next getName] is no scan flop or sits in two chains"
                break
            }
            dict set scan_flops [$next getName] 1
            incr length
            set last $next
            set output [$next findITerm Q]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { set output [$next findITerm Q_N] }
            set net [$output getNet]
        }
        if {!$ended && $broken eq ""} { set broken "the chain stops at an open output" }
        verdict [expr {$broken eq "" && $length > 0}] chains "chain $chain: $length flops $broken"
        lappend lengths $length
        if {$last ne "NULL"} {
            set data [[$last findITerm D] getNet]
            verdict [expr {$data ni $asynchronous}] chains "chain $chain ends on [$last getName], no synchronizer's first stage"
        }
    }
    set outside 0
    dict for {name used} $scan_flops {
        if {!$used} { incr outside }
    }
    verdict [expr {$outside == 0}] chains "$outside scan flops in no chain, of [dict size $scan_flops]"
    if {[llength $lengths] == $chains} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        verdict [expr {$spread <= 4}] chains "lengths $lengths differ by $spread, at most 4"
    }

    # SUPPLY PINS
    foreach kind {POWER GROUND} {
        set layers_seen {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] ne $kind} continue
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] { lappend layers_seen [[$box getTechLayer] getName] }
            }
        }
        set layers_seen [lsort -unique $layers_seen]
        verdict [expr {$layers_seen eq "met5"}] layers "$kind pins on [expr {$layers_seen eq "" ? "no layer" : $layers_seen}]"
    }
}

if {[catch run_checks message]} {
    puts "FAIL check_floorplan: $message"
    exit 2
}
puts "check_floorplan: $passes passed, $failures failed"
if {$failures > 0} { exit 1 }
