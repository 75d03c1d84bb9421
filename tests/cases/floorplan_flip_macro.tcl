read_db $::env(CHECK_DB)
set inst [[ord::get_db_block] findInst u_history.u_ch1_bank2.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setPlacementStatus FIRM
write_db $::env(FAULT_DB)
