source $::env(FLOW_DIR)/common.tcl
read_stage 2_4_taps

# SUPPLIES
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are the met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The core's met4 straps stop at the macros. Only met5 crosses them, and it drops onto their met4 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) \
    -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_5_pdn
