# ===========================================================================
# setup.tcl : dawlish_channel flow settings
# ===========================================================================

set design        dawlish_channel
set flow_dir      [file normalize [file dirname [info script]]/..]
set build_dir     $::env(BUILD_DIR)
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC_FILE)
set extra_lefs    {}
set extra_libs    {}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Four partitions and three 10.368 um channels take 283.4 um of the top's
# 292 um die width, so each partition is 63.072 um wide (146 x 0.432 um, the
# common grid of sites and of the M3, M4 and M5 tracks).
set partition_width      63.072
set core_margin          1.08
set target_utilization   0.58
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         24

set signal_layers        M2-M6
set clock_layers         M4-M6
set top_layer            M6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# One entry a chain: clock, scan_in and scan_out bit.
set scan_chains {
    {core_clk 0}
    {core_clk 1}
    {fclk     2}
    {ring_clk 3}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set scan_enable_buffer   BUFx4_ASAP7_75t_R
set placement_density    0.70
set max_fanout           24

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set tree_clocks          {core_clk fclk ring_clk}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew       30
