# ===========================================================================
# dawlish_channel_fast.flow.sdc : 1 GHz partition constraints for synthesis and layout
# ===========================================================================

set constraints [file dirname [info script]]

# Both modes at once. test_mode and scan_en stay free, so that the layout
# repairs the shift paths as well as the functional ones.
source [file join $constraints dawlish_channel_fast.boundary.sdc]
source [file join $constraints dawlish_channel_fast.clocks.sdc]
source [file join $constraints dawlish_channel.scan.sdc]

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------

# scan_clk and the functional clocks reach the flops only through the clock
# muxes, which pass one of them at a time, so no path runs between the two.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk fclk ring_clk}] -group [get_clocks scan_clk]

source [file join $constraints dawlish_channel_fast.ports.sdc]

# ---------------------------------------------------------------------------
# Functional ports under scan_clk
# ---------------------------------------------------------------------------

# The shift mode times the functional ports against scan_clk as well. They
# get the same budget here, beside their functional clock, so that the
# layout repairs hold from the ADC pins into the capture flops in shift too.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 6000 -add_delay [get_ports {adc_data* adc_valid node_id* ring_in_*}]
set_input_delay  {*}$scan_clk_arrival -min 0    -add_delay [get_ports {adc_data* adc_valid node_id* ring_in_*}]
set_output_delay {*}$scan_clk_arrival -max 6000 -add_delay [get_ports {rx_* ring_out_*}]
set_output_delay {*}$scan_clk_arrival -min 0    -add_delay [get_ports {rx_* ring_out_*}]
