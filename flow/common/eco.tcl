# ===========================================================================
# eco.tcl : an edit script run on a saved stage
# ===========================================================================

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

open_stage $::env(ECO_FROM)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Edit
# ---------------------------------------------------------------------------

# Cells that stand before the edit are locked, so that legalization moves
# only the cells that the edit adds or resizes.
set unlocked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unlocked $inst
    }
}

source $::env(ECO_SCRIPT)

detailed_placement
foreach inst $unlocked {
    if {![$inst isValid] || [$inst getPlacementStatus] ne "LOCKED"} {
        continue
    }
    $inst setPlacementStatus PLACED
}
global_connect

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------

estimate_parasitics -placement
write_def [stage_path eco def]
write_verilog $build_dir/eco.v
report_clock_slack $build_dir/eco.timing.rpt

check_placement -verbose
check_constraints
check_supplies
check_blocks $block_orientations

write_db [stage_path eco odb]
