// ===========================================================================
// cordic_rotator.v : pipelined CORDIC derotation of one sample
// ===========================================================================

module cordic_rotator #(
    parameter STAGES    = 12,
    parameter TAG_WIDTH = 9
) (
    input  wire                 clock,
    input  wire                 scan_enable,
    input  wire                 advance,
    input  wire [7:0]           sample_i,
    input  wire [7:0]           sample_q,
    input  wire [23:0]          phase,
    input  wire [23:0]          phase_offset,
    input  wire [TAG_WIDTH-1:0] tag_in,
    output wire [9:0]           rotated_i,
    output wire [9:0]           rotated_q,
    output wire [TAG_WIDTH-1:0] tag_out
);

    // -----------------------------------------------------------------------
    // Micro-rotation angles, 2^18 units
    // -----------------------------------------------------------------------

    function [17:0] arctangent;
        input integer i;
        begin
            case (i)
                0:       arctangent = 32768;
                1:       arctangent = 19344;
                2:       arctangent = 10221;
                3:       arctangent = 5188;
                4:       arctangent = 2604;
                5:       arctangent = 1303;
                6:       arctangent = 652;
                7:       arctangent = 326;
                8:       arctangent = 163;
                9:       arctangent = 81;
                10:      arctangent = 41;
                11:      arctangent = 20;
                12:      arctangent = 10;
                default: arctangent = 5;
            endcase
        end
    endfunction

    // -----------------------------------------------------------------------
    // Stage clock
    // -----------------------------------------------------------------------

    wire stage_clock;

    clock_gate u_clock_gate (
        .clk_in      (clock),
        .enable      (advance),
        .test_enable (scan_enable),
        .clk_out     (stage_clock)
    );

    // -----------------------------------------------------------------------
    // Stage 1 inputs
    // -----------------------------------------------------------------------

    // The quadrant pre-rotation followed by micro-rotation 0 turns
    // (I - Q, I + Q) by whole quadrants, so stage 1 only selects one of four
    // sums formed beside the phase add. That quadrant is theta[17:16], plus
    // one unless theta[15:0] is zero, and the residual that micro-rotation 0
    // leaves is 2^15 - theta[15:0] in 16 bits. The six phase bits below
    // theta only give their carry.

    wire        [17:0] theta;
    wire        [1:0]  quadrant;
    wire        [15:0] first_z;
    wire signed [9:0]  wide_i;
    wire signed [9:0]  wide_q;
    wire signed [9:0]  sum;
    wire signed [9:0]  difference;
    wire signed [9:0]  sum_negated;
    wire signed [9:0]  difference_negated;
    reg  signed [9:0]  first_x;
    reg  signed [9:0]  first_y;

    assign theta              = phase[23:6] + phase_offset[23:6] + {17'd0, phase[5:0] > ~phase_offset[5:0]};
    assign quadrant           = theta[17:16] + {1'b0, |theta[15:0]};
    assign first_z            = 16'h8000 - theta[15:0];
    assign wide_i             = {{2{sample_i[7]}}, sample_i};
    assign wide_q             = {{2{sample_q[7]}}, sample_q};
    assign sum                = wide_i + wide_q;
    assign difference         = wide_i - wide_q;
    assign sum_negated        = -wide_i - wide_q;
    assign difference_negated = wide_q - wide_i;

    always @(*) begin
        case (quadrant)
            2'd0:    first_x = difference;
            2'd1:    first_x = sum;
            2'd2:    first_x = difference_negated;
            default: first_x = sum_negated;
        endcase
    end

    always @(*) begin
        case (quadrant)
            2'd0:    first_y = sum;
            2'd1:    first_y = difference_negated;
            2'd2:    first_y = sum_negated;
            default: first_y = difference;
        endcase
    end

    // -----------------------------------------------------------------------
    // Stages
    // -----------------------------------------------------------------------

    // x and y stay within 2^12 in every stage (gain 1.647 on 8 |I + jQ|), so
    // 13 bits hold them. Bits known to be 0 are not stored: the three below
    // the input scale in stage 1, two in stage 2, and in the last stage the
    // two that the output scaling drops.

    // The residual loses one bit a stage. After micro-rotation i it lies
    // within atan(i) of the table, so 18 - k bits hold it after stage k.

    genvar k;

    generate
        for (k = 1; k <= STAGES; k = k + 1) begin : stage
            localparam integer LOW = (k == STAGES) ? 2 : (k == 1) ? 3 : (k == 2) ? 2 : 0;

            reg signed [12:LOW]        x;
            reg signed [12:LOW]        y;
            reg        [TAG_WIDTH-1:0] tag;

            if (k == 1) begin : first
                always @(posedge stage_clock) begin
                    x   <= first_x;
                    y   <= first_y;
                    tag <= tag_in;
                end
            end else begin : micro
                localparam integer PREVIOUS_LOW   = (k == 2) ? 3 : (k == 3) ? 2 : 0;
                localparam integer PREVIOUS_WIDTH = (k == 2) ? 16 : 19 - k;

                wire               negative;
                wire signed [12:0] x_previous;
                wire signed [12:0] y_previous;
                wire signed [12:0] x_shifted;
                wire signed [12:0] y_shifted;
                wire signed [12:0] x_next;
                wire signed [12:0] y_next;

                if (PREVIOUS_LOW == 0) begin : whole
                    assign x_previous = stage[k-1].x;
                    assign y_previous = stage[k-1].y;
                end else begin : padded
                    assign x_previous = {stage[k-1].x, {PREVIOUS_LOW{1'b0}}};
                    assign y_previous = {stage[k-1].y, {PREVIOUS_LOW{1'b0}}};
                end

                assign negative  = stage[k-1].residual.value[PREVIOUS_WIDTH-1];
                assign x_shifted = x_previous >>> (k - 1);
                assign y_shifted = y_previous >>> (k - 1);
                assign x_next    = negative ? x_previous + y_shifted : x_previous - y_shifted;
                assign y_next    = negative ? y_previous - x_shifted : y_previous + x_shifted;

                always @(posedge stage_clock) begin
                    x   <= x_next[12:LOW];
                    y   <= y_next[12:LOW];
                    tag <= stage[k-1].tag;
                end
            end

            if (k < STAGES) begin : residual
                localparam integer WIDTH = (k == 1) ? 16 : 18 - k;

                reg [WIDTH-1:0] value;

                if (k == 1) begin : first
                    always @(posedge stage_clock) begin
                        value <= first_z;
                    end
                end else begin : micro
                    localparam integer PREVIOUS_WIDTH = (k == 2) ? 16 : 19 - k;
                    localparam [17:0]  ANGLE          = arctangent(k - 1);

                    wire             negative;
                    wire [WIDTH-1:0] previous;

                    assign negative = stage[k-1].residual.value[PREVIOUS_WIDTH-1];
                    assign previous = stage[k-1].residual.value[WIDTH-1:0];

                    always @(posedge stage_clock) begin
                        value <= negative ? previous + ANGLE[WIDTH-1:0] : previous - ANGLE[WIDTH-1:0];
                    end
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Output scaling and saturation
    // -----------------------------------------------------------------------

    wire signed [10:0] scaled_i;
    wire signed [10:0] scaled_q;

    assign scaled_i = stage[STAGES].x;
    assign scaled_q = stage[STAGES].y;

    assign rotated_i = (scaled_i > 11'sd511) ? 10'sd511 : (scaled_i < -11'sd511) ? -10'sd511 : scaled_i[9:0];
    assign rotated_q = (scaled_q > 11'sd511) ? 10'sd511 : (scaled_q < -11'sd511) ? -10'sd511 : scaled_q[9:0];
    assign tag_out   = stage[STAGES].tag;

endmodule
