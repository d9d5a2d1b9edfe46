# ===========================================================================
# dawlish_top_fast.func.sdc : 1 GHz top sign-off constraints, functional mode
# ===========================================================================

set constraints [file dirname [info script]]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# In functional mode the clock muxes pass core_clk and ring_clk, and no
# flop takes its scan input.
set_case_analysis 0 [get_ports test_mode]
# In functional mode scan_en is low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk runs in shift only, so it is held in functional mode. The
# partitions' timing views cannot see test_mode and show their flops on
# scan_clk as well, so hold the clock at the pin to stop those arcs.
set_case_analysis 0 [get_ports scan_clk]

source [file join $constraints dawlish_top_fast.boundary.sdc]
source [file join $constraints dawlish_top_fast.clocks.sdc]
source [file join $constraints dawlish_top_fast.ports.sdc]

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
