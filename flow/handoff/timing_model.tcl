source $::env(FLOW_DIR)/common.tcl
read_views
read_db $::env(VIEWS_DB)

# The SRAM's late derate at ss is over 2.0 by the constraints' own reasoning (common.tcl, SRAM corners), and
# OpenSTA warns on any such factor (STA-0469); that one message is held while the constraints are read.
sta::redirect_string_begin
read_spef $::env(VIEWS_SPEF)
suppress_message STA 469
read_sdc $::env(VIEWS_SDC)
unsuppress_message STA 469
set messages [sta::redirect_string_end]
puts $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "$::env(VIEWS_SPEF) or $::env(VIEWS_SDC) does not read cleanly"
}

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEWS_LIBERTY)
