# ===========================================================================
# route.tcl : dawlish_channel global and detailed route
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/route.tcl
