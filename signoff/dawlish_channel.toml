# ===========================================================================
# dawlish_channel.toml : sign-off configuration of the channel partition
# ===========================================================================

include  = "signoff/dawlish_channel.limits.toml"
design   = "designs/dawlish_channel.json"
patience = 2

# The layout stage that is judged. A placed database serves the logic checks.
[vars]
stage = "final"

[files]
synth = "build/dawlish_channel/synth/dawlish_channel.v"
def   = "build/dawlish_channel/$stage.def"
gds   = "build/dawlish_channel/dawlish_channel.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dawlish_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dawlish_channel.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every port is registered inside, and the outside gets 60 % of the period.
# The ADC window is the top's, opened 40 ps earlier by the top's share of
# the forwarded-clock budget, and counts from the fclk pin.
[[timing.port]]
name     = ["adc_data*", "adc_valid"]
modes    = ["func"]
input_ns = [0.380, 0.756]
against  = "pin"

[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
output_ns = [0.0, 0.706]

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
