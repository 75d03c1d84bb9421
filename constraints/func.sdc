# CLOCKS
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_clock_control.u_gate_half.u_cell/GCLK]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} \
    [get_pins u_clock_control.u_gate_qtr.u_cell/GCLK]

set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -setup 0.8 [get_clocks clk_half]
set_clock_uncertainty -setup 1.0 [get_clocks clk_qtr]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_half clk_qtr}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode selects clk_core at the root mux.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode keeps the scan enable low, so the scan flops capture their data inputs.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
source /opt/signoff/sdc.tcl

# CONVERTER AND PHASE, WEST
set converter_inputs [get_ports {adc_* kclk_phase* div_sync}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 5.6 $converter_inputs
set_input_delay {*}$outside -min 1.0 $converter_inputs

# AXI4-LITE, NORTH
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 13.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 12.5 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# STREAM, EAST
set outside [at_mean_arrival clk_qtr]
set_output_delay {*}$outside -max 20.0 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0.0 [get_ports m_axis_*]

# SCAN, WEST
# The scan inputs reach only scan data pins, which functional mode does not select, so they are held low here.
set_case_analysis 0 [get_ports scan_in*]

# The chain ends follow the last flop of each chain. Nothing samples them in functional mode, but they are given
# the west edge's converter budget so that they stay timed.
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 5.6 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
