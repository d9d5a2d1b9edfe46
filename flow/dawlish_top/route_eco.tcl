# ===========================================================================
# route_eco.tcl : dawlish_top edits on the routed database
# ===========================================================================

source [file dirname [info script]]/setup.tcl

# Hold misses left on the routed wires are found by query, each round's
# from a fresh extraction.
set eco_hold_cell BUFx2_ASAP7_75t_R
set eco_rounds    3

source $flow_dir/common/route_eco.tcl
