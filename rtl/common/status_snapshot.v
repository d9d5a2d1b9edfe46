// ===========================================================================
// status_snapshot.v : status capture from core_clk for ring reads
// ===========================================================================

module status_snapshot #(
    parameter STATUS_WIDTH = 32
) (
    input  wire                    ring_clock,
    input  wire                    ring_reset_n,
    input  wire                    ring_pair_reset_n,
    input  wire                    core_alive_seen,
    input  wire                    take,
    output wire                    refused,
    output wire                    busy,
    output reg                     valid,
    output wire [STATUS_WIDTH-1:0] held_status,

    input  wire                    core_clock,
    input  wire                    core_reset_n,
    input  wire                    core_pair_reset_n,
    input  wire [STATUS_WIDTH-1:0] status
);

    reg                    wanted;
    reg                    active;
    wire                   start;
    wire                   in_flight;
    wire                   capture;
    reg [STATUS_WIDTH-1:0] held;

    // -----------------------------------------------------------------------
    // Ring side
    // -----------------------------------------------------------------------

    assign busy    = wanted | active;
    assign refused = busy | ~core_alive_seen;

    wire accept = take & ~refused;

    // A snapshot taken while this end waits out its own reset is held back
    // and started once the pair runs.
    assign start = ring_pair_reset_n & ~active & (accept | wanted);

    wire done = active & ring_pair_reset_n & ~in_flight;

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            wanted <= 1'b0;
            active <= 1'b0;
            valid  <= 1'b0;
        end else begin
            if (start) begin
                wanted <= 1'b0;
            end else if (accept) begin
                wanted <= 1'b1;
            end

            if (start) begin
                active <= 1'b1;
            end else if (!ring_pair_reset_n || done) begin
                active <= 1'b0;
            end

            if (accept) begin
                valid <= 1'b0;
            end else if (done) begin
                valid <= 1'b1;
            end
        end
    end

    toggle_handshake u_handshake (
        .source_clock             (ring_clock),
        .source_reset_n           (ring_reset_n),
        .source_pair_reset_n      (ring_pair_reset_n),
        .start                    (start),
        .busy                     (in_flight),
        .destination_clock        (core_clock),
        .destination_reset_n      (core_reset_n),
        .destination_pair_reset_n (core_pair_reset_n),
        .request                  (capture)
    );

    // The held copy changes only while a snapshot is in flight, and reads
    // see it only after the answer has come back.
    assign held_status = valid ? held : {STATUS_WIDTH{1'b0}};

    // -----------------------------------------------------------------------
    // Core side
    // -----------------------------------------------------------------------

    always @(posedge core_clock) begin
        if (capture) begin
            held <= status;
        end
    end

endmodule
