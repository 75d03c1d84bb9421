source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
read_stage 3_4_place
scale_wire_capacitance 1.15

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_master [lindex $::env(TIELO_CELL_AND_PORT) 0]
set branches {free clk_free core clk_gated half clk_half qtr clk_qtr}

# CLOCK ROOT
# The root mux stays at the clk_core pin, and the four gates are stacked on the rows just above and below it,
# so that every branch starts at the west edge with the same short root net.
set mux [$block findInst u_clock_control.u_root_mux.u_cell]
lassign [$mux getLocation] mux_x mux_y
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {branch rows} {free 1 core -1 half 2 qtr -2} {
    set gate [gate_inst $branch]
    $gate setLocation $mux_x [expr {$mux_y + $rows * $row_height}]
    $gate setPlacementStatus PLACED
}

# The clk_qtr gate goes to the middle of its sinks at the east edge instead, with the trunk ahead of it. Its enable
# also feeds the packer there, and with the gate at the pin the enable crossed the die into a gate clocked 5 ns
# before the leaves that launch it (1.8 ns short of setup).
set boxes [tree_blockages]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[$block findNet clk_qtr] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr count
}
lassign [tree_legal $boxes [expr {$sum_x / $count}] [expr {$sum_y / $count}]] qtr_x qtr_y
[gate_inst qtr] setLocation [expr {$qtr_x - 20 * $dbu}] $qtr_y

# Tie cells and buffers that serve only the gates follow them.
foreach {branch root} $branches {
    set gate [gate_inst $branch]
    lassign [$gate getLocation] gate_x gate_y
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
        set driver NULL
        set only_gates 1
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {![string match u_clock_control.u_gate_* [[$other getInst] getName]]} {
                set only_gates 0
            }
        }
        if {$driver eq "NULL" || !$only_gates || [llength [$driver getITerms]] > 8} continue
        set driver_master [[$driver getMaster] getName]
        if {$driver_master eq $tie_master || [string match sky130_fd_sc_hd__buf_* $driver_master]} {
            $driver setLocation [expr {$gate_x + 12 * $dbu}] $gate_y
            puts "moved [$driver getName] ($driver_master) beside [$gate getName]"
        }
    }
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# The tree builder moves a gate towards the middle of its sinks unless the gate is fixed.
$mux setPlacementStatus FIRM
foreach {branch root} $branches {
    [gate_inst $branch] setPlacementStatus FIRM
}

# Repeaters from the mux to the clk_qtr gate
lassign [[$mux findITerm X] getAvgXY] found from_x from_y
lassign [[[gate_inst qtr] findITerm CLK] getAvgXY] found to_x to_y
lassign [add_trunk $boxes $from_x $from_y $to_x $to_y [gate_inst qtr] CLK clk_qtr_root_] count length
puts [format "clk_qtr gate: trunk of %d repeaters over %.0f um" $count [expr {double($length) / $dbu}]]
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers that face them.
# Their clock pins are taken off the branches here and joined to the nearest leaf of the same branch after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# REGIONS AND TRUNKS
# A branch with many sinks is split at medians into regions of at most CTS_REGION_SINKS sinks. Each region gets a
# tap at the middle of its sinks and a trunk of its own from the gate, and the tree builder makes the tree below each
# tap. One tree over the whole gated branch took five levels of about 0.45 ns below its tap, and its far leaves
# came out 0.9 ns after its near ones. The tap is a plain buf_16, because the tree builder skips a net that a cell of
# its own buffer list drives (CTS-0105).
set boxes [tree_blockages]
set taps {}
foreach {branch root} $branches {
    set sinks {}
    foreach iterm [[$block findNet $root] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {int($x)}] [expr {int($y)}]]
    }
    set regions [list $sinks]
    while {[llength $regions] < [llength $sinks] / double($::env(CTS_REGION_SINKS))} {
        set regions [concat {*}[lmap region $regions {tree_split $region}]]
    }

    set index 0
    foreach region $regions {
        set loads [lmap sink $region {lindex $sink 0}]
        set sum_x 0
        set sum_y 0
        foreach sink $region {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        lassign [tree_legal $boxes [expr {$sum_x / [llength $region]}] [expr {$sum_y / [llength $region]}]] tap_x tap_y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads -buffer_name ${root}_tap$index \
            -net_name ${root}_tap$index -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
        set tap [driver_of {*}[split [lindex $loads 0] /]]
        lappend taps [[$tap findITerm X] getNet]

        lassign [[[gate_inst $branch] findITerm GCLK] getAvgXY] found gate_x gate_y
        lassign [add_trunk $boxes $gate_x $gate_y $tap_x $tap_y $tap A ${root}_trunk${index}_] count length
        puts [format "%s region %d: %d sinks, trunk of %d repeaters over %.0f um" $root $index [llength $loads] \
            $count [expr {double($length) / $dbu}]]
        incr index
    }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement

# TREES
clock_tree_synthesis -clk_nets [lmap net $taps {$net getName}] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none -repair_clock_nets

# SRAM CLOCK LEAVES
foreach {iterm root} $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance 1e12
    foreach net [branch_nets [$block findNet $root]] {
        set has_register 0
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[[$other getMTerm] getSigType] eq "CLOCK"} {
                set has_register 1
            }
        }
        if {!$has_register || $driver eq "NULL"} continue
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$best getName] [expr {$best_distance / $dbu}]]
}

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
set ::clock_tree_built 1
read_constraints
scale_wire_capacitance 1.15
estimate_parasitics -placement

