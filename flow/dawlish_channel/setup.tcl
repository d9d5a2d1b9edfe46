# ===========================================================================
# setup.tcl : dawlish_channel flow settings
# ===========================================================================

set design        dawlish_channel
set flow_dir      [file normalize [file dirname [info script]]/..]
set build_dir     $::env(BUILD_DIR)
set netlist       $::env(NETLIST)
set sdc_file      $::env(SDC_FILE)
set extra_lefs    {}

foreach corner {slow fast typical} {
    set extra_libs($corner) {}
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Four partitions and three 10.368 um channels take 283.4 um of the top's
# 292 um die width, so each partition is 63.072 um wide (146 x 0.432 um, the
# common grid of sites and of the M3, M4 and M5 tracks).
set partition_width      63.072
set core_margin          1.08
set target_utilization   0.58
set core_rows            {}
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         24
set capture_band_height  6.48
set block_orientations   {R0}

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
set timing_driven        1
set max_fanout           24
set max_wire_length      {}
set slew_margin          0

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# A BUFx12 tree priced on M5 gives core_clk about 285 ps inside, its share
# of the insertion budget. The capture branch is one BUFx12f in LVT.
set tree_clocks          {core_clk fclk ring_clk}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_max_skew       30
set capture_buffer_cell  BUFx12f_ASAP7_75t_L

# Branches reported apart from their clock: label, clock and net.
set figure_nets          {capture fclk fclk_capture}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# A block's hold reads 4 to 6 ps worse in flat timing than alone, so hold
# keeps 10 ps in hand.
set setup_margin         10
set hold_margin          10
set hold_buffer_percent  20

# Hold is repaired on global routes and on the extracted wires, with the
# padding of the layout tool's repair, and the routed wires are timed on
# the layout tool's own extraction. The signed-off partition keeps the flow
# that it was signed off with.
set hold_repair_on_global_routes 1
set hold_repair_missed_only      0
set timing_extraction            router

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# The platform's flat 0.25 over every layer, with M2 held back a little
# more, because the rails and pin access crowd it.
set layer_adjustment     0.25
set layer_adjustments    {M2 0.35}
set macro_adjustments    {}
set route_iterations     64
set route_calls          3
set route_time_limit     1200
set via_in_pin_layers     {}
set route_repair_design  1

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

# Each row takes fill of its own threshold implant, so both flavours are
# offered.
set fill_cells           {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                          DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Forwarded clock report
# ---------------------------------------------------------------------------

# The lane's latest input delay at the pins, in ps, from which the final
# stage's lane report counts each data wire.
set lane_input_delay     756.0

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# A speed grade of this level keeps these settings but for those that its
# own setup, read last, gives again (GRADE_SETUP).
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
    source $::env(GRADE_SETUP)
}
