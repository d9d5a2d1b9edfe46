# ===========================================================================
# dawlish_top.toml : sign-off configuration of the top level
# ===========================================================================

include  = ["signoff/dawlish_top.limits.toml", "signoff/dawlish_top.common.toml"]
design   = "designs/dawlish_top.json"
patience = 2

# The layout stage that is judged. A placed database serves the logic checks.
[vars]
stage         = "final"
constraints   = "dawlish_top"
partition     = "dawlish_channel"
partition_rtl = "rtl"

[files]
synth = "build/dawlish_top/synth/dawlish_top.v"
def   = "build/dawlish_top/$stage.def"
gds   = "build/dawlish_top/dawlish_top.gds"
