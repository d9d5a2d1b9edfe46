// ===========================================================================
// pass_through.v : two-stage transmit bus crossing of the top
// ===========================================================================

module pass_through (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_enable,

    input  wire [255:0] in_data,
    input  wire         in_valid,
    output reg  [255:0] out_data,
    output reg          out_valid
);

    reg  [255:0] stage_data;
    reg          stage_valid;
    wire         stage_clock;
    wire         out_clock;

    // -----------------------------------------------------------------------
    // Stage 1, west pins
    // -----------------------------------------------------------------------

    clock_gate u_stage_gate (
        .clk_in      (clock),
        .enable      (in_valid),
        .test_enable (scan_enable),
        .clk_out     (stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_data <= in_data;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= in_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 2, east pins
    // -----------------------------------------------------------------------

    clock_gate u_out_gate (
        .clk_in      (clock),
        .enable      (stage_valid),
        .test_enable (scan_enable),
        .clk_out     (out_clock)
    );

    always @(posedge out_clock) begin
        out_data <= stage_data;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stage_valid;
        end
    end

endmodule
