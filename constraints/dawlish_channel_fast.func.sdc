# ===========================================================================
# dawlish_channel_fast.func.sdc : 1 GHz partition sign-off constraints, functional mode
# ===========================================================================

set constraints [file dirname [info script]]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In functional mode the clock muxes pass core_clk, fclk and ring_clk, and
# no flop takes its scan input.
set_case_analysis 0 [get_ports test_mode]
# In functional mode scan_en is low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints dawlish_channel_fast.boundary.sdc]
source [file join $constraints dawlish_channel_fast.clocks.sdc]
source [file join $constraints dawlish_channel_fast.ports.sdc]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# With scan_en low the chains do not shift, so scan_in and scan_out carry
# nothing and belong to no clock. Bound their wires as for an asynchronous
# port instead.
set_max_delay  1000 -ignore_clock_latency -from [get_ports scan_in*]
# scan_in is never captured in functional mode, so it has no hold check.
set_false_path -hold                      -from [get_ports scan_in*]
# scan_out carries nothing in functional mode either. Bound it the same way.
set_max_delay  1000 -ignore_clock_latency -to   [get_ports scan_out*]
# scan_out is read by nobody in functional mode, so it has no hold check.
set_false_path -hold                      -to   [get_ports scan_out*]
