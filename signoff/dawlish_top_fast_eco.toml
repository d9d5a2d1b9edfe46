# ===========================================================================
# dawlish_top_fast_eco.toml : sign-off configuration of the metal-only ECO
# ===========================================================================

# The ECO adds REALIGN bit 6 on the 1 GHz top's final layout by its spare
# cells alone. It keeps the 1 GHz top's limits and settings, and judges the
# patched RTL, its testbench and the layout that the ECO stages wrote.
include  = ["signoff/dawlish_top_fast.limits.toml", "signoff/dawlish_top.common.toml"]
design   = "designs/dawlish_top_fast_eco.json"
patience = 2

[vars]
constraints   = "dawlish_top_fast"
partition     = "dawlish_channel_fast"
partition_rtl = "build/dawlish_top_fast_eco/src/rtl"

[files]
synth = "build/dawlish_top_fast_eco/synth/dawlish_top.v"
def   = "build/dawlish_top_fast_eco/final.def"
gds   = "build/dawlish_top_fast_eco/dawlish_top.gds"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The snapshot's new held bit is a spare flop, which keeps its own name.
[[crossing]]
scheme = "qualified"
from   = ["spare_col0c_flop_0"]
reason = "bit 54 of the status snapshot (WINDOW_EXPIRED), a spare flop bound to the held copy: captured in core_clk on the synchronized request and read in ring_clk only once the synchronized acknowledge has set valid"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------

# A metal-only change: every cell of the base stays in its place, fill too,
# the clock tree keeps its cells and sinks (the spare flops among them),
# and M1, V5, M6, V6 and M7 keep every shape. Only M2 to M5 and V1 to V4
# may change.
[frozen]
start  = "build/dawlish_top_fast/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M1", "V5", "M6", "V6", "M7"]

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

# Only connections change, so no cell is added, removed, resized or moved.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Set from the trial of run 33 (runs/33_fast_eco_trial.rst): 64 nets that
# gained pins got a branch, and 114 were new or lost a pin.
[[goal]]
figure = "nets_rerouted"
max = 178
