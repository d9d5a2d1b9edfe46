# ===========================================================================
# abstract.tcl : dawlish_channel abstract or one timing view
# ===========================================================================

source [file dirname [info script]]/setup.tcl

set view_stage  $::env(VIEW_STAGE)
set view_mode   $::env(VIEW_MODE)

# One corner a session, because a second one loaded gives the fast view the
# slow corner's clock-to-output and hides hold misses at the top.
if {$view_mode ne "lef"} {
    set view_corner     $::env(VIEW_CORNER)
    set timing_corners  [dict get {SS slow FF fast TT typical} $view_corner]
}

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db [stage_path $view_stage odb]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$view_mode eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    exit
}

# ---------------------------------------------------------------------------
# Parasitics and constraints
# ---------------------------------------------------------------------------

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
# The final layout is read with OpenROAD's extraction, which equals
# sign-off's, so that the top is repaired against the partition as signed
# off. The layout tool's own extraction reads 14 % more wire capacitance.
if {$view_stage eq "final"} {
    read_spef $build_dir/extracted.spef
} else {
    estimate_parasitics -placement
}

# The flow's constraints hold both modes, and each mode has its own file
# beside them.
set view_constraints [dict get [list \
    flow   $sdc_file \
    func   [regsub {\.flow\.sdc$} $sdc_file .func.sdc] \
    shift  [regsub {\.flow\.sdc$} $sdc_file .shift.sdc]] $view_mode]

# The view is written without the SDC's input drivers, because their delay
# would be counted into every arc of the view and hide hold at the top.
set clock_tree_built [expr {$view_stage ne "place"}]
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $view_constraints
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$view_mode eq "flow"} {
    release_static_selects
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

set view_name [expr {$view_mode eq "flow" ? "${design}_$view_corner" : "${design}_${view_mode}_$view_corner"}]
write_timing_model -library_name $view_name -cell_name $design $build_dir/$view_name.lib
