// ===========================================================================
// handshake_reset.v : paired resets of ring and core handshake ends
// ===========================================================================

module handshake_reset (
    input  wire ring_clock,
    input  wire ring_reset_n,
    output wire ring_pair_reset_n,
    output wire core_alive_seen,

    input  wire core_clock,
    input  wire core_reset_n,
    output wire core_pair_reset_n
);

    // -----------------------------------------------------------------------
    // Alive flags
    // -----------------------------------------------------------------------

    // Each flag rises some cycles after its own release, so that the other
    // end has cleared its toggle and the clear has come back before this
    // end runs again. The core count covers several ring_clk cycles, because
    // the ring must see even the shortest core reset.
    localparam [1:0] RING_HOLD = 2'd3;
    localparam [5:0] CORE_HOLD = 6'd63;

    reg [1:0] ring_count;
    reg       ring_alive;
    reg [5:0] core_count;
    reg       core_alive;
    wire      ring_alive_seen;

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            ring_count <= 2'd0;
            ring_alive <= 1'b0;
        end else begin
            if (!ring_alive) begin
                ring_count <= ring_count + 2'd1;
            end
            ring_alive <= ring_alive | (ring_count == RING_HOLD);
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            core_count <= 6'd0;
            core_alive <= 1'b0;
        end else begin
            if (!core_alive) begin
                core_count <= core_count + 6'd1;
            end
            core_alive <= core_alive | (core_count == CORE_HOLD);
        end
    end

    // -----------------------------------------------------------------------
    // Crossings and pair resets
    // -----------------------------------------------------------------------

    // The alive synchronizers keep running through their own domain's reset,
    // so that a ring access in the first cycle after a ring reset already
    // sees the core alive.
    bit_synchronizer u_core_alive_sync (
        .clock    (ring_clock),
        .reset_n  (1'b1),
        .data_in  (core_alive),
        .data_out (core_alive_seen)
    );

    bit_synchronizer u_ring_alive_sync (
        .clock    (core_clock),
        .reset_n  (1'b1),
        .data_in  (ring_alive),
        .data_out (ring_alive_seen)
    );

    assign ring_pair_reset_n = ring_alive & core_alive_seen;
    assign core_pair_reset_n = core_alive & ring_alive_seen;

endmodule
