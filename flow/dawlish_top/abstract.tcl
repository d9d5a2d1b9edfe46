# ===========================================================================
# abstract.tcl : dawlish_top abstract for chip integration
# ===========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_db [stage_path final odb]
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
