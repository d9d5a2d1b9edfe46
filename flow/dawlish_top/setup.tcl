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

# The partition's timing view of each corner, and the SRAM's one view.
foreach {corner suffix} {slow SS fast FF typical TT} {
    set extra_libs($corner) [concat [list $::env(PARTITION_DIR)/${partition}_$suffix.lib] $::env(MACRO_LIBERTY)]
}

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

# The SRAM's pins are 24 nm squares on its pin edge. On the 0.432 um grid
# an R0 SRAM's west edge falls on an M5 track, so the router reached every
# pin by a via up to that one track and left 1,400 markers along the edges.
# Four sites more (0.216 um) put the pins between two M5 tracks, as the MY
# SRAM's east edge already is, and they are reached on M4.
set sram_pin_offset      0.216
set north_margin         2.16
set target_utilization   0.52
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R
set tap_distance         24
set block_halo           1.08

set signal_layers        M2-M7
set clock_layers         M4-M7
set top_layer            M7

# The SRAMs stand upright, each pair facing its realigner column. Turned,
# they start the strip at 52 %, but their M4 pins then stand 24 nm from the
# ends of their own wide M4 rails, which no access metal on the kit's
# right-way M4 clears.
set block_orientations   {R0 MY}

# East-west nets of the strip: pass-through, ring return, four read paths
# and control. At 55 % of the tracks the corridor came out 6.48 um high,
# and detailed routing then left 3,000 M6 shorts over the SRAM rows and at
# the east end. 35 % counts the SRAM pins' access and the straps' vias.
set corridor_nets        [expr {257 + 49 + 4 * 41 + 16}]
set corridor_track_share 0.35

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

set scan_chains {
    {core_clk 16}
    {ring_clk 17}
}

# The registers of the early branches (see Clock trees) close their chain.
set scan_chain_tail {u_pass_through.*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set scan_enable_buffer   BUFx4_ASAP7_75t_R
set placement_density    0.60
set max_fanout           24

# Timing-driven placement buffered 4,926 nets of this level for limits that
# electrical repair meets anyway, 421 um2 in all. Placement here is driven
# by wire length alone, and every wire longer than 80 um is buffered by
# electrical repair, which also meets slew at every corner.
set timing_driven        0
set max_wire_length      80

# Routed wires gave 11 nets of scan flops with 20 um loads up to 349 ps of
# slew at SS, against 320 ps. Placement leaves them a fifth of the limit.
set slew_margin          20

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

set tree_clocks          {core_clk ring_clk}
set clock_root_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers        {BUFx12_ASAP7_75t_L}
set clock_max_skew       30
set lane_clock_buffer    BUFx12f_ASAP7_75t_L
set figure_nets          {}

# Tree buffers in front of each partition's clock pins. One in front of each
# core_clk pin brings the partitions' registers to the top's (run 17); a
# second one, tried for the realigner's hold, moved the flat mean arrival
# with the partitions: flat setup from eq_ready missed by 5.7 ps and flat
# skew reached 96.8 ps (run 20, try F). In shift mode a partition takes
# scan_clk at its own pin from a leaf of the scan_clk tree, while the top's
# registers take it through the clock mux and the whole core_clk tree: the
# realigner had 16.8 ps less hold in shift than in func at FF, and shift
# alone set its repair after the tree. With one buffer in front of each
# scan_clk pin one partition was still 13 ps short; with two, shift leaves
# 68 realigner endpoints under the margin against 43 in func (run 20).
set partition_clock_buffers      1
set partition_scan_clock_buffers 2

# Early branches of the core_clk tree: group, clock pins, tree levels up
# from the leaf. A pin with a leaf buffer of its own keeps it, and that
# buffer's input moves instead. The pass-through's first stage takes
# tx_in_data with a minimum input delay of 0 from the registers' mean
# arrival, and sat 36 ps after it at FF and 48 to 66 ps at SS behind its
# clock gate; one level up is about 36 ps at FF. Both stages move with
# their gates, so that the hop between them keeps its hold, and the two
# valid registers with them. The SRAMs want 50 ps of hold on every input
# (derated 10 %); only their clock pins move, and the read data, 196 ps
# after the clock even derated, absorbs the shift.
set early_branches {
    pass_through {u_pass_through.u_stage_gate.u_cell/CLK u_pass_through.u_out_gate.u_cell/CLK
                  u_pass_through.stage_valid*/CLK u_pass_through.out_valid*/CLK} 1
    sram         {u_sram*/rclk u_sram*/wclk} 1
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# In the release 1.0 layout hold repair added 2,360 cells; make
# hold-causes gives them by group and cause (run 20).
set setup_margin         10
set hold_margin          10
set hold_buffer_percent  40

# Global routes read the top's clock tree later than placement or
# extraction do (406 to 452 ps against 340 to 370 ps at SS in the release
# 1.0 layout), while a partition's registers sit mostly inside its view and
# do not move. Hold repair on routes added 1,228 cells in that layout, 1,003
# of them before the realigner's capture registers (run 20). Global routes
# repair setup alone.
set hold_repair_on_global_routes 0

# The repair on the extracted wires pads endpoints that meet the margin
# narrowly (tools/layout_options.tcl). Here it pads none: endpoints under
# the margin are repaired, the others are left as they are.
set hold_repair_missed_only 1

# The routed wires are timed on OpenROAD's extraction, which equals
# sign-off's; the layout tool's own reads 7 % more wire capacitance here.
set timing_extraction    openroad

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Every strip net leaves by the east end, where M6 over the last SRAM and
# the corridor carry all of them. With the platform's 0.25 held back there,
# global routing overflowed by 4,450 tracks at (260-271, 96-146) um and
# nowhere else. Capacity is left whole, and detailed routing takes the
# margin that it needs.
set layer_adjustment     0.0
set layer_adjustments    {}

# M6 over the SRAMs keeps a third of its tracks back, so that the corridor
# takes the strip's traffic before the rows over the macros fill.
set macro_adjustments    [list $sram M6 0.35]
# One call of the router ended with about 100 markers at the east end, and
# a second call cleared them.
set route_iterations     64
set route_calls          3
set route_time_limit     2400

# The SRAM's pins are 24 nm M4 squares, some in line with the ends of its
# M4 supply rails, so a via's M4 enclosure must not stick out of them.
set via_in_pin_layers    {M4 M4}

# Electrical repair on global routes buffered 19,000 nets of this level
# against crosstalk that no limit asks for, and routing then overflowed.
# Placement's repair stands, and setup and hold repair still run.
set route_repair_design  0

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

set fill_cells           {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                          DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# ---------------------------------------------------------------------------
# Speed grade
# ---------------------------------------------------------------------------

# A speed grade of this level keeps these settings but for those that its
# own setup, read last, gives again (GRADE_SETUP).
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
    source $::env(GRADE_SETUP)
}
