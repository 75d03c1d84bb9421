# PIN SIDES
set west_ports [get_ports {clk_core core_rst_n adc_* kclk_phase* div_sync sweep_trig scan_*}]
set north_ports [get_ports {axi_aresetn s_axi_*}]
set east_ports [get_ports {m_axis_*}]
set placed [expr {[llength $west_ports] + [llength $north_ports] + [llength $east_ports]}]
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$placed != $signal_ports} {
    error "pin sides name $placed of $signal_ports ports"
}
set_io_pin_constraint -region left:* -pin_names $west_ports
set_io_pin_constraint -region top:* -pin_names $north_ports
set_io_pin_constraint -region right:* -pin_names $east_ports
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 40 -min_distance 2
