# ===========================================================================
# setup.tcl : dawlish_top_fast_eco, the metal-only ECO's settings
# ===========================================================================

# Read last by the top's setup (flow/dawlish_top/setup.tcl). The ECO edits
# the 1 GHz top's final layout, so every setting of that level holds.
source $flow_dir/dawlish_top_fast/setup.tcl

# ---------------------------------------------------------------------------
# Metal-only routing
# ---------------------------------------------------------------------------

# New nets and branches go on M2 to M5 with vias V1 to V4. M1's cell
# wiring, M6, M7 and their vias stay as the base has them, so the ECO
# changes the fewest masks that reach every spare pin from the corridor.
set eco_bottom_layer     M2
set eco_top_layer        M5

# A branch starts on the existing net's wire on one of the ECO's layers,
# at the point nearest to the centre of the pins that it adds.
set eco_branch_layers    {M2 M3 M4 M5}
