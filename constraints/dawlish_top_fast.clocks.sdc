# ===========================================================================
# dawlish_top_fast.clocks.sdc : 1 GHz top functional clocks and their crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fclk0    -period 1000 [get_ports fclk0]
create_clock -name fclk1    -period 1000 [get_ports fclk1]
create_clock -name fclk2    -period 1000 [get_ports fclk2]
create_clock -name fclk3    -period 1000 [get_ports fclk3]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 35  [get_clocks {core_clk fclk0 fclk1 fclk2 fclk3}]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk fclk0 fclk1 fclk2 fclk3 ring_clk}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The clocks are asynchronous. At this level only node 0's registers join
# two of them. ring_clk and core_clk meet in the status snapshot handshake
# (toggles and alive flags through synchronizers, and the status words that
# they qualify). fclk0 to fclk3 meet core_clk inside the partitions alone.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake bits are synchronized and their data held, so no hold check.
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Back into ring_clk go the acknowledge, the alive flag and the held status.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Handshake bits are synchronized and their data held, so no hold check.
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks ring_clk]
