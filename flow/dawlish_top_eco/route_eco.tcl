# ===========================================================================
# route_eco.tcl : the top's routed repair rounds on the ECO's layout
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/route_eco.tcl
