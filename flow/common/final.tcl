# ===========================================================================
# final.tcl : fill, checks, extraction and the level's final views
# ===========================================================================

set timing_corners   {slow fast}
set clock_tree_built 1

source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/report.tcl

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

# The extracted file is read back once for each corner, so that hold at FF
# is timed on it as sign-off times it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $timing_corners {
    read_spef -corner $corner $build_dir/final.spef
}
report_clock_slack $build_dir/final.timing.rpt
report_stage_figures final $tree_clocks $figure_nets
puts "antenna violations: $antenna_count"
