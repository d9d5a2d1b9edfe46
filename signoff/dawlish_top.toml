# ===========================================================================
# dawlish_top.toml : sign-off configuration of the top level
# ===========================================================================

include  = "signoff/dawlish_top.limits.toml"
design   = "designs/dawlish_top.json"
patience = 2

# The layout stage that is judged. A placed database serves the logic checks.
[vars]
stage = "final"

[files]
synth = "build/dawlish_top/synth/dawlish_top.v"
def   = "build/dawlish_top/$stage.def"
gds   = "build/dawlish_top/dawlish_top.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dawlish_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dawlish_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The tester takes 40 % of the 10 ns scan_clk period at the pins, and in
# shift every port is timed against scan_clk.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's model of the SRAM has other ports than its LEF.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name  = "dawlish_channel"
lef   = "build/dawlish_channel/dawlish_channel.lef"
gds   = "build/dawlish_channel/dawlish_channel.gds"
lib   = { slow = "build/dawlish_channel/dawlish_channel_SS.lib", typical = "build/dawlish_channel/dawlish_channel_TT.lib", fast = "build/dawlish_channel/dawlish_channel_FF.lib" }
model = ["rtl/common/*.v", "rtl/channel/*.v"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The M7 straps are 0.544 um wide and come in pairs every 8.64 um, centred
# 2.16 um (VSS) and 2.896 um (VDD) inside the core. Every fifth pair is fed,
# 43.2 um apart across the die, at four heights 40 um apart: three over the
# partitions and one over the SRAM strip, which draws the SRAMs' 16 mW.
[power]
sources.VDD = [
    ["M7",  12.616,  25.0], ["M7",  55.816,  25.0], ["M7",  99.016,  25.0], ["M7", 142.216,  25.0], ["M7", 185.416,  25.0], ["M7", 228.616,  25.0], ["M7", 271.816,  25.0],
    ["M7",  12.616,  65.0], ["M7",  55.816,  65.0], ["M7",  99.016,  65.0], ["M7", 142.216,  65.0], ["M7", 185.416,  65.0], ["M7", 228.616,  65.0], ["M7", 271.816,  65.0],
    ["M7",  12.616, 105.0], ["M7",  55.816, 105.0], ["M7",  99.016, 105.0], ["M7", 142.216, 105.0], ["M7", 185.416, 105.0], ["M7", 228.616, 105.0], ["M7", 271.816, 105.0],
    ["M7",  12.616, 145.0], ["M7",  55.816, 145.0], ["M7",  99.016, 145.0], ["M7", 142.216, 145.0], ["M7", 185.416, 145.0], ["M7", 228.616, 145.0], ["M7", 271.816, 145.0],
]
sources.VSS = [
    ["M7",  11.880,  25.0], ["M7",  55.080,  25.0], ["M7",  98.280,  25.0], ["M7", 141.480,  25.0], ["M7", 184.680,  25.0], ["M7", 227.880,  25.0], ["M7", 271.080,  25.0],
    ["M7",  11.880,  65.0], ["M7",  55.080,  65.0], ["M7",  98.280,  65.0], ["M7", 141.480,  65.0], ["M7", 184.680,  65.0], ["M7", 227.880,  65.0], ["M7", 271.080,  65.0],
    ["M7",  11.880, 105.0], ["M7",  55.080, 105.0], ["M7",  98.280, 105.0], ["M7", 141.480, 105.0], ["M7", 184.680, 105.0], ["M7", 227.880, 105.0], ["M7", 271.080, 105.0],
    ["M7",  11.880, 145.0], ["M7",  55.080, 145.0], ["M7",  98.280, 145.0], ["M7", 141.480, 145.0], ["M7", 184.680, 145.0], ["M7", 227.880, 145.0], ["M7", 271.080, 145.0],
]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the top's two chains stitched during layout; the functional mode holds scan_en and test_mode low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "held by case analysis in both modes; it selects the clock muxes and, in test, holds the reset synchronizers released"

# A partition's timing view shows its reset and scan pins as the inputs of
# registers. Inside, each reset meets only its reset_synchronizer and each
# scan input only scan flops, which the partition's own sign-off checks.
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n", "fclk*_rst_n"]
to     = ["u_channel*.core_rst_n", "u_channel*.ring_rst_n", "u_channel*.fclk_rst_n"]
modes  = ["func"]
reason = "each partition reset pin reaches only the asynchronous clear of a reset_synchronizer inside the partition"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_channel*.scan_in"]
modes  = ["func"]
reason = "in functional mode scan_en is low, so no scan flop inside a partition takes its scan input"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "at this level each reset pin reaches only the asynchronous clear of its own reset_synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_registers.u_handshake_reset.ring_alive",
          "u_top_registers.u_handshake_reset.core_alive",
          "u_top_registers.u_status_snapshot.u_handshake.request_toggle",
          "u_top_registers.u_status_snapshot.u_handshake.acknowledge_toggle"]
reason = "node 0 snapshot handshake between ring_clk and core_clk: alive flags and request and acknowledge toggles, each through a bit_synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_top_registers.u_status_snapshot.held"]
reason = "status snapshot, captured in core_clk on the synchronized request and read in ring_clk only once the synchronized acknowledge has set valid"
