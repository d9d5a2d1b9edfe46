# ===========================================================================
# load.tcl : the spliced DEF as the ECO's routed database
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_def [stage_path route def]
write_db [stage_path route odb]