# REGION BALANCE
# The regions are built apart, so the tree builder does not balance them. Each region whose latest sink comes early
# gets clock buffers up to the latest region of all branches. The part that all regions of a branch need goes ahead
# of its gate, since an enable that is launched from a late leaf needs a late gate clock (with the delay behind the
# clk_qtr gate instead, its enable missed setup by 2.7 ns). The rest goes ahead of each tap, and the leaf trim then
# brings the early leaves within each region up.
report_branches "branch arrivals at ss before balancing"

set delay_cell sky130_fd_sc_hd__clkbuf_2
set target -1e9
foreach net $taps {
    lassign [branch_spread $net] low high
    set latest([$net getName]) $high
    puts [format "  region %-12s min %.3f max %.3f" [$net getName] $low $high]
    set target [expr {max($target, $high)}]
}

# One delay cell first, to measure its step, then the rest of the chain at once
proc add_delay {inst pin deficit} {
    upvar added added dbu dbu delay_cell delay_cell
    if {$deficit < 0.1} {
        return 0.0
    }
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu - 10}] [expr {double($y) / $dbu}]]
    set before [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    insert_buffer -buffer_cell $delay_cell -load_pins [list [$inst getName]/$pin] \
        -buffer_name clock_balance_$added -net_name clock_balance_$added -location $location
    incr added
    estimate_parasitics -placement
    set step [expr {[get_property [get_pins [$inst getName]/$pin] arrival_max_rise] - $before}]
    set count [expr {int(($deficit - $step) / $step + 0.5)}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_cell -load_pins [list [$inst getName]/$pin] \
            -buffer_name clock_balance_$added -net_name clock_balance_$added -location $location
        incr added
    }
    return [expr {$step * ($count + 1)}]
}
set added 0
foreach {branch root} $branches {
    set common 1e9
    foreach net $taps {
        if {[string match ${root}_tap* [$net getName]]} {
            set common [expr {min($common, $target - $latest([$net getName]))}]
        }
    }
    set added_at_gate [add_delay [gate_inst $branch] CLK $common]
    foreach net $taps {
        if {![string match ${root}_tap* [$net getName]]} continue
        set tap [[$net getFirstOutput] getInst]
        add_delay $tap A [expr {$target - $latest([$net getName]) - $added_at_gate}]
    }
}
estimate_parasitics -placement
puts "balance buffers added: $added"
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_branches "branch arrivals at ss after balancing"

# LEAF TRIM
# The target lies just under the latest leaf net of all branches.
trim_leaves clock_trim [trim_target 100 $::env(CTS_TRIM_TOLERANCE)] placement

# TIMING REPAIR
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10

set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches "branch arrivals at ss after repair"

# TREE CELLS HELD
# Port, hold and repair buffers come later, and their legalization would push the root cells, balance chains and
# trims apart and lengthen the short nets between them (0.4 ns on the clk_half branch in one run). Every cell of
# the trees is therefore held in place from here on.
set held 0
foreach cell [concat [list $mux] [lmap {branch root} $branches {gate_inst $branch}]] {
    $cell setPlacementStatus FIRM
    incr held
}
foreach {branch root} $branches {
    foreach net [concat [branch_nets [$block findNet $root]] [list [[[gate_inst $branch] findITerm CLK] getNet]]] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[$iterm getInst] isFixed]} {
                [$iterm getInst] setPlacementStatus FIRM
                incr held
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match {clock_balance_*} [$inst getName]] || [string match {clk_qtr_root_*} [$inst getName]]} {
        if {[$inst isFixed]} continue
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "tree cells held in place: $held"

write_stage 4_cts
report_stage 4_cts
