# ===========================================================================
# dawlish_channel.common.toml : the partition's sign-off settings by grade
# ===========================================================================

# Included by the configurations of the 850 MHz partition
# (dawlish_channel.toml) and of its 1 GHz grade (dawlish_channel_fast.toml),
# which share modes, ring and scan budgets, macros, scan and crossings, and
# differ in their limits, design description, files and functional port
# budgets.

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/$constraints.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/$constraints.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is registered inside, and the ring gets 60 % of the 8 ns
# ring_clk period outside.
[[timing.port]]
name      = ["ring_in_*", "node_id*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

# In shift every port is timed against scan_clk, 60 % of 10 ns outside.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# The lane's capture flops hang on their own early fclk branch, right after
# the clock mux, to keep the pin-to-flop clock path short.
[[timing.offset]]
name   = ["u_lane_fifo.capture_*"]
reason = "the capture flops take fclk from their own branch ahead of the FIFO storage, so that the lane's window is met at the pins"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Placed only at the top, but the testbench's top needs its model here.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the four chains stitched during layout; the functional mode holds scan_en and test_mode low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held by case analysis in both modes; it selects the clock muxes and, in test, holds the reset synchronizers released"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fclk_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset pin reaches only the asynchronous clear of its own reset_synchronizer, which releases through two flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_fifo.write_gray", "u_lane_fifo.write_alive", "u_lane_fifo.overflow_toggle"]
reason = "lane FIFO, fclk to core_clk: Gray write pointer, write side alive flag and overflow toggle, each through a bit_synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_fifo.read_gray", "u_lane_fifo.read_alive"]
reason = "lane FIFO, core_clk to fclk: Gray read pointer and read side alive flag, each through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_fifo.storage"]
reason = "FIFO words, read in core_clk only from entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_channel_registers.u_handshake_reset.ring_alive",
          "u_channel_registers.u_handshake_reset.core_alive",
          "u_channel_registers.u_commit_handshake.request_toggle",
          "u_channel_registers.u_commit_handshake.acknowledge_toggle",
          "u_channel_registers.u_status_snapshot.u_handshake.request_toggle",
          "u_channel_registers.u_status_snapshot.u_handshake.acknowledge_toggle",
          "u_channel_registers.core_pending"]
reason = "register handshakes between ring_clk and core_clk: alive flags, commit and snapshot toggles and the core's request-pending flag, each through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_channel_registers.committed_*"]
reason = "committed settings, loaded in core_clk only on the synchronized commit request, and held until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_channel_registers.u_status_snapshot.held"]
reason = "status snapshot, captured in core_clk on the synchronized request and read in ring_clk only once the synchronized acknowledge has set valid"
