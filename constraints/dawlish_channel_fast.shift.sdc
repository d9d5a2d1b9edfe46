# ===========================================================================
# dawlish_channel_fast.shift.sdc : 1 GHz partition sign-off constraints, scan shift mode
# ===========================================================================

set constraints [file dirname [info script]]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In shift mode the three clock muxes pass scan_clk to every flop, and the
# reset synchronizers are held released.
set_case_analysis 1 [get_ports test_mode]
# In shift mode scan_en is high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints dawlish_channel_fast.boundary.sdc]
source [file join $constraints dawlish_channel.scan.sdc]

# ---------------------------------------------------------------------------
# Functional ports under scan_clk
# ---------------------------------------------------------------------------

# In shift every flop runs on scan_clk, so the functional ports keep the scan
# ports' budget against it.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 6000 [get_ports {adc_data* adc_valid node_id* ring_in_*}]
set_input_delay  {*}$scan_clk_arrival -min 0    [get_ports {adc_data* adc_valid node_id* ring_in_*}]
set_output_delay {*}$scan_clk_arrival -max 6000 [get_ports {rx_* ring_out_*}]
set_output_delay {*}$scan_clk_arrival -min 0    [get_ports {rx_* ring_out_*}]
