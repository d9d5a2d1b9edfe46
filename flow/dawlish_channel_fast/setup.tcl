# ===========================================================================
# setup.tcl : dawlish_channel_fast, the 1 GHz grade's changes to the
#             partition's flow settings
# ===========================================================================

# Read last by the partition's setup (flow/dawlish_channel/setup.tcl), whose
# stage scripts lay out the grade. Every setting not given here is the
# 850 MHz partition's.

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The grade's layout may also take SLVT cells, which repair spends by slack
# (CELL_LIBERTY of the level holds the SLVT libraries).
set extra_lefs [list $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Release 1.1's outline, set and not derived from the cell area: 343 rows
# of 0.27 um and the 63.072 um width give a 60.912 x 92.61 um core in a
# 63.072 x 94.77 um die, so the top takes the grade in the same slots.
set core_rows            343

# ---------------------------------------------------------------------------
# Forwarded clock report
# ---------------------------------------------------------------------------

set lane_input_delay     643.0
