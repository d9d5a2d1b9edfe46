# ===========================================================================
# clock.tcl : clock trees, then timing repair behind them
# ===========================================================================

set timing_corners {slow fast}

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

open_stage place
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The level's own script builds the trees and whatever branches it wires by
# hand around them.
source $flow_dir/$design/clock_tree.tcl

# Spare flops are held from here on, now that the tree has taken them.
if {[info exists spare_clusters]} {
    set_dont_touch [get_cells spare_*_flop_*]
}

# ---------------------------------------------------------------------------
# Port budgets behind the tree
# ---------------------------------------------------------------------------

follow_clock_tree
report_stage_figures tree $tree_clocks $figure_nets

# The tree before any repair, so that hold can be read where it arises.
write_db [stage_path tree odb]

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# A level whose hold is repaired on the extracted wires alone
# (hold_repair_on_placement 0) leaves it here, since the placement's wires
# read its tree later than extraction does.
repair_design
repair_setup $setup_margin
if {![info exists hold_repair_on_placement] || $hold_repair_on_placement} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_def [stage_path clock def]
report_clock_slack $build_dir/clock.timing.rpt
report_stage_figures clock $tree_clocks $figure_nets
report_clock_skew -clocks [get_clocks $tree_clocks] >> $build_dir/clock.timing.rpt
report_clock_latency -clocks [get_clocks $tree_clocks] >> $build_dir/clock.timing.rpt

write_db [stage_path clock odb]
