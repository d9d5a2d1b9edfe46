# ===========================================================================
# abstract.tcl : dawlish_channel abstract and slow-corner timing view
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db [stage_path place odb]

# ---------------------------------------------------------------------------
# Constraints without port drivers
# ---------------------------------------------------------------------------

# The view is written without the SDC's input drivers, because their delay
# would be counted into every arc of the view and hide hold at the top.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
write_timing_model -library_name ${design}_ss_placed -cell_name $design $build_dir/$design.lib
