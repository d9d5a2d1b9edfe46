# ===========================================================================
# dawlish_top_fast.toml : sign-off configuration of the 1 GHz top
# ===========================================================================

# The 1 GHz top keeps release 1.1's outline, pins, SRAM and partition places
# and power grid, and instantiates the 1 GHz partition's views.
include  = ["signoff/dawlish_top_fast.limits.toml", "signoff/dawlish_top.common.toml"]
design   = "designs/dawlish_top_fast.json"
patience = 2

[vars]
constraints   = "dawlish_top_fast"
partition     = "dawlish_channel_fast"
partition_rtl = "build/fast/src/rtl"

[files]
synth = "build/dawlish_top_fast/synth/dawlish_top.v"
def   = "build/dawlish_top_fast/final.def"
gds   = "build/dawlish_top_fast/dawlish_top.gds"
