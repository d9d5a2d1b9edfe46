# ===========================================================================
# dawlish_top_eco.toml : sign-off configuration of release 1.2's top, an ECO
# ===========================================================================

# The ECO changes the block realigner's start window on release 1.1's routed
# top. It keeps the top's limits and settings, and judges the patched RTL,
# its testbench and the layout that the ECO stage wrote.
include  = ["signoff/dawlish_top.limits.toml", "signoff/dawlish_top.common.toml"]
design   = "designs/dawlish_top_eco.json"
patience = 2

# The ECO keeps release 1.1's constraints and partition.
[vars]
constraints   = "dawlish_top"
partition     = "dawlish_channel"
partition_rtl = "rtl"

[files]
synth = "build/dawlish_top_eco/synth/dawlish_top.v"
def   = "build/dawlish_top_eco/final.def"
gds   = "build/dawlish_top_eco/dawlish_top.gds"

# ---------------------------------------------------------------------------
# Frozen
# ---------------------------------------------------------------------------

# The ECO edits release 1.1's final top, which make builds unchanged. Only
# the old gates of the four start_pending cones may go: the edit stage
# removes them (build/dawlish_top_eco/edit.rpt) when the new cones take
# their place. Fill is placed again around the new cells.
[frozen]
start  = "build/dawlish_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_block_realigner._1983_", "u_block_realigner._1984_", "u_block_realigner._1985_", "u_block_realigner._1986_",
          "u_block_realigner._1987_", "u_block_realigner._1988_", "u_block_realigner._1989_", "u_block_realigner._1990_",
          "u_block_realigner._1991_", "u_block_realigner._1992_", "u_block_realigner._1993_", "u_block_realigner._1994_",
          "u_block_realigner._1995_", "u_block_realigner._1996_", "u_block_realigner._1997_", "u_block_realigner._1998_"]
reason = "the gates of the old start window compare and the start_pending next state that the ECO replaces, swept once unread"

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

# Set from the trial route of run 22 (runs/22_eco_trial.rst): the ECO may
# change no more than that run did, and moves no cell that it keeps.
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 16

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 78
