source $::env(FLOW_DIR)/common.tcl
read_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# MACROS BY MASTER
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    if {![regexp {u_ch([01])_bank([0-3])\.} [$inst getName] -> channel bank]} {
        error "macro [$inst getName] has no channel and bank in its name"
    }
    dict set macros $channel,$bank $inst
}
if {[dict size $macros] != 8} {
    error "found [dict size $macros] instances of $::env(SRAM_MASTER), expected 8"
}
set master [[dict get $macros 0,0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# READ DATA SIDE
# Each row turns its read data (dout1) towards its outer band, where the interpolator of its channel sits.
proc pin_centre_y {master prefix} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match $prefix* [$mterm getName]]} continue
        foreach mpin [$mterm getMPins] {
            set box [$mpin getBBox]
            set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$sum / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set read_data_high [expr {[pin_centre_y $master dout1] > $height / 2}]
set north_orient [expr {$read_data_high ? "R0" : "MX"}]
set south_orient [expr {$read_data_high ? "MX" : "R0"}]

# COLUMNS
# Bank b of both channels shares column b, because both get the same read address. The write ports face west
# towards the input stage.
set site_width 0.46
set row_height 2.72
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_top [microns [$core yMax]]
set columns {}
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$core_x + $::env(MACRO_WEST_STRIP) + $bank * ($width + $::env(MACRO_COLUMN_GAP))}]
    lappend columns [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
}

# ROWS
# A macro sits on a row boundary, and its top edge lies MACRO_TOP_EDGE_OFFSET above a multiple of
# MACRO_TOP_EDGE_GRID, where the router reaches its top pins.
proc row_y {target} {
    upvar core_y core_y row_height row_height height height
    set grid $::env(MACRO_TOP_EDGE_GRID)
    set offset $::env(MACRO_TOP_EDGE_OFFSET)
    set start [expr {round(($target - $core_y) / $row_height)}]
    for {set step 0} {$step < 200} {incr step} {
        foreach rows [list [expr {$start - $step}] [expr {$start + $step}]] {
            set y [expr {$core_y + $rows * $row_height}]
            set rest [expr {fmod($y + $height - $offset, $grid)}]
            if {$rest < 0.005 || $rest > $grid - 0.005} { return $y }
        }
    }
    error "no row within 200 rows of $target gives a top edge on the grid"
}
set north_y [row_y [expr {$core_top - $::env(MACRO_OUTER_BAND) - $height}]]
set south_y [row_y [expr {$core_y + $::env(MACRO_OUTER_BAND)}]]

# PLACEMENT
dict for {key inst} $macros {
    lassign [split $key ,] channel bank
    set x [lindex $columns $bank]
    if {$channel == 0} {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation $north_orient -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation $south_orient -exact
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-34s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# LEGALITY
# A macro outside the core, off the manufacturing grid or on another macro stops the flow here.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
dict for {key inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other name x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "[$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# HALOS
# A hard blockage over each macro and its halo keeps global placement out, as the cut rows keep out legalization.
set halo $::env(MACRO_HALO)
dict for {key inst} $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# CHANNEL BLOCKAGES
# Soft blockages keep the placer's logic out of the channels between columns, whose mouths otherwise overflow in
# global routing. Repair buffers may still go there.
foreach row_y [list $north_y $south_y] {
    for {set bank 0} {$bank < 3} {incr bank} {
        set x1 [expr {[lindex $columns $bank] + $width + $halo}]
        set x2 [expr {[lindex $columns [expr {$bank + 1}]] - $halo}]
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round(($row_y - $halo) * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round(($row_y + $height + $halo) * $dbu)}]]
        $blockage setSoft
    }
}

write_stage 2_2_macros
