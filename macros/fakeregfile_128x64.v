// ===========================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 1R1W macro
// ===========================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,

    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // -----------------------------------------------------------------------
    // Masked write
    // -----------------------------------------------------------------------

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // -----------------------------------------------------------------------
    // Registered read
    // -----------------------------------------------------------------------

    // The write side is sampled at the read edge, which matches the design
    // because both clock pins take the same clock.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= {64{1'bx}};
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
