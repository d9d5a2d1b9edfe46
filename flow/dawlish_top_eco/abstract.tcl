# ===========================================================================
# abstract.tcl : the top's abstract of the ECO's layout
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/abstract.tcl
