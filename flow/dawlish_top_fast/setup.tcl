# ===========================================================================
# setup.tcl : dawlish_top_fast, the 1 GHz grade's changes to the top's
#             flow settings
# ===========================================================================

# Read last by the top's setup (flow/dawlish_top/setup.tcl), whose stage
# scripts lay out the grade with the 1 GHz partition's views in all four
# slots (PARTITION_DIR). Every setting not given here is the 850 MHz top's,
# so the outline, pins, SRAM and partition places and power grid stay.

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The grade's layout may also take SLVT cells, which repair spends by slack.
lappend extra_lefs $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Cluster mix: type, cell, count
set spare_mix {
    flop   SDFHx1_ASAP7_75t_R   2
    nand2  NAND2x1_ASAP7_75t_R  2
    nor2   NOR2x1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    2
    aoi22  AOI22x1_ASAP7_75t_R  1
    oai22  OAI22x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    buf    BUFx2_ASAP7_75t_R    2
}

# Inputs tied low, at most this many to a tie cell
set spare_tie            TIELOx1_ASAP7_75t_R
set spare_tie_loads      12

# Anchored clusters: region, count, anchor instances. A cluster stands at
# its anchors' centroid after the first global placement. Every channel's
# start and age registers sit by the realigner's state there, near column
# 1, not between their own SRAM pair.
set spare_clusters {
    col0  2  {^u_block_realigner\.channel\[0\]\.(start_pending|age)}
    col0  1  {^u_block_realigner\.rx_(locked|valid|start)_q\[0\]}
    col1  2  {^u_block_realigner\.channel\[1\]\.(start_pending|age)}
    col1  1  {^u_block_realigner\.rx_(locked|valid|start)_q\[1\]}
    col2  2  {^u_block_realigner\.channel\[2\]\.(start_pending|age)}
    col2  1  {^u_block_realigner\.rx_(locked|valid|start)_q\[2\]}
    col3  2  {^u_block_realigner\.channel\[3\]\.(start_pending|age)}
    col3  1  {^u_block_realigner\.rx_(locked|valid|start)_q\[3\]}
    regs  2  {^u_top_registers\.}
    out   1  {^u_output_buffer\.}
}

# Reach clusters: own cell to cluster centre (um), site search radius
# (um), most clusters
set spare_reach          35
set spare_search         20
set spare_most_clusters  30

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The pass-through's early group stands two tree levels up, behind one
# branch buffer whose size sets its offset ahead of the mean clock arrival
# of all the top's core_clk registers, the reference of the port
# constraints and of sign-off's port-register item (at most 50 ps). The
# group's 514 registers are about 31 % of the top's, so the mean follows
# 0.31 of the branch's move. Judged on routed layouts by that item and by
# clock slew at TT (run 29): release 1.1's whole level, one level up, 37.1,
# 27.7 and 22.9 ps at SS, TT and FF (run 27); BUFx2 RVT 43.6, 41.7 and 40.7
# ps with 77.8 ps of slew, over the 60 ps limit (run 29, try 3); BUFx4 RVT
# 47.0, 45.0 and 43.3 ps with 50.1 ps of slew (run 30). The placement's
# reading stands 11 to 17 ps over the routed one (R41), so it chooses
# nothing. The SRAMs' group keeps its one level.
#
# With the spares placed, the tree builder's core_clk tree came out one
# level deeper below the branch's tap, and the first stage read 72.6 ps at
# SS behind one buffer (run 32). The first stage now has two buffers in
# series (38.5 ps), and the second stage keeps one, so that its registers,
# the latest of the top, do not move.
set early_branches {
    sram         {u_sram*/rclk u_sram*/wclk} 1
}
set sized_branches {
    pass_through_in  {u_pass_through.u_stage_gate.u_cell/CLK u_pass_through.stage_valid*/CLK} 2 2 BUFx4_ASAP7_75t_R
                     {u_pass_through.stage_*/CLK}
    pass_through_out {u_pass_through.u_out_gate.u_cell/CLK u_pass_through.out_valid*/CLK} 2 1 BUFx4_ASAP7_75t_R
                     {u_pass_through.out_*/CLK}
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold is repaired once, on the extracted wires, after the last sizing of
# drivers (R43). The placement's and the global routes' wires read the
# top's tree 23 to 34 ps later than extraction does at SS, while the
# partitions' registers sit inside their views and do not move, so hold
# repaired on them padded endpoints that the routed layout does not need:
# of release 1.3's 1,237 hold cells, 513 came behind the tree and 429 from
# setup repair on global routes, which mends hold as it goes; 145 of these
# fed SRAM write pins that had 16.1 ps or more of hold at the tree (run 28).
# Setup repair is kept from mending hold on those wires too.
set hold_repair_on_placement 0
set setup_repair_mends_hold  0
set hold_repair_after_sizing 1

# Cells with setup to spare return to a slower Vt and size on the extracted
# wires before hold is repaired (R44), so that no hold buffer stands behind
# a cell that setup repair made faster than it needed. The cells on the
# setup paths from tx_in and eq_ready keep theirs, since flat timing counts
# those inputs from the partitions' registers, at least 18 ps later than the
# top's own reference (R42).
set vt_return_margin      $setup_margin
set vt_return_kept_inputs {tx_in_* eq_ready}

# The hold margin beyond the 8 ps hold uncertainty, from what repaired
# endpoints lose between repair and sign-off (make fast-hold-margin): with
# hold repaired after the last sizing, none of the 151 repaired endpoints,
# nor any endpoint under 20 ps, read less in sign-off's reading of the
# final layout than in the flow's after the repair (largest loss 0.0 ps,
# median a gain of 2.6 ps; run 29). The metal-only ECO on this layout
# moves clock arrivals by up to 1.31 ps and took one realigner capture from
# +0.33 to -0.02 ps at FF (run 36), so repair keeps 2 ps, that move rounded
# up, for the ECO.
set hold_margin          2

# The routed ECO stage repairs every endpoint under the margin, output
# ports too, in the flow's constraints, which hold both modes.
set eco_hold_margin      $hold_margin
set eco_hold_ports       1
