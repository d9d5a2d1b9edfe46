# ===========================================================================
# dawlish_top_fast.shift.sdc : 1 GHz top sign-off constraints, scan shift mode
# ===========================================================================

set constraints [file dirname [info script]]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In shift mode every clock mux, here and in the partitions, passes
# scan_clk, and the reset synchronizers are held released.
set_case_analysis 1 [get_ports test_mode]
# In shift mode scan_en is high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# In shift the muxes inside the partitions pass scan_clk alone. Their
# timing views cannot see test_mode, so hold the functional clocks at the
# pins to the same effect.
set_case_analysis 0 [get_ports {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}]

source [file join $constraints dawlish_top_fast.boundary.sdc]
source [file join $constraints dawlish_top.scan.sdc]

# ---------------------------------------------------------------------------
# Functional ports under scan_clk
# ---------------------------------------------------------------------------

# In shift every flop runs on scan_clk, so the functional ports keep the scan
# ports' budget against it.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 4000 [get_ports {adc*_data* adc*_valid eq_ready tx_in_* ring_in_*}]
set_input_delay  {*}$scan_clk_arrival -min 0    [get_ports {adc*_data* adc*_valid eq_ready tx_in_* ring_in_*}]
set_output_delay {*}$scan_clk_arrival -max 4000 [get_ports {eq_data* eq_valid tx_out_* ring_out_*}]
set_output_delay {*}$scan_clk_arrival -min 0    [get_ports {eq_data* eq_valid tx_out_* ring_out_*}]
