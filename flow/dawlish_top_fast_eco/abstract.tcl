# ===========================================================================
# abstract.tcl : the metal-only ECO's abstract for chip integration
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/abstract.tcl
