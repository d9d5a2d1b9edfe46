# ===========================================================================
# load.tcl : the spliced DEF as the ECO's routed database
# ===========================================================================

source [file dirname [info script]]/../dawlish_top/setup.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl

read_def [stage_path route def]

# The routing layers and the flow's figures on the block, which a DEF does
# not carry, are set again as the base has them.
set_routing_layers -signal $signal_layers -clock $clock_layers
source $build_dir/edit_properties.tcl
foreach name [array names block_figures] {
    lassign $block_figures($name) kind value
    odb::db${kind}Property_create [ord::get_db_block] $name $value
}

write_db [stage_path route odb]
