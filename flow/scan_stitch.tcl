source $::env(FLOW_DIR)/common.tcl
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return NULL }
    return [$iterm getNet]
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm Q_N] }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The net behind buffers and inverters, so that a port seen through an input buffer still counts.
proc source_net {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} break
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend flops $inst
    }
}
if {[llength $flops] < $chains} {
    error "found [llength $flops] scan flops for $chains chains"
}

# SYNCHRONIZERS
# A synchronizer's stages stay together and in order, so that every stage but the last feeds only the next one
# and no chain ends on a first stage.
set asynchronous_nets {}
foreach port {sweep_trig core_rst_n axi_aresetn} {
    lappend asynchronous_nets [[$block findBTerm $port] getNet]
}
set is_flop {}
foreach inst $flops { dict set is_flop [$inst getName] 1 }
set in_unit {}
set units {}
foreach inst $flops {
    if {[source_net [net_of $inst D]] ni $asynchronous_nets} continue
    set unit [list $inst]
    set stage $inst
    while {[llength $unit] < 4} {
        set loads {}
        foreach iterm [[output_net $stage] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} break
        set next [[lindex $loads 0] getInst]
        if {![dict exists $is_flop [$next getName]] || [[[lindex $loads 0] getMTerm] getName] ne "D"} break
        lappend unit $next
        set stage $next
    }
    foreach member $unit { dict set in_unit [$member getName] 1 }
    lappend units $unit
    puts "synchronizer: [join [lmap member $unit {$member getName}] { -> }]"
}
foreach inst $flops {
    if {![dict exists $in_unit [$inst getName]]} { lappend units [list $inst] }
}

# ORDER BY LOCATION
# The flops are cut into horizontal bands of equal count, one a chain. Each chain runs east through the lower half
# of its band and back west through the upper half, so both of its ends lie at the west pins.
set placed {}
foreach unit $units {
    set box [[lindex $unit 0] getBBox]
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $unit]
}
set placed [lsort -integer -index 1 $placed]
set per_chain [expr {double([llength $flops]) / $chains}]
set bands {}
set band {}
set count 0
foreach item $placed {
    lappend band $item
    incr count [llength [lindex $item 2]]
    if {$count >= $per_chain * ([llength $bands] + 1) && [llength $bands] < $chains - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach band $bands {
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    set length 0
    foreach item [concat $lower $upper] {
        foreach inst [lindex $item 2] {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [output_net $inst]
            incr length
        }
    }

    # The RTL ties each scan output low, so the tie goes once the chain drives the port.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts "chain $chain: $length flops"
    incr chain
}

# PINS
# Pins are placed again now that the scan ports have their chains.
source $::env(FLOW_DIR)/pins.tcl

# LEGALIZATION
# The buffers that timing-driven placement added may sit in macro halos until the cells are legalized.
set_placement_padding -masters [lindex $::env(TIELO_CELL_AND_PORT) 0] -left 1 -right 1
detailed_placement

write_stage 3_2_scan
