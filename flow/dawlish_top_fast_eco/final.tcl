# ===========================================================================
# final.tcl : the top's finish on the metal-only ECO's layout
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/final.tcl
