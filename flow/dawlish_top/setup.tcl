# ===========================================================================
# setup.tcl : dawlish_top flow settings
# ===========================================================================

set design        dawlish_top
set flow_dir      [file normalize [file dirname [info script]]/..]
set build_dir     $::env(BUILD_DIR)
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC_FILE)
set partition     dawlish_channel
set sram          fakeregfile_128x64
set extra_lefs    [list $::env(PARTITION_DIR)/$partition.lef $::env(PLATFORM_DIR)/lef/$sram.lef]
set extra_libs    [concat [list $::env(PARTITION_DIR)/$partition.lib] $::env(MACRO_LIBERTY)]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# 0.432 um is the common grid of sites and of the M3, M4 and M5 tracks, and
# 2.16 um that of rows and of the M4 tracks, so blocks placed on them keep
# their pins on the top's tracks.
set x_grid               0.432
set y_grid               2.16
set die_width            292.032
set core_margin          1.08
set south_margin         4.32
set channel_width        10.368
set sram_gap             2.16
set realigner_column     10.8
set north_margin         2.16
set target_utilization   0.52
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         24
set block_halo           1.08

set signal_layers        M2-M7
set clock_layers         M4-M7
set top_layer            M7

# East-west nets of the strip: pass-through, ring return, four read paths
# and control.
set corridor_nets        [expr {257 + 49 + 4 * 41 + 16}]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains {
    {core_clk 16}
    {ring_clk 17}
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set scan_enable_buffer   BUFx4_ASAP7_75t_R
set placement_density    0.60
set max_fanout           24

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set tree_clocks          {core_clk ring_clk}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew       30
