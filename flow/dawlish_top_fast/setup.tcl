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
