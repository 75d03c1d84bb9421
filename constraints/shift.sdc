# CLOCKS
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode selects scan_clk at the root mux, which bypasses the dividers.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode holds the scan enable high, which opens every clock gate and selects the scan inputs.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# PORTS
set shift_inputs [get_ports {adc_* kclk_phase* div_sync s_axi_* scan_in*} -filter "direction == input"]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 10.0 $shift_inputs
set_input_delay {*}$outside -min 0.0 $shift_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
