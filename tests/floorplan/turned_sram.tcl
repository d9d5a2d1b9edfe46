# ===========================================================================
# turned_sram.tcl : copy of the top's placement with one SRAM turned
# ===========================================================================

read_db $::env(FAULT_SOURCE)
set inst [[ord::get_db_block] findInst u_sram1.u_macro]
$inst setPlacementStatus PLACED
$inst setOrient R270
$inst setPlacementStatus LOCKED
write_db $::env(FAULT_DATABASE)
