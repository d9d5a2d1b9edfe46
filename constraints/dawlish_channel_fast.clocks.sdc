# ===========================================================================
# dawlish_channel_fast.clocks.sdc : 1 GHz partition functional clocks and their crossings
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fclk     -period 1000 [get_ports fclk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

set_clock_uncertainty -setup 35  [get_clocks {core_clk fclk}]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk fclk ring_clk}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# The three clocks are asynchronous. fclk meets core_clk only in the lane
# FIFO (Gray pointers, alive flags, the overflow toggle and the FIFO words
# that the pointers qualify), each through a two-flop synchronizer or behind
# one. Bound those paths by one core_clk period and drop their hold checks.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks fclk]     -to [get_clocks core_clk]
# The lane FIFO synchronizers settle what a hold check would judge here.
set_false_path -hold                      -from [get_clocks fclk]     -to [get_clocks core_clk]
# Back into fclk go the Gray read pointer and the read side alive flag.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fclk]
# The lane FIFO synchronizers settle what a hold check would judge here.
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks fclk]

# The lane FIFO's depth allows one period for the two pointer paths
# together (each Gray register to the other side's first synchronizer flop),
# so each way, and each alive flag with it, is bounded by half a period.
set_max_delay  500  -ignore_clock_latency -from [get_clocks fclk]     -to [get_cells {u_lane_fifo.write_gray_sync*.u_sync.stage1* u_lane_fifo.u_write_alive_sync.stage1*}]
# The pointer and flag bound back into fclk, for the same depth.
set_max_delay  500  -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_lane_fifo.read_gray_sync*.u_sync.stage1* u_lane_fifo.u_read_alive_sync.stage1*}]

# ring_clk meets core_clk in the register handshakes. Request and acknowledge
# toggles and alive flags pass through synchronizers, and the toggles qualify
# the committed settings and the status snapshots.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Handshake bits are synchronized and their data held, so no hold check.
set_false_path -hold                      -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Back into ring_clk go the acknowledges, alive flags and held status.
set_max_delay  1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Handshake bits are synchronized and their data held, so no hold check.
set_false_path -hold                      -from [get_clocks core_clk] -to [get_clocks ring_clk]
