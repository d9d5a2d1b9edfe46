# ===========================================================================
# eco.tcl : dawlish_channel edit round on a saved stage
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/eco.tcl
