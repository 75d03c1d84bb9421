source $::env(FLOW_DIR)/common.tcl
read_stage 2_3_pins

# Rows are cut around each macro and its halo, and the rows left get taps in a checkerboard 14 um apart.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_stage 2_4_taps
