# ===========================================================================
# final.tcl : fill, checks, extraction and the level's final views
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/routing.tcl

# A level with scripted edits on its routed database goes on from them.
open_stage $::env(FINAL_FROM)

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set antenna_count [check_antennas -report_file $build_dir/antenna.rpt]
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_supplies

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_def [stage_path final def]
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_db [stage_path final odb]

# ---------------------------------------------------------------------------
# Extraction and reports
# ---------------------------------------------------------------------------

# The final wires are extracted as the routed ones were (routing.tcl), so
# that the stage's figures and the repair that made them read the same
# parasitics.
extract_for_timing final
report_clock_slack $build_dir/final.timing.rpt
report_stage_figures final $tree_clocks $figure_nets
puts "antenna violations: $antenna_count"
