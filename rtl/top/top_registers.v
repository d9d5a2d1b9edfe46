// ===========================================================================
// top_registers.v : node 0 register map and status snapshot
// ===========================================================================

module top_registers (
    input  wire        ring_clock,
    input  wire        ring_reset_n,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [31:0] access_write_data,
    output reg  [31:0] access_read_data,
    output wire        access_error,

    input  wire        core_clock,
    input  wire        core_reset_n,
    input  wire [3:0]  status_locked,
    input  wire [1:0]  status_realign_state,
    input  wire [15:0] status_dropped_blocks,
    input  wire [31:0] status_overflows
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam [9:0] ADDRESS_SNAPSHOT  = 10'h008;
    localparam [9:0] ADDRESS_REALIGN   = 10'h020;
    localparam [9:0] ADDRESS_OVERFLOWS = 10'h021;

    // -----------------------------------------------------------------------
    // Paired resets
    // -----------------------------------------------------------------------

    wire ring_pair_reset_n;
    wire core_pair_reset_n;
    wire core_alive_seen;

    handshake_reset u_handshake_reset (
        .ring_clock        (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_pair_reset_n (ring_pair_reset_n),
        .core_alive_seen   (core_alive_seen),
        .core_clock        (core_clock),
        .core_reset_n      (core_reset_n),
        .core_pair_reset_n (core_pair_reset_n)
    );

    // -----------------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------------

    wire hit_snapshot  = (access_address == ADDRESS_SNAPSHOT);
    wire hit_realign   = (access_address == ADDRESS_REALIGN);
    wire hit_overflows = (access_address == ADDRESS_OVERFLOWS);

    wire hit_read_only = hit_realign | hit_overflows;
    wire hit_known     = hit_snapshot | hit_read_only;

    wire snapshot_refused;

    wire write = access_valid & access_write;

    assign access_error = access_valid & (~hit_known | (access_write & (hit_read_only | (hit_snapshot & snapshot_refused))));

    // -----------------------------------------------------------------------
    // Status snapshot
    // -----------------------------------------------------------------------

    localparam STATUS_WIDTH = 54;

    wire                    snapshot_busy;
    wire                    snapshot_valid;
    wire [STATUS_WIDTH-1:0] held_status;

    wire [STATUS_WIDTH-1:0] status_word = {status_overflows, status_dropped_blocks, status_realign_state, status_locked};

    status_snapshot #(
        .STATUS_WIDTH (STATUS_WIDTH)
    ) u_status_snapshot (
        .ring_clock        (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_pair_reset_n (ring_pair_reset_n),
        .core_alive_seen   (core_alive_seen),
        .take              (write & hit_snapshot),
        .refused           (snapshot_refused),
        .busy              (snapshot_busy),
        .valid             (snapshot_valid),
        .held_status       (held_status),
        .core_clock        (core_clock),
        .core_reset_n      (core_reset_n),
        .core_pair_reset_n (core_pair_reset_n),
        .status            (status_word)
    );

    wire [3:0]  held_locked         = held_status[3:0];
    wire [1:0]  held_realign_state  = held_status[5:4];
    wire [15:0] held_dropped_blocks = held_status[21:6];
    wire [31:0] held_overflows      = held_status[53:22];

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    always @(*) begin
        case (access_address)
            ADDRESS_SNAPSHOT:  access_read_data = {30'd0, snapshot_valid, snapshot_busy};
            ADDRESS_REALIGN:   access_read_data = {held_dropped_blocks, 10'd0, held_realign_state, held_locked};
            ADDRESS_OVERFLOWS: access_read_data = held_overflows;
            default:           access_read_data = 32'd0;
        endcase
    end

endmodule
