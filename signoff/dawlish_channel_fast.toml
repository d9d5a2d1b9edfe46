# ===========================================================================
# dawlish_channel_fast.toml : sign-off configuration of the 1 GHz partition
# ===========================================================================

include  = ["signoff/dawlish_channel_fast.limits.toml", "signoff/dawlish_channel.common.toml"]
design   = "designs/dawlish_channel_fast.json"
patience = 2

[vars]
constraints = "dawlish_channel_fast"

[files]
synth = "build/dawlish_channel_fast/synth/dawlish_channel.v"
def   = "build/dawlish_channel_fast/final.def"
gds   = "build/dawlish_channel_fast/dawlish_channel.gds"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The 850 MHz shares at 1.000 ns: 60 % of the period outside, and the top's
# lane window opened 40 ps earlier, counted from the fclk pin.
[[timing.port]]
name     = ["adc_data*", "adc_valid"]
modes    = ["func"]
input_ns = [0.317, 0.643]
against  = "pin"

[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
output_ns = [0.0, 0.600]
