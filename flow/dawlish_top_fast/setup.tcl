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
# Clock trees
# ---------------------------------------------------------------------------

# The pass-through's early group takes a sized branch in place of a whole
# tree level: its clock pins stand two levels up from their leaves, behind
# two buffers whose size sets the group's offset ahead of the registers'
# mean arrival within the most offset given here, under the 50 ps
# port-register clock check. Behind one buffer of any size the offset came
# out 60.5 to 71.3 ps, over the bound. The SRAMs' group keeps its one level.
set early_branches {
    sram         {u_sram*/rclk u_sram*/wclk} 1
}
set sized_branch_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                        BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                        BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sized_branches {
    pass_through {u_pass_through.u_stage_gate.u_cell/CLK u_pass_through.u_out_gate.u_cell/CLK
                  u_pass_through.stage_valid*/CLK u_pass_through.out_valid*/CLK} 2 2
                 {u_pass_through.stage_*/CLK u_pass_through.out_*/CLK} 45
}
