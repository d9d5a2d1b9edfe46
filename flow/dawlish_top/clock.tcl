# ===========================================================================
# clock.tcl : dawlish_top clock trees
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/clock.tcl
