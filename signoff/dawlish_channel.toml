# ===========================================================================
# dawlish_channel.toml : sign-off configuration of the channel partition
# ===========================================================================

include  = ["signoff/dawlish_channel.limits.toml", "signoff/dawlish_channel.common.toml"]
design   = "designs/dawlish_channel.json"
patience = 2

# The layout stage that is judged. A placed database serves the logic checks.
[vars]
stage       = "final"
constraints = "dawlish_channel"

[files]
synth = "build/dawlish_channel/synth/dawlish_channel.v"
def   = "build/dawlish_channel/$stage.def"
gds   = "build/dawlish_channel/dawlish_channel.gds"

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is registered inside, and the outside gets 60 % of the period.
# The ADC window is the top's, opened 40 ps earlier by the top's share of
# the forwarded-clock budget, and counts from the fclk pin.
[[timing.port]]
name     = ["adc_data*", "adc_valid"]
modes    = ["func"]
input_ns = [0.380, 0.756]
against  = "pin"

[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
output_ns = [0.0, 0.706]
