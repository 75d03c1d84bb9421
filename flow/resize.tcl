source $::env(FLOW_DIR)/common.tcl
read_stage 3_2_scan

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# SRAM ADDRESS AND MASK DRIVERS
# Each address and write-mask pin gets a final driver just outside the halo, within about 20 um, because these
# pins are held to a tight slew and sit at up to 1.6 mm from the logic that computes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} continue
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
        lassign [beside_macro $macro $x $y] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name sram_driver_$added -net_name sram_driver_$added \
            -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
    }
}
puts "SRAM pin drivers added: $added"
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [lindex $::env(TIELO_CELL_AND_PORT) 0] -left 1 -right 1
detailed_placement

# The distance that legalization left between each driven SRAM pin and its driver
set farthest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            if {[[[$other getInst] getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} continue
            lassign [$iterm getAvgXY] found x y
            lassign [$other getAvgXY] found driver_x driver_y
            set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
    }
}
puts [format "SRAM pin drivers: farthest %.1f um" [expr {double($farthest) / $dbu}]]

estimate_parasitics -placement
write_stage 3_3_resize
report_stage 3_3_resize
