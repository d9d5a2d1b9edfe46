// ===========================================================================
// scan_top_tb.sv : scan shift bench of the top with its partitions
// ===========================================================================

`timescale 1ns/1ps

module scan_top_tb;

    logic        scan_clk;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    // Functional clocks are held low and resets released. test_mode passes
    // scan_clk through every clock mux, here and in the partitions.
    dawlish_top dut (
        .adc0_data      (32'd0),
        .adc1_data      (32'd0),
        .adc2_data      (32'd0),
        .adc3_data      (32'd0),
        .adc0_valid     (1'b0),
        .adc1_valid     (1'b0),
        .adc2_valid     (1'b0),
        .adc3_valid     (1'b0),
        .fclk0          (1'b0),
        .fclk1          (1'b0),
        .fclk2          (1'b0),
        .fclk3          (1'b0),
        .fclk0_rst_n    (1'b1),
        .fclk1_rst_n    (1'b1),
        .fclk2_rst_n    (1'b1),
        .fclk3_rst_n    (1'b1),
        .core_clk       (1'b0),
        .core_rst_n     (1'b1),
        .eq_data        (),
        .eq_valid       (),
        .eq_ready       (1'b0),
        .tx_in_data     (256'd0),
        .tx_in_valid    (1'b0),
        .tx_out_data    (),
        .tx_out_valid   (),
        .ring_clk       (1'b0),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (48'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .scan_clk       (scan_clk),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    scan_shifter #(.CHAINS(18)) shifter (
        .scan_clk (scan_clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
