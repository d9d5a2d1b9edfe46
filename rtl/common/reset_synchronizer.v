// ===========================================================================
// reset_synchronizer.v : asynchronous assertion, two-flop release
// ===========================================================================

module reset_synchronizer (
    input  wire clock,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire reset_out_n
);

    reg stage1;
    reg stage2;

    // Held released in test mode, so that scan shift never sees a reset.
    wire clear_n = reset_in_n | test_mode;

    always @(posedge clock or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign reset_out_n = stage2 | test_mode;

endmodule
