# ===========================================================================
# dawlish_top_fast.flow.sdc : 1 GHz top constraints for synthesis and layout
# ===========================================================================

set constraints [file dirname [info script]]

# Both modes at once. test_mode and scan_en stay free, so that the layout
# repairs the shift paths as well as the functional ones.
source [file join $constraints dawlish_top_fast.boundary.sdc]
source [file join $constraints dawlish_top_fast.clocks.sdc]
source [file join $constraints dawlish_top.scan.sdc]

# ---------------------------------------------------------------------------
# Clock muxes
# ---------------------------------------------------------------------------

# scan_clk and the functional clocks reach the flops only through the clock
# muxes, here and in the partitions, which pass one of them at a time, so no
# path runs between the two.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}] -group [get_clocks scan_clk]

source [file join $constraints dawlish_top_fast.ports.sdc]

# ---------------------------------------------------------------------------
# Functional ports under scan_clk
# ---------------------------------------------------------------------------

# The shift mode times the functional ports against scan_clk as well. They
# get the same budget here, beside their functional clock, so that the
# layout repairs their hold in shift too.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 4000 -add_delay [get_ports {adc*_data* adc*_valid eq_ready tx_in_* ring_in_*}]
set_input_delay  {*}$scan_clk_arrival -min 0    -add_delay [get_ports {adc*_data* adc*_valid eq_ready tx_in_* ring_in_*}]
set_output_delay {*}$scan_clk_arrival -max 4000 -add_delay [get_ports {eq_data* eq_valid tx_out_* ring_out_*}]
set_output_delay {*}$scan_clk_arrival -min 0    -add_delay [get_ports {eq_data* eq_valid tx_out_* ring_out_*}]

# ---------------------------------------------------------------------------
# Partition reset pins
# ---------------------------------------------------------------------------

# The partitions' timing views check each reset pin against its own clock,
# and the layout's setup check counts those pins as unconstrained when the
# port has no clock. Each reset port is launched here at time 0 of the
# domain it resets; the boundary file's maximum delay still bounds it and
# its hold check stays dropped. Sign-off's modes do without this.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock fclk0    [get_ports fclk0_rst_n]
set_input_delay 0 -clock fclk1    [get_ports fclk1_rst_n]
set_input_delay 0 -clock fclk2    [get_ports fclk2_rst_n]
set_input_delay 0 -clock fclk3    [get_ports fclk3_rst_n]
