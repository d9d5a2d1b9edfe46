# ===========================================================================
# dawlish_channel_fast.boundary.sdc : 1 GHz partition derates, port drivers and resets
# ===========================================================================

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Port drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         5.0                                [all_outputs]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through its own
# reset_synchronizer, so its pins belong to no clock. Bound the wire to the
# synchronizers by one core_clk period and drop the hold check.
set_max_delay  1000 -ignore_clock_latency -from [get_ports {core_rst_n fclk_rst_n ring_rst_n}]
# Assertion is asynchronous and release is resynchronized, so no hold applies.
set_false_path -hold                      -from [get_ports {core_rst_n fclk_rst_n ring_rst_n}]
