#!/usr/bin/env tclsh

# OPTIONS
set options [dict create \
    cell sky130_fd_sc_hd__dfxtp_1 \
    corner ss \
    temp 100 \
    vdd 1.60 \
    liberty {$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib} \
    build build/sync_mtbf]

proc usage {} {
    puts stderr "usage: mtbf.tcl ?-cell NAME? ?-corner NAME? ?-temp C? ?-vdd V? ?-liberty FILE? ?-build DIR?"
    exit 1
}

if {[llength $argv] % 2} usage
foreach {name value} $argv {
    set key [string range $name 1 end]
    if {[string index $name 0] ne "-" || ![dict exists $options $key]} usage
    dict set options $key $value
}

# LIBERTY TABLES
# A table is returned as {index_1 index_2 values}, values as a list of rows.
proc liberty_table {group name} {
    set pattern [string map [list NAME $name] {NAME \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);}]
    if {![regexp $pattern $group -> index_1 index_2 values]} {
        error "Liberty table $name not found"
    }
    set index_1 [string map {, { }} $index_1]
    set index_2 [string map {, { }} $index_2]
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [string map {, { } \" {}} $row]
    }
    return [list $index_1 $index_2 $rows]
}

# Bilinear, and linear past the last index, as a timing analyser reads a table.
proc lookup {table x y} {
    lassign $table index_1 index_2 rows
    set weights {}
    foreach index [list $index_1 $index_2] value [list $x $y] {
        set last [expr {[llength $index] - 2}]
        set i 0
        while {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i}
        set low [lindex $index $i]
        set high [lindex $index [expr {$i + 1}]]
        lappend weights $i [expr {($value - $low) / ($high - $low)}]
    }
    lassign $weights i u j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

proc liberty_timing {block pin related type} {
    set start [string first "pin (\"$pin\")" $block]
    if {$start < 0} {error "Liberty pin $pin not found"}
    set end [string first "pin (" $block [expr {$start + 1}]]
    if {$end < 0} {set end end}
    set groups [split [string map {"timing () \{" \x01} [string range $block $start $end]] \x01]
    foreach group [lrange $groups 1 end] {
        if {[string match "*related_pin : \"$related\";*" $group]
                && [string match "*timing_type : \"$type\";*" $group]} {
            return $group
        }
    }
    error "Liberty timing $pin from $related ($type) not found"
}

# NGSPICE SESSION
# Every batch of commands ends with an echoed marker. Any error line fails the
# run, except the settling measurement on a run in which Q never switches.
proc spice_send {channel commands {allowed {}}} {
    foreach command $commands {puts $channel $command}
    puts $channel "echo @@done"
    set lines {}
    while {[gets $channel line] >= 0} {
        if {[string match "@@done*" $line]} {
            foreach line $lines {
                if {[regexp -nocase {error|aborted|failed|too small} $line]
                        && ($allowed eq "" || ![string match "*$allowed *" $line])} {
                    error "ngspice: [string trim $line]"
                }
            }
            return $lines
        }
        lappend lines $line
    }
    error "ngspice ended early:\n[join [lrange $lines end-20 end] \n]"
}

proc simulate {channel offset} {
    set lines [spice_send $channel [list "alterparam offset=$offset" reset run "destroy all"] q_settle]
    set result {}
    foreach line $lines {
        if {[regexp {^(data_cross|q_final|q_max|q_min|q_settle)\s+=\s+(\S+)} $line -> name value]} {
            dict set result $name $value
        }
    }
    foreach name {data_cross q_final q_max q_min} {
        if {![dict exists $result $name]} {error "measurement $name missing at offset $offset"}
    }
    return $result
}

proc new_value {result new vdd} {
    if {abs([dict get $result q_final] - $vdd / 2) < $vdd / 4} {
        error "Q still unresolved at the end of the run"
    }
    return [expr {abs([dict get $result q_final] - $new) < $vdd / 4}]
}

# Straight line y = a + b x by least squares, with the largest residual.
proc fit_line {xs ys} {
    set n [llength $xs]
    set sx 0.0; set sy 0.0; set sxx 0.0; set sxy 0.0
    foreach x $xs y $ys {
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
    }
    set b [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
    set a [expr {($sy - $b * $sx) / $n}]
    set worst 0.0
    foreach x $xs y $ys {
        set worst [expr {max($worst, abs($y - $a - $b * $x))}]
    }
    return [list $a $b $worst]
}

proc main {options} {
    global env
    dict with options {}
    if {![info exists env(PDK_ROOT)]} {error "PDK_ROOT is not set"}
    set pdk $env(PDK_ROOT)
    set liberty [string map [list {$PDK_ROOT} $pdk] $liberty]
    set models $pdk/sky130A/libs.tech/combined/sky130.lib.spice
    set netlist $pdk/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice
    foreach file [list $models $netlist $liberty] {
        if {![file readable $file]} {error "cannot read $file"}
    }

    # PROJECT FIGURES
    set clock_period 12.5e-9        ;# clk_core, 80 MHz
    set sweep_rate 200e3            ;# highest sweep rate
    set data_rate [expr {2 * $sweep_rate}]
    set units 20000
    set years 10
    set year 3.15576e7

    # CHARACTERIZATION POINT
    # Clock transition and load are Liberty index points, and the data
    # transition is that of a flip-flop output driving the same load.
    set transition_clock 0.2236068  ;# ns
    set transition_data 0.09        ;# ns
    set load 0.0044242              ;# pF

    # LIBERTY FIGURES
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {error "cell $cell not in $liberty"}
    set end [string first "\n    cell (" $text [expr {$start + 1}]]
    if {$end < 0} {set end end}
    set block [string range $text $start $end]
    unset text
    set arc [liberty_timing $block Q CLK rising_edge]
    set setup [liberty_timing $block D CLK setup_rising]
    set cq_rise [lookup [liberty_table $arc cell_rise] $transition_clock $load]
    set cq_fall [lookup [liberty_table $arc cell_fall] $transition_clock $load]
    set su_rise [lookup [liberty_table $setup rise_constraint] $transition_clock $transition_data]
    set su_fall [lookup [liberty_table $setup fall_constraint] $transition_clock $transition_data]
    set clock_to_q [expr {max($cq_rise, $cq_fall) * 1e-9}]
    set setup_time [expr {max($su_rise, $su_fall) * 1e-9}]
    set resolve [expr {$clock_period - $clock_to_q - $setup_time}]

    # RUN DECK
    set file [open $netlist]
    set cells [read $file]
    close $file
    if {![regexp -line "^\\.subckt\\s+$cell\\s+(.*)\$" $cells -> pins]} {
        error "cell $cell not in $netlist"
    }
    unset cells
    set node_of {CLK clk D d Q q VGND vgnd VNB vgnd VPB vpwr VPWR vpwr
                 RESET_B vpwr SET_B vpwr SCD vgnd SCE vgnd}
    set nodes {}
    foreach pin $pins {
        if {![dict exists $node_of $pin]} {error "no testbench node for pin $pin of $cell"}
        lappend nodes [dict get $node_of $pin]
    }
    set here [file dirname [file normalize [info script]]]
    set file [open $here/flop_meta.spice]
    set deck [read $file]
    close $file
    set deck [string map [list \
        @PDK_ROOT@ $pdk \
        @CORNER@ $corner \
        @TEMP@ $temp \
        @VDD@ $vdd \
        @TRANSITION_CLOCK@ ${transition_clock}n \
        @TRANSITION_DATA@ ${transition_data}n \
        @LOAD@ ${load}p \
        @INSTANCE@ "xflop [join $nodes] $cell"] $deck]
    file mkdir $build
    set run_deck [file normalize $build/${cell}_$corner.spice]
    set file [open $run_deck w]
    puts -nonewline $file $deck
    close $file

    # NGSPICE
    # One session serves every offset because loading the models takes about
    # ten seconds and a run under one second. OpenMP is held to one thread.
    set env(OMP_NUM_THREADS) 1
    set channel [open "|ngspice -n -p 2>@1" r+]
    fconfigure $channel -buffering line
    spice_send $channel [list "set ngbehavior=hsa" "set ng_nomodcheck" "source $run_deck"]

    set edge 3e-9
    set fit_steps {1e-15 2e-15 5e-15 1e-14 2e-14 5e-14 1e-13}
    set steps [concat $fit_steps {1e-12 1e-11}]
    set windows {}
    set taus {}
    puts [format "%s at %s, %s V, %s C, load %.4f pF, clock %.4f ns, data %.2f ns" \
        $cell $corner $vdd $temp $load $transition_clock $transition_data]
    puts "Liberty $liberty"

    foreach direction {rise fall} old [list 0 $vdd] new [list $vdd 0] {
        spice_send $channel [list "alterparam dold=$old" "alterparam dnew=$new"]

        # NOMINAL CLOCK TO Q
        set result [simulate $channel 1e-9]
        if {abs([dict get $result data_cross] - ($edge - 1e-9)) > 1e-12} {
            error "data edge misplaced: [dict get $result data_cross]"
        }
        if {![new_value $result $new $vdd] || ![dict exists $result q_settle]} {
            error "D $direction 1 ns ahead of the clock was not captured"
        }
        set nominal [expr {[dict get $result q_settle] - $edge}]

        # BISECTION ON THE OFFSET
        set late -0.5e-9
        if {[new_value [simulate $channel $late] $new $vdd]} {
            error "D $direction 0.5 ns after the clock was captured"
        }
        set early 1e-9
        while {$early - $late > 1e-18} {
            set middle [expr {($early + $late) / 2}]
            if {[new_value [simulate $channel $middle] $new $vdd]} {
                set early $middle
            } else {
                set late $middle
            }
        }
        set balance [expr {($early + $late) / 2}]
        puts [format "\nD %s: metastable offset %.6f ps, nominal clock to Q %.1f ps" \
            $direction [expr {$balance * 1e12}] [expr {$nominal * 1e12}]]

        # RESOLUTION TIME AGAINST OFFSET
        # On the new side Q must switch. On the old side a late switch is
        # counted too, and the largest excursion of Q toward the new value is shown.
        puts "   dt (fs)   t_cq new side (ps)   old side"
        set settle [dict create new {} old {}]
        foreach step $steps {
            set result [simulate $channel [expr {$balance + $step}]]
            if {![new_value $result $new $vdd] || ![dict exists $result q_settle]} {
                error "D $direction at dt $step did not resolve to the new value"
            }
            set new_time [expr {[dict get $result q_settle] - $edge}]
            dict lappend settle new $new_time

            set result [simulate $channel [expr {$balance - $step}]]
            if {[new_value $result $new $vdd]} {
                error "D $direction at dt -$step resolved to the new value"
            }
            if {[dict exists $result q_settle]} {
                set old_time [expr {[dict get $result q_settle] - $edge}]
                dict lappend settle old $old_time
                set note [format "switched, t_cq %.1f ps" [expr {$old_time * 1e12}]]
            } else {
                set reach [expr {$new > $old ? [dict get $result q_max] : $vdd - [dict get $result q_min]}]
                set note [format "Q held, peak %.1f mV" [expr {$reach * 1e3}]]
            }
            puts [format "%10.0f %15.1f        %s" [expr {$step * 1e15}] [expr {$new_time * 1e12}] $note]
        }

        # FIT
        # t_cq = t0 - tau ln(dt), and each side that switches late adds a window
        # exp((t0 - nominal) / tau) at a settling time of zero.
        set window 0.0
        foreach side {new old} {
            set times [lrange [dict get $settle $side] 0 [expr {[llength $fit_steps] - 1}]]
            if {[llength $times] == 0} continue
            if {[llength [dict get $settle $side]] != [llength $steps]} {
                error "D $direction: the $side side switched at only some offsets"
            }
            set logs {}
            foreach step $fit_steps {lappend logs [expr {log($step)}]}
            lassign [fit_line $logs $times] t0 slope worst
            set tau [expr {-$slope}]
            if {$tau <= 0 || $worst > 2e-12} {
                error [format "D %s %s side: t_cq is not linear in ln(dt) (tau %.1f ps, residual %.2f ps)" \
                    $direction $side [expr {$tau * 1e12}] [expr {$worst * 1e12}]]
            }
            set part [expr {exp(($t0 - $nominal) / $tau)}]
            set window [expr {$window + $part}]
            lappend taus $tau
            puts [format "   %s side fit over 1-100 fs: tau %.2f ps, t0 %.1f ps, worst residual %.2f ps, window %.3e s" \
                $side [expr {$tau * 1e12}] [expr {$t0 * 1e12}] [expr {$worst * 1e12}] $part]
        }
        if {$window == 0.0} {error "D $direction: no side switched late"}
        lappend windows $window
    }

    puts $channel quit
    while {[gets $channel line] >= 0} {}
    close $channel

    # MTBF
    # Rising and falling trigger edges are equally frequent, so T0 is the mean
    # of their windows. The largest tau of the fits is used throughout.
    set tau [tcl::mathfunc::max {*}$taus]
    set t_zero [expr {([lindex $windows 0] + [lindex $windows 1]) / 2}]
    set base_rate [expr {$t_zero / $clock_period * $data_rate}]
    set required [expr {$units * $years * $year}]
    puts [format "\ntau %.2f ps, T0 %.3e s" [expr {$tau * 1e12}] $t_zero]
    puts [format "Liberty clock to Q rise %.1f ps, fall %.1f ps, setup rise %.1f ps, fall %.1f ps" \
        [expr {$cq_rise * 1e3}] [expr {$cq_fall * 1e3}] [expr {$su_rise * 1e3}] [expr {$su_fall * 1e3}]]
    puts [format "resolution time per stage %.3f ns = %.1f ns - %.1f ps - %.1f ps" \
        [expr {$resolve * 1e9}] [expr {$clock_period * 1e9}] [expr {$clock_to_q * 1e12}] [expr {$setup_time * 1e12}]]
    puts [format "fclk %.0f MHz, fdata %.0f kHz, required MTBF %.3e years (%d units for %d years)" \
        [expr {1e-6 / $clock_period}] [expr {$data_rate * 1e-3}] [expr {$required / $year}] $units $years]
    puts "stages   settling (ns)     MTBF (s)    MTBF (years)   largest tau that meets (ps)"

    # A stage count is taken when it still meets the requirement with tau doubled.
    set needed [expr {log($required * $base_rate)}]
    set chosen 0
    foreach stages {1 2 3} {
        set settling [expr {($stages - 1) * $resolve}]
        set mtbf [expr {exp($settling / $tau) / $base_rate}]
        set limit [expr {$settling / $needed}]
        puts [format "%6d %13.3f %15.3e %14.3e %16.1f" \
            $stages [expr {$settling * 1e9}] $mtbf [expr {$mtbf / $year}] [expr {$limit * 1e12}]]
        if {!$chosen && $limit >= 2 * $tau} {
            set chosen $stages
            set margin [expr {$limit / $tau}]
        }
    }
    if {!$chosen} {error "no stage count up to 3 meets the requirement with tau doubled"}
    puts [format "chosen: %d stages, which meet the requirement up to %.1f times the measured tau" $chosen $margin]
}

if {[catch {main $options} message]} {
    puts stderr "mtbf.tcl: $message"
    exit 1
}
