# ===========================================================================
# clock.tcl : dawlish_channel clock trees
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock.tcl
