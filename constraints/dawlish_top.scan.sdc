# ===========================================================================
# dawlish_top.scan.sdc : top scan clock and scan port budgets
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

# The tester takes 40 % of the 10 ns period at the pins, 4000 ps. A partition
# allows 6000 ps outside its own scan pins, which leaves 2000 ps for the
# wires between.
set scan_clk_arrival [at_mean_arrival scan_clk]

set_input_delay  {*}$scan_clk_arrival -max 4000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$scan_clk_arrival -min 0    [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan_clk_arrival -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clk_arrival -min 0    [get_ports scan_out*]
