// ===========================================================================
// golay_correlator.v : Ga128 and Gb128 matched filters, two phases
// ===========================================================================

module golay_correlator (
    input  wire        clock,
    input  wire        scan_enable,
    input  wire        advance,
    input  wire        searching,
    input  wire [31:0] pair_data,

    output reg  [14:0] ca0_i,
    output reg  [14:0] ca0_q,
    output reg  [14:0] ca1_i,
    output reg  [14:0] ca1_q,
    output reg  [14:0] cb0_i,
    output reg  [14:0] cb0_q,
    output reg  [14:0] cb1_i,
    output reg  [14:0] cb1_q,
    output reg  [15:0] ca0_magnitude,
    output reg  [15:0] ca1_magnitude,
    output reg  [15:0] cb0_magnitude,
    output reg  [15:0] cb1_magnitude
);

    // -----------------------------------------------------------------------
    // Clock gate
    // -----------------------------------------------------------------------

    wire correlator_clock;

    clock_gate u_clock_gate (
        .clk_in      (clock),
        .enable      (advance & searching),
        .test_enable (scan_enable),
        .clk_out     (correlator_clock)
    );

    // -----------------------------------------------------------------------
    // Stages 1 to 7
    // -----------------------------------------------------------------------

    wire [8:0]  s1_a0_i, s1_a0_q, s1_a1_i, s1_a1_q, s1_b0_i, s1_b0_q, s1_b1_i, s1_b1_q;
    wire [9:0]  s2_a0_i, s2_a0_q, s2_a1_i, s2_a1_q, s2_b0_i, s2_b0_q, s2_b1_i, s2_b1_q;
    wire [10:0] s3_a0_i, s3_a0_q, s3_a1_i, s3_a1_q, s3_b0_i, s3_b0_q, s3_b1_i, s3_b1_q;
    wire [11:0] s4_a0_i, s4_a0_q, s4_a1_i, s4_a1_q, s4_b0_i, s4_b0_q, s4_b1_i, s4_b1_q;
    wire [12:0] s5_a0_i, s5_a0_q, s5_a1_i, s5_a1_q, s5_b0_i, s5_b0_q, s5_b1_i, s5_b1_q;
    wire [13:0] s6_a0_i, s6_a0_q, s6_a1_i, s6_a1_q, s6_b0_i, s6_b0_q, s6_b1_i, s6_b1_q;
    wire [14:0] s7_a0_i, s7_a0_q, s7_a1_i, s7_a1_q, s7_b0_i, s7_b0_q, s7_b1_i, s7_b1_q;

    // A full-scale -128 would overflow the first stage's width, so it
    // enters as -127 and every stage keeps the one-bit growth.
    wire [7:0] limited0_i = (pair_data[7:0]   == 8'h80) ? 8'h81 : pair_data[7:0];
    wire [7:0] limited0_q = (pair_data[15:8]  == 8'h80) ? 8'h81 : pair_data[15:8];
    wire [7:0] limited1_i = (pair_data[23:16] == 8'h80) ? 8'h81 : pair_data[23:16];
    wire [7:0] limited1_q = (pair_data[31:24] == 8'h80) ? 8'h81 : pair_data[31:24];

    golay_stage #(.WIDTH(8), .DELAY(1), .NEGATIVE(1)) u_stage1 (
        .clock     (correlator_clock),
        .a0_i      (limited0_i),
        .a0_q      (limited0_q),
        .a1_i      (limited1_i),
        .a1_q      (limited1_q),
        .b0_i      (limited0_i),
        .b0_q      (limited0_q),
        .b1_i      (limited1_i),
        .b1_q      (limited1_q),
        .next_a0_i (s1_a0_i),
        .next_a0_q (s1_a0_q),
        .next_a1_i (s1_a1_i),
        .next_a1_q (s1_a1_q),
        .next_b0_i (s1_b0_i),
        .next_b0_q (s1_b0_q),
        .next_b1_i (s1_b1_i),
        .next_b1_q (s1_b1_q)
    );

    golay_stage #(.WIDTH(9), .DELAY(8), .NEGATIVE(1)) u_stage2 (
        .clock     (correlator_clock),
        .a0_i      (s1_a0_i),
        .a0_q      (s1_a0_q),
        .a1_i      (s1_a1_i),
        .a1_q      (s1_a1_q),
        .b0_i      (s1_b0_i),
        .b0_q      (s1_b0_q),
        .b1_i      (s1_b1_i),
        .b1_q      (s1_b1_q),
        .next_a0_i (s2_a0_i),
        .next_a0_q (s2_a0_q),
        .next_a1_i (s2_a1_i),
        .next_a1_q (s2_a1_q),
        .next_b0_i (s2_b0_i),
        .next_b0_q (s2_b0_q),
        .next_b1_i (s2_b1_i),
        .next_b1_q (s2_b1_q)
    );

    golay_stage #(.WIDTH(10), .DELAY(2), .NEGATIVE(1)) u_stage3 (
        .clock     (correlator_clock),
        .a0_i      (s2_a0_i),
        .a0_q      (s2_a0_q),
        .a1_i      (s2_a1_i),
        .a1_q      (s2_a1_q),
        .b0_i      (s2_b0_i),
        .b0_q      (s2_b0_q),
        .b1_i      (s2_b1_i),
        .b1_q      (s2_b1_q),
        .next_a0_i (s3_a0_i),
        .next_a0_q (s3_a0_q),
        .next_a1_i (s3_a1_i),
        .next_a1_q (s3_a1_q),
        .next_b0_i (s3_b0_i),
        .next_b0_q (s3_b0_q),
        .next_b1_i (s3_b1_i),
        .next_b1_q (s3_b1_q)
    );

    golay_stage #(.WIDTH(11), .DELAY(4), .NEGATIVE(1)) u_stage4 (
        .clock     (correlator_clock),
        .a0_i      (s3_a0_i),
        .a0_q      (s3_a0_q),
        .a1_i      (s3_a1_i),
        .a1_q      (s3_a1_q),
        .b0_i      (s3_b0_i),
        .b0_q      (s3_b0_q),
        .b1_i      (s3_b1_i),
        .b1_q      (s3_b1_q),
        .next_a0_i (s4_a0_i),
        .next_a0_q (s4_a0_q),
        .next_a1_i (s4_a1_i),
        .next_a1_q (s4_a1_q),
        .next_b0_i (s4_b0_i),
        .next_b0_q (s4_b0_q),
        .next_b1_i (s4_b1_i),
        .next_b1_q (s4_b1_q)
    );

    golay_stage #(.WIDTH(12), .DELAY(16), .NEGATIVE(0)) u_stage5 (
        .clock     (correlator_clock),
        .a0_i      (s4_a0_i),
        .a0_q      (s4_a0_q),
        .a1_i      (s4_a1_i),
        .a1_q      (s4_a1_q),
        .b0_i      (s4_b0_i),
        .b0_q      (s4_b0_q),
        .b1_i      (s4_b1_i),
        .b1_q      (s4_b1_q),
        .next_a0_i (s5_a0_i),
        .next_a0_q (s5_a0_q),
        .next_a1_i (s5_a1_i),
        .next_a1_q (s5_a1_q),
        .next_b0_i (s5_b0_i),
        .next_b0_q (s5_b0_q),
        .next_b1_i (s5_b1_i),
        .next_b1_q (s5_b1_q)
    );

    golay_stage #(.WIDTH(13), .DELAY(32), .NEGATIVE(1)) u_stage6 (
        .clock     (correlator_clock),
        .a0_i      (s5_a0_i),
        .a0_q      (s5_a0_q),
        .a1_i      (s5_a1_i),
        .a1_q      (s5_a1_q),
        .b0_i      (s5_b0_i),
        .b0_q      (s5_b0_q),
        .b1_i      (s5_b1_i),
        .b1_q      (s5_b1_q),
        .next_a0_i (s6_a0_i),
        .next_a0_q (s6_a0_q),
        .next_a1_i (s6_a1_i),
        .next_a1_q (s6_a1_q),
        .next_b0_i (s6_b0_i),
        .next_b0_q (s6_b0_q),
        .next_b1_i (s6_b1_i),
        .next_b1_q (s6_b1_q)
    );

    golay_stage #(.WIDTH(14), .DELAY(64), .NEGATIVE(1)) u_stage7 (
        .clock     (correlator_clock),
        .a0_i      (s6_a0_i),
        .a0_q      (s6_a0_q),
        .a1_i      (s6_a1_i),
        .a1_q      (s6_a1_q),
        .b0_i      (s6_b0_i),
        .b0_q      (s6_b0_q),
        .b1_i      (s6_b1_i),
        .b1_q      (s6_b1_q),
        .next_a0_i (s7_a0_i),
        .next_a0_q (s7_a0_q),
        .next_a1_i (s7_a1_i),
        .next_a1_q (s7_a1_q),
        .next_b0_i (s7_b0_i),
        .next_b0_q (s7_b0_q),
        .next_b1_i (s7_b1_i),
        .next_b1_q (s7_b1_q)
    );

    // -----------------------------------------------------------------------
    // Magnitudes
    // -----------------------------------------------------------------------

    function [15:0] magnitude;
        input [14:0] value_i;
        input [14:0] value_q;
        reg   [14:0] absolute_i;
        reg   [14:0] absolute_q;
        begin
            absolute_i = value_i[14] ? 15'd0 - value_i : value_i;
            absolute_q = value_q[14] ? 15'd0 - value_q : value_q;
            if (absolute_i >= absolute_q)
                magnitude = {1'b0, absolute_i} + {2'b00, absolute_q[14:1]};
            else
                magnitude = {1'b0, absolute_q} + {2'b00, absolute_i[14:1]};
        end
    endfunction

    // I and Q are held beside their magnitudes, so that the acquisition sees
    // one sample pair on all outputs at once.
    always @(posedge correlator_clock) begin
        ca0_i         <= s7_a0_i;
        ca0_q         <= s7_a0_q;
        ca1_i         <= s7_a1_i;
        ca1_q         <= s7_a1_q;
        cb0_i         <= s7_b0_i;
        cb0_q         <= s7_b0_q;
        cb1_i         <= s7_b1_i;
        cb1_q         <= s7_b1_q;
        ca0_magnitude <= magnitude(s7_a0_i, s7_a0_q);
        ca1_magnitude <= magnitude(s7_a1_i, s7_a1_q);
        cb0_magnitude <= magnitude(s7_b0_i, s7_b0_q);
        cb1_magnitude <= magnitude(s7_b1_i, s7_b1_q);
    end

endmodule
