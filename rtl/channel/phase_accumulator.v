// ===========================================================================
// phase_accumulator.v : derotation phase and step registers
// ===========================================================================

module phase_accumulator (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        advance,
    input  wire        load,
    input  wire [23:0] load_acc,
    input  wire [23:0] load_fw,
    input  wire [23:0] correction,
    input  wire [1:0]  quarter_turn,
    output wire [23:0] phase,
    output wire [23:0] frequency_word
);

    reg [23:0] acc;
    reg [23:0] step;
    reg [23:0] fw;

    always @(posedge clock) begin
        if (!reset_n) begin
            acc  <= 24'd0;
            step <= 24'd0;
            fw   <= 24'd0;
        end else if (advance && load) begin
            acc  <= load_acc;
            step <= {load_fw[22:0], 1'b0};
            fw   <= load_fw;
        end else if (advance) begin
            acc  <= acc + step;
            step <= {fw[22:0], 1'b0} + correction + {quarter_turn, 22'd0};
        end
    end

    assign phase          = acc;
    assign frequency_word = fw;

endmodule
