// ===========================================================================
// tracking_loop.v : phase detector, PI loop filter and rx port
// ===========================================================================

module tracking_loop (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        advance,
    input  wire        clear,
    input  wire        qpsk,
    input  wire [3:0]  kp,
    input  wire [3:0]  ki,
    input  wire        tracking,
    input  wire [9:0]  rotated0_i,
    input  wire [9:0]  rotated0_q,
    input  wire [9:0]  rotated1_i,
    input  wire [9:0]  rotated1_q,
    input  wire [8:0]  tag,
    output reg  [23:0] correction,
    output reg  [39:0] rx_data,
    output reg         rx_valid,
    output reg         rx_block_start,
    output reg         rx_locked
);

    // -----------------------------------------------------------------------
    // Phase error of one sample
    // -----------------------------------------------------------------------

    // Ga64, symbol 0 in the top bit, a 1 for -1
    localparam [63:0] GA64 = 64'he414e4eb1bebe4eb;

    // After pi/2 removal I' is +-A and Q' is +-B, where (A, B) is (I, Q) for
    // even k and (Q, I) for odd k. Each error is then one signed term, or two
    // in the QPSK slicer, and no negation is chained behind another.

    function [10:0] phase_error;
        input [9:0] sample_i;
        input [9:0] sample_q;
        input [1:0] quarter;
        input       guard;
        input       pattern_negative;
        input       qpsk_slicer;
        reg   [9:0]  value_a;
        reg   [9:0]  value_b;
        reg          a_negated;
        reg          b_negated;
        reg          i_negative;
        reg          q_negative;
        reg          term_a_negative;
        reg          term_b_negative;
        reg   [10:0] term_a;
        reg   [10:0] term_b;
        begin
            value_a   = quarter[0] ? sample_q : sample_i;
            value_b   = quarter[0] ? sample_i : sample_q;
            a_negated = quarter[1];
            b_negated = quarter[1] ^ quarter[0];

            // sign of I' and Q' without forming them
            i_negative = a_negated ? ~value_a[9] & (|value_a) : value_a[9];
            q_negative = b_negated ? ~value_b[9] & (|value_b) : value_b[9];

            term_b_negative = b_negated ^ (guard ? pattern_negative : i_negative);
            term_a_negative = ~(a_negated ^ q_negative);

            term_b = term_b_negative ? -{value_b[9], value_b} : {value_b[9], value_b};
            term_a = term_a_negative ? -{value_a[9], value_a} : {value_a[9], value_a};

            phase_error = (guard || !qpsk_slicer) ? term_b : term_b + term_a;
        end
    endfunction

    // -----------------------------------------------------------------------
    // Per-sample errors, edge S+1
    // -----------------------------------------------------------------------

    wire       tracked;
    wire [7:0] position;
    wire       guard;
    wire       pattern0;
    wire       pattern1;

    assign tracked  = tag[8];
    assign position = tag[7:0];
    assign guard    = position < 8'd32;
    assign pattern0 = GA64[63 - {position[4:0], 1'b0}];
    assign pattern1 = GA64[63 - {position[4:0], 1'b1}];

    reg [10:0] error0;
    reg [10:0] error1;

    always @(posedge clock) begin
        if (advance) begin
            error0 <= tracked ? phase_error(rotated0_i, rotated0_q, {position[0], 1'b0}, guard, pattern0, qpsk) : 11'd0;
            error1 <= tracked ? phase_error(rotated1_i, rotated1_q, {position[0], 1'b1}, guard, pattern1, qpsk) : 11'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Pair sum, edge S+2
    // -----------------------------------------------------------------------

    reg [11:0] error_sum;

    always @(posedge clock) begin
        if (advance) begin
            error_sum <= {error0[10], error0} + {error1[10], error1};
        end
    end

    // -----------------------------------------------------------------------
    // Loop filter, edges S+3 and S+4
    // -----------------------------------------------------------------------

    wire [23:0] proportional_input;
    wire [31:0] integral_input;

    assign proportional_input = {{12{error_sum[11]}}, error_sum};
    assign integral_input     = {{20{error_sum[11]}}, error_sum};

    reg [23:0] proportional;
    reg [31:0] integrator;

    always @(posedge clock) begin
        if (advance) begin
            proportional <= proportional_input << kp;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            integrator <= 32'd0;
        end else if (advance && clear) begin
            integrator <= 32'd0;
        end else if (advance) begin
            integrator <= integrator + (integral_input << ki);
        end
    end

    // Hold the correction at 0 outside TRACK, so that the step is 2 fw there
    // and at the entry, where the integrator clears at the same edge.
    always @(posedge clock) begin
        if (!reset_n) begin
            correction <= 24'd0;
        end else if (advance) begin
            correction <= tracking ? proportional + integrator[31:8] : 24'd0;
        end
    end

    // -----------------------------------------------------------------------
    // rx port registers
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (advance) begin
            rx_data <= {rotated1_q, rotated1_i, rotated0_q, rotated0_i};
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            rx_valid       <= 1'b0;
            rx_block_start <= 1'b0;
            rx_locked      <= 1'b0;
        end else begin
            rx_valid       <= advance && tracked && tracking;
            rx_block_start <= advance && tracked && tracking && position == 8'd0;
            rx_locked      <= tracking;
        end
    end

endmodule
