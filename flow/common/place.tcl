# ===========================================================================
# place.tcl : global placement, scan stitch and detailed placement
# ===========================================================================

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

open_stage floorplan

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------

global_placement -density $placement_density

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

if {[info exists spare_clusters]} {
    source $flow_dir/common/spares.tcl
}

# ---------------------------------------------------------------------------
# Scan stitch and enable tree
# ---------------------------------------------------------------------------

source $flow_dir/common/scan_stitch.tcl
source $flow_dir/common/scan_enable.tcl

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that no port meets logic
# directly and the block's outputs drive the wires outside it. Clock ports
# are left to the tree.
buffer_ports -inputs -outputs

# ---------------------------------------------------------------------------
# Second global placement
# ---------------------------------------------------------------------------

if {$timing_driven} {
    global_placement -timing_driven -incremental -density $placement_density
} else {
    global_placement -incremental -density $placement_density
}

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
set electrical_limits {}
if {$max_wire_length ne ""} {
    lappend electrical_limits -max_wire_length $max_wire_length
}
if {$slew_margin > 0} {
    lappend electrical_limits -slew_margin $slew_margin
}
repair_design {*}$electrical_limits
report_net_tree scan_en

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports and checks
# ---------------------------------------------------------------------------

# The DEF, netlist and reports are written ahead of the checks, so that a
# failed run can be looked at. The database, the stage's target, comes last.
write_def [stage_path place def]
write_verilog $build_dir/place.v
report_clock_slack $build_dir/place.timing.rpt

check_constraints
check_supplies
check_blocks $block_orientations

write_db [stage_path place odb]
