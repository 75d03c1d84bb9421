# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core scan_clk}]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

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
