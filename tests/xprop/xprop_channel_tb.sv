// ===========================================================================
// xprop_channel_tb.sv : four-state reset bench of the channel partition
// ===========================================================================

`timescale 1ns/1ps

module xprop_channel_tb;

    logic        core_clk;
    logic [0:0]  fclk;
    logic        ring_clk;
    logic        resets_n;
    logic        checking;
    logic        done;
    logic        ring_in_valid;
    logic [47:0] ring_in_data;
    logic [31:0] adc_data;
    logic        adc_valid;
    logic [3:0]  scan_in;

    logic [39:0] rx_data;
    logic        rx_valid;
    logic        rx_block_start;
    logic        rx_locked;
    logic        ring_out_valid;
    logic [47:0] ring_out_data;
    logic [3:0]  scan_out;

    dawlish_channel dut (
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .fclk           (fclk[0]),
        .fclk_rst_n     (resets_n),
        .core_clk       (core_clk),
        .core_rst_n     (resets_n),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_block_start (rx_block_start),
        .rx_locked      (rx_locked),
        .node_id        (3'd1),
        .scan_clk       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ring_clk       (ring_clk),
        .ring_rst_n     (resets_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    xprop_stimulus #(.LANES(1), .FIRST_NODE(1), .NODES(1)) stimulus (
        .core_clk      (core_clk),
        .fclk          (fclk),
        .ring_clk      (ring_clk),
        .resets_n      (resets_n),
        .checking      (checking),
        .done          (done),
        .ring_in_valid (ring_in_valid),
        .ring_in_data  (ring_in_data)
    );

    // -----------------------------------------------------------------------
    // Random inputs
    // -----------------------------------------------------------------------

    // Lane words change mid-cycle, and valid is high three cycles in four.
    initial begin
        adc_data  = $urandom;
        adc_valid = 1'b0;
        scan_in   = 4'd0;
        forever begin
            @(negedge fclk[0]);
            adc_data  = $urandom;
            adc_valid = ($urandom % 4) != 0;
            scan_in   = $urandom;
        end
    end

    // -----------------------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------------------

    // rx_data and ring_out_data are data, and scan_out is shift data that
    // holds a functional flop's value in this mode.
    xprop_monitor #(.NAME("rx_valid"))       rx_valid_check       (core_clk, checking, rx_valid);
    xprop_monitor #(.NAME("rx_block_start")) rx_block_start_check (core_clk, checking, rx_block_start);
    xprop_monitor #(.NAME("rx_locked"))      rx_locked_check      (core_clk, checking, rx_locked);
    xprop_monitor #(.NAME("ring_out_valid")) ring_out_valid_check (ring_clk, checking, ring_out_valid);

    initial begin
        int failures;
        @(posedge done);
        failures = rx_valid_check.report()
                 + rx_block_start_check.report()
                 + rx_locked_check.report()
                 + ring_out_valid_check.report();
        $display("%s four-state reset run of dawlish_channel, %0d control outputs", failures == 0 ? "PASS" : "FAIL", 4);
        $finish;
    end

endmodule
