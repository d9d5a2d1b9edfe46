# ===========================================================================
# place.tcl : dawlish_top placement
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/place.tcl
