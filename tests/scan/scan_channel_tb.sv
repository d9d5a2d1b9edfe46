// ===========================================================================
// scan_channel_tb.sv : scan shift bench of the channel partition
// ===========================================================================

`timescale 1ns/1ps

module scan_channel_tb;

    logic       scan_clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    // Functional clocks are held low and resets released. test_mode passes
    // scan_clk through every clock mux.
    dawlish_channel dut (
        .adc_data       (32'd0),
        .adc_valid      (1'b0),
        .fclk           (1'b0),
        .fclk_rst_n     (1'b1),
        .core_clk       (1'b0),
        .core_rst_n     (1'b1),
        .rx_data        (),
        .rx_valid       (),
        .rx_block_start (),
        .rx_locked      (),
        .node_id        (3'd1),
        .scan_clk       (scan_clk),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_clk       (1'b0),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  ()
    );

    scan_shifter #(.CHAINS(4)) shifter (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
