# ===========================================================================
# dawlish_channel_fast.ports.sdc : 1 GHz partition port budgets in functional mode
# ===========================================================================

source /opt/signoff/sdc.tcl

# Every port is registered inside the partition, and the outside gets 60 %
# of the period, which is 600 ps of the 1000 ps core_clk and 4800 ps of the
# 8000 ps ring_clk. The minimum delays are zero, so all hold margin is found
# inside.

# ---------------------------------------------------------------------------
# ADC lane (fclk)
# ---------------------------------------------------------------------------

# The lane is center-aligned at the top's pins, where the data changes from
# 357 to 643 ps after fclk rises. The top's port buffer and wire delay fclk
# by up to 40 ps before this partition's pin, and the matched data by no more
# than that, so here the window opens 40 ps earlier, from 317 to 643 ps. The
# delays count from the edge at the fclk pin, not from the tree.
set_input_delay -clock fclk -max 643 [get_ports {adc_data* adc_valid}]
set_input_delay -clock fclk -min 317 [get_ports {adc_data* adc_valid}]

# ---------------------------------------------------------------------------
# Receive words (core_clk)
# ---------------------------------------------------------------------------

set core_clk_arrival [at_mean_arrival core_clk]

set_output_delay {*}$core_clk_arrival -max 600 [get_ports rx_*]
set_output_delay {*}$core_clk_arrival -min 0   [get_ports rx_*]

# ---------------------------------------------------------------------------
# Ring and node number (ring_clk)
# ---------------------------------------------------------------------------

set ring_clk_arrival [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clk_arrival -max 4800 [get_ports {ring_in_* node_id*}]
set_input_delay  {*}$ring_clk_arrival -min 0    [get_ports {ring_in_* node_id*}]
set_output_delay {*}$ring_clk_arrival -max 4800 [get_ports ring_out_*]
set_output_delay {*}$ring_clk_arrival -min 0    [get_ports ring_out_*]
