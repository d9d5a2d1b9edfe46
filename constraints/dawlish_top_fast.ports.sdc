# ===========================================================================
# dawlish_top_fast.ports.sdc : 1 GHz top port budgets in functional mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# ADC lanes (fclk0 to fclk3)
# ---------------------------------------------------------------------------

# Each lane is center-aligned at the pins. Data is stable 357 ps either side
# of the rising edge, so it changes from 357 to 643 ps after it. The delays
# count from the edge at the fclk pin, not from the tree.
foreach lane {0 1 2 3} {
    set_input_delay -clock fclk$lane -max 643 [get_ports "adc${lane}_data* adc${lane}_valid"]
    set_input_delay -clock fclk$lane -min 357 [get_ports "adc${lane}_data* adc${lane}_valid"]
}

# ---------------------------------------------------------------------------
# Equalizer, pass-through (core_clk)
# ---------------------------------------------------------------------------

set core_clk_arrival [at_mean_arrival core_clk]

set_output_delay {*}$core_clk_arrival -max 400 [get_ports {eq_data* eq_valid}]
set_output_delay {*}$core_clk_arrival -min 0   [get_ports {eq_data* eq_valid}]
set_input_delay  {*}$core_clk_arrival -max 450 [get_ports eq_ready]
set_input_delay  {*}$core_clk_arrival -min 0   [get_ports eq_ready]

set_input_delay  {*}$core_clk_arrival -max 544 [get_ports tx_in_*]
set_input_delay  {*}$core_clk_arrival -min 0   [get_ports tx_in_*]
set_output_delay {*}$core_clk_arrival -max 544 [get_ports tx_out_*]
set_output_delay {*}$core_clk_arrival -min 0   [get_ports tx_out_*]

# ---------------------------------------------------------------------------
# Ring (ring_clk)
# ---------------------------------------------------------------------------

set ring_clk_arrival [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clk_arrival -max 3200 [get_ports ring_in_*]
set_input_delay  {*}$ring_clk_arrival -min 0    [get_ports ring_in_*]
set_output_delay {*}$ring_clk_arrival -max 3200 [get_ports ring_out_*]
set_output_delay {*}$ring_clk_arrival -min 0    [get_ports ring_out_*]
