// ===========================================================================
// vectoring_cordic.v : iterative vectoring CORDIC for peak angles
// ===========================================================================

module vectoring_cordic (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        load,
    input  wire        start,
    input  wire        cancel,
    input  wire [14:0] value_i,
    input  wire [14:0] value_q,
    output reg         done,
    output reg  [15:0] angle
);

    localparam [3:0] LAST_ITERATION = 4'd13;

    reg signed [17:0] x;
    reg signed [17:0] y;
    reg        [3:0]  iteration;
    reg               running;

    // -----------------------------------------------------------------------
    // Arctangent table, 2^16 units a turn
    // -----------------------------------------------------------------------

    reg [15:0] arctangent;

    always @(*) begin
        case (iteration)
            4'd0:    arctangent = 16'd8192;
            4'd1:    arctangent = 16'd4836;
            4'd2:    arctangent = 16'd2555;
            4'd3:    arctangent = 16'd1297;
            4'd4:    arctangent = 16'd651;
            4'd5:    arctangent = 16'd326;
            4'd6:    arctangent = 16'd163;
            4'd7:    arctangent = 16'd81;
            4'd8:    arctangent = 16'd41;
            4'd9:    arctangent = 16'd20;
            4'd10:   arctangent = 16'd10;
            4'd11:   arctangent = 16'd5;
            4'd12:   arctangent = 16'd3;
            4'd13:   arctangent = 16'd1;
            default: arctangent = 16'd0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Pre-rotation
    // -----------------------------------------------------------------------

    wire signed [17:0] wide_i = {{3{value_i[14]}}, value_i};
    wire signed [17:0] wide_q = {{3{value_q[14]}}, value_q};

    wire signed [17:0] start_x = value_i[14] ? -wide_i : wide_i;
    wire signed [17:0] start_y = value_i[14] ? -wide_q : wide_q;

    // -----------------------------------------------------------------------
    // Micro-rotation
    // -----------------------------------------------------------------------

    wire signed [17:0] shifted_x = x >>> iteration;
    wire signed [17:0] shifted_y = y >>> iteration;

    wire y_positive = ~y[17];

    always @(posedge clock) begin
        if (load) begin
            x     <= start_x;
            y     <= start_y;
            angle <= value_i[14] ? 16'h8000 : 16'h0000;
        end else if (running) begin
            if (y_positive) begin
                x     <= x + shifted_y;
                y     <= y - shifted_x;
                angle <= angle + arctangent;
            end else begin
                x     <= x - shifted_y;
                y     <= y + shifted_x;
                angle <= angle - arctangent;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sequencing
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            running   <= 1'b0;
            iteration <= 4'd0;
            done      <= 1'b0;
        end else if (cancel | (load & ~start)) begin
            running   <= 1'b0;
            iteration <= 4'd0;
            done      <= 1'b0;
        end else if (start) begin
            running   <= 1'b1;
            iteration <= 4'd0;
            done      <= 1'b0;
        end else if (running) begin
            running   <= (iteration != LAST_ITERATION);
            iteration <= iteration + 4'd1;
            done      <= (iteration == LAST_ITERATION);
        end else begin
            done      <= 1'b0;
        end
    end

endmodule
