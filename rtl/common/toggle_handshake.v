// ===========================================================================
// toggle_handshake.v : request and acknowledge toggles between two clocks
// ===========================================================================

module toggle_handshake (
    input  wire source_clock,
    input  wire source_reset_n,
    input  wire source_pair_reset_n,
    input  wire start,
    output wire busy,

    input  wire destination_clock,
    input  wire destination_reset_n,
    input  wire destination_pair_reset_n,
    output wire request
);

    reg  request_toggle;
    wire acknowledge_synced;
    reg  acknowledge_seen;

    reg  acknowledge_toggle;
    wire request_synced;
    reg  request_seen;

    // -----------------------------------------------------------------------
    // Source end
    // -----------------------------------------------------------------------

    always @(posedge source_clock) begin
        if (!source_pair_reset_n) begin
            request_toggle <= 1'b0;
        end else if (start) begin
            request_toggle <= ~request_toggle;
        end
    end

    bit_synchronizer u_acknowledge_sync (
        .clock    (source_clock),
        .reset_n  (source_reset_n),
        .data_in  (acknowledge_toggle),
        .data_out (acknowledge_synced)
    );

    // One stage more than the alive flags, so that a reset of the other end
    // always reaches this end before the toggle that it clears.
    always @(posedge source_clock) begin
        if (!source_reset_n) begin
            acknowledge_seen <= 1'b0;
        end else begin
            acknowledge_seen <= acknowledge_synced;
        end
    end

    assign busy = source_pair_reset_n & (request_toggle ^ acknowledge_seen);

    // -----------------------------------------------------------------------
    // Destination end
    // -----------------------------------------------------------------------

    bit_synchronizer u_request_sync (
        .clock    (destination_clock),
        .reset_n  (destination_reset_n),
        .data_in  (request_toggle),
        .data_out (request_synced)
    );

    always @(posedge destination_clock) begin
        if (!destination_reset_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_synced;
        end
    end

    always @(posedge destination_clock) begin
        if (!destination_pair_reset_n) begin
            acknowledge_toggle <= 1'b0;
        end else begin
            acknowledge_toggle <= request_seen;
        end
    end

    assign request = destination_pair_reset_n & (request_seen ^ acknowledge_toggle);

endmodule
