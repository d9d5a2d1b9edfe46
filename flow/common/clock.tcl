# ===========================================================================
# clock.tcl : clock trees built on the placed design
# ===========================================================================

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

open_stage place

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# Clock wires are priced on M5, where the trunks run, because the platform's
# default clock wire is over twice as resistive.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

write_def [stage_path clock def]
report_clock_slack $build_dir/clock.timing.rpt
report_clock_skew -setup -clocks [get_clocks $tree_clocks] >> $build_dir/clock.timing.rpt
report_clock_latency -clock [get_clocks $tree_clocks] >> $build_dir/clock.timing.rpt

write_db [stage_path clock odb]
