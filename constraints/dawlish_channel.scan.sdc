# ===========================================================================
# dawlish_channel.scan.sdc : partition scan clock and scan port budgets
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# As at every partition port, the outside gets 60 % of the 10 ns period,
# 6000 ps. The tester takes 4000 of them at the top's pins and the top's
# wires the other 2000.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 6000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$scan_clk_arrival -min 0    [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan_clk_arrival -max 6000 [get_ports scan_out*]
set_output_delay {*}$scan_clk_arrival -min 0    [get_ports scan_out*]
