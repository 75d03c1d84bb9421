# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core scan_clk}]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM CORNERS
# The SRAM has a typical (tt, 1.8 V, 25 C) view only, which every corner reads. Its delay arcs (-cell_delay) and
# its setup and hold constraints (-cell_check) are scaled by the kit's own tt-to-corner ratios, taken from the
# first cell_rise entry of sky130_fd_sc_hd__dfxtp_1 (0.269 ns at tt, 0.566 at ss, 0.166 at ff; the median over all
# cell_rise and cell_fall first entries of the kit is 1.96 and 0.62), with the cells' 5% OCV on top: late
# 2.10 x 1.05 = 2.2 at ss and early 0.62 x 0.95 = 0.59 at ff. The other side of each corner, and the typical corner,
# keep the typical view less or more 10%, which is pessimistic, since the macro's hold constraints are all negative
# (-0.056 ns) and it is faster at ff and slower at ss than typical. A session names its corners by sign-off's
# SIGNOFF_ROLE or the flow's CORNERS (slow, typical, fast); with several loaded, as in the flow's placement, tree
# and routing stages, the macro takes the slow corner's late and the fast corner's early factor. OpenSTA warns on a
# factor over 2.0 (STA-0469), which the slow corner's is by this reasoning, so that message is held for the line.
if {[info exists ::SIGNOFF_ROLE]} {
    set sram_roles [list $::SIGNOFF_ROLE]
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_roles [list $::env(SIGNOFF_ROLE)]
} elseif {[info exists ::env(CORNERS)]} {
    set sram_roles $::env(CORNERS)
} else {
    set sram_roles typical
}
set sram_early {}
set sram_late {}
foreach role $sram_roles {
    if {![dict exists {slow 1 typical 1 fast 1} $role]} {
        error "no SRAM derate for the corner role '$role'"
    }
    lappend sram_early [dict get {slow 0.90 typical 0.90 fast 0.59} $role]
    lappend sram_late [dict get {slow 2.2 typical 1.10 fast 1.10} $role]
}
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
suppress_message STA 469
set_timing_derate -early -cell_delay -cell_check [tcl::mathfunc::min {*}$sram_early] $sram
set_timing_derate -late -cell_delay -cell_check [tcl::mathfunc::max {*}$sram_late] $sram
unsuppress_message STA 469

# SLEW
# The SRAM address and write-mask pins are held to this limit in place of their Liberty's 0.04 ns, which no cell
# meets at the slow corner. OpenSTA takes no pin-level limit, so it binds every pin of the block.
set_max_transition 0.5 [current_design]

# ASYNCHRONOUS INPUTS
set asynchronous_inputs [get_ports {sweep_trig core_rst_n axi_aresetn}]

# The trigger and both resets enter two-flop synchronizers on their own clocks. A bound under one clk_core cycle
# keeps the synchronized event within the synchronizers' own one-cycle uncertainty. We give them the in-block share
# of a cycle that a west input gets (12.5 - 5.6 - 0.4 = 6.5 ns).
set_max_delay 6.5 -ignore_clock_latency -from $asynchronous_inputs

# No hold check, because these inputs have no clock at the boundary and the first stage may go metastable.
set_false_path -hold -from $asynchronous_inputs
