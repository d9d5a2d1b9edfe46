// ===========================================================================
// golay_stage.v : one delay-and-add stage of the Golay correlator
// ===========================================================================

module golay_stage #(
    parameter WIDTH    = 8,
    parameter DELAY    = 2,
    parameter NEGATIVE = 1
) (
    input  wire               clock,

    input  wire [WIDTH-1:0]   a0_i,
    input  wire [WIDTH-1:0]   a0_q,
    input  wire [WIDTH-1:0]   a1_i,
    input  wire [WIDTH-1:0]   a1_q,
    input  wire [WIDTH-1:0]   b0_i,
    input  wire [WIDTH-1:0]   b0_q,
    input  wire [WIDTH-1:0]   b1_i,
    input  wire [WIDTH-1:0]   b1_q,

    output reg  [WIDTH:0]     next_a0_i,
    output reg  [WIDTH:0]     next_a0_q,
    output reg  [WIDTH:0]     next_a1_i,
    output reg  [WIDTH:0]     next_a1_q,
    output reg  [WIDTH:0]     next_b0_i,
    output reg  [WIDTH:0]     next_b0_q,
    output reg  [WIDTH:0]     next_b1_i,
    output reg  [WIDTH:0]     next_b1_q
);

    // -----------------------------------------------------------------------
    // Delay line
    // -----------------------------------------------------------------------

    wire [WIDTH-1:0] delayed0_i;
    wire [WIDTH-1:0] delayed0_q;
    wire [WIDTH-1:0] delayed1_i;
    wire [WIDTH-1:0] delayed1_q;

    generate
        if (DELAY == 1) begin : odd_delay

            // One sample back is the other phase: phase 1 takes this cycle's
            // phase 0, and phase 0 the phase 1 of the cycle before.
            reg [2*WIDTH-1:0] previous;

            always @(posedge clock) begin
                previous <= {a1_q, a1_i};
            end

            assign delayed0_i = previous[WIDTH-1:0];
            assign delayed0_q = previous[2*WIDTH-1:WIDTH];
            assign delayed1_i = a0_i;
            assign delayed1_q = a0_q;

        end else begin : even_delay

            localparam DEPTH = DELAY / 2;

            reg [4*WIDTH-1:0] line [0:DEPTH-1];

            integer k;

            // Each tap holds the complement of the one before, so that the
            // library's QN-only flops chain with no inverter between them.
            always @(posedge clock) begin
                line[0] <= ~{a1_q, a1_i, a0_q, a0_i};
                for (k = 1; k < DEPTH; k = k + 1)
                    line[k] <= ~line[k-1];
            end

            wire [4*WIDTH-1:0] line_end = (DEPTH % 2 == 1) ? ~line[DEPTH-1] : line[DEPTH-1];

            assign delayed0_i = line_end[WIDTH-1:0];
            assign delayed0_q = line_end[2*WIDTH-1:WIDTH];
            assign delayed1_i = line_end[3*WIDTH-1:2*WIDTH];
            assign delayed1_q = line_end[4*WIDTH-1:3*WIDTH];

        end
    endgenerate

    // -----------------------------------------------------------------------
    // Weighted sum and difference
    // -----------------------------------------------------------------------

    wire signed [WIDTH:0] weighted0_i = NEGATIVE ? -$signed({delayed0_i[WIDTH-1], delayed0_i}) : $signed({delayed0_i[WIDTH-1], delayed0_i});
    wire signed [WIDTH:0] weighted0_q = NEGATIVE ? -$signed({delayed0_q[WIDTH-1], delayed0_q}) : $signed({delayed0_q[WIDTH-1], delayed0_q});
    wire signed [WIDTH:0] weighted1_i = NEGATIVE ? -$signed({delayed1_i[WIDTH-1], delayed1_i}) : $signed({delayed1_i[WIDTH-1], delayed1_i});
    wire signed [WIDTH:0] weighted1_q = NEGATIVE ? -$signed({delayed1_q[WIDTH-1], delayed1_q}) : $signed({delayed1_q[WIDTH-1], delayed1_q});

    wire signed [WIDTH:0] direct0_i = $signed({b0_i[WIDTH-1], b0_i});
    wire signed [WIDTH:0] direct0_q = $signed({b0_q[WIDTH-1], b0_q});
    wire signed [WIDTH:0] direct1_i = $signed({b1_i[WIDTH-1], b1_i});
    wire signed [WIDTH:0] direct1_q = $signed({b1_q[WIDTH-1], b1_q});

    always @(posedge clock) begin
        next_a0_i <= weighted0_i + direct0_i;
        next_a0_q <= weighted0_q + direct0_q;
        next_a1_i <= weighted1_i + direct1_i;
        next_a1_q <= weighted1_q + direct1_q;
        next_b0_i <= weighted0_i - direct0_i;
        next_b0_q <= weighted0_q - direct0_q;
        next_b1_i <= weighted1_i - direct1_i;
        next_b1_q <= weighted1_q - direct1_q;
    end

endmodule
