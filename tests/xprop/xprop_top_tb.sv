// ===========================================================================
// xprop_top_tb.sv : four-state reset bench of the top and partitions
// ===========================================================================

`timescale 1ns/1ps

module xprop_top_tb;

    logic         core_clk;
    logic [3:0]   fclk;
    logic         ring_clk;
    logic         resets_n;
    logic         checking;
    logic         done;
    logic         ring_in_valid;
    logic [47:0]  ring_in_data;
    logic [31:0]  adc_data [4];
    logic [3:0]   adc_valid;
    logic         eq_ready;
    logic [255:0] tx_in_data;
    logic         tx_in_valid;
    logic [17:0]  scan_in;

    logic [159:0] eq_data;
    logic         eq_valid;
    logic [255:0] tx_out_data;
    logic         tx_out_valid;
    logic         ring_out_valid;
    logic [47:0]  ring_out_data;
    logic [17:0]  scan_out;

    dawlish_top dut (
        .adc0_data      (adc_data[0]),
        .adc1_data      (adc_data[1]),
        .adc2_data      (adc_data[2]),
        .adc3_data      (adc_data[3]),
        .adc0_valid     (adc_valid[0]),
        .adc1_valid     (adc_valid[1]),
        .adc2_valid     (adc_valid[2]),
        .adc3_valid     (adc_valid[3]),
        .fclk0          (fclk[0]),
        .fclk1          (fclk[1]),
        .fclk2          (fclk[2]),
        .fclk3          (fclk[3]),
        .fclk0_rst_n    (resets_n),
        .fclk1_rst_n    (resets_n),
        .fclk2_rst_n    (resets_n),
        .fclk3_rst_n    (resets_n),
        .core_clk       (core_clk),
        .core_rst_n     (resets_n),
        .eq_data        (eq_data),
        .eq_valid       (eq_valid),
        .eq_ready       (eq_ready),
        .tx_in_data     (tx_in_data),
        .tx_in_valid    (tx_in_valid),
        .tx_out_data    (tx_out_data),
        .tx_out_valid   (tx_out_valid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (resets_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_clk       (1'b0),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    xprop_stimulus #(.LANES(4), .FIRST_NODE(1), .NODES(4)) stimulus (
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

    // Lane words change mid-cycle, and each valid is high three cycles in
    // four.
    for (genvar lane = 0; lane < 4; lane++) begin : lane_input
        initial begin
            adc_data[lane]  = $urandom;
            adc_valid[lane] = 1'b0;
            forever begin
                @(negedge fclk[lane]);
                adc_data[lane]  = $urandom;
                adc_valid[lane] = ($urandom % 4) != 0;
            end
        end
    end

    initial begin
        eq_ready    = 1'b0;
        tx_in_valid = 1'b0;
        tx_in_data  = '0;
        scan_in     = '0;
        forever begin
            @(negedge core_clk);
            eq_ready    = $urandom;
            tx_in_valid = $urandom;
            tx_in_data  = {8{$urandom}};
            scan_in     = $urandom;
        end
    end

    // -----------------------------------------------------------------------
    // Control outputs
    // -----------------------------------------------------------------------

    // The top's own control outputs, and each partition's as the top sees
    // them. eq_data, tx_out_data and ring_out_data are data, and scan_out
    // is shift data that holds a functional flop's value in this mode.
    xprop_monitor #(.NAME("eq_valid"))       eq_valid_check       (core_clk, checking, eq_valid);
    xprop_monitor #(.NAME("tx_out_valid"))   tx_out_valid_check   (core_clk, checking, tx_out_valid);
    xprop_monitor #(.NAME("ring_out_valid")) ring_out_valid_check (ring_clk, checking, ring_out_valid);

    xprop_monitor #(.NAME("u_channel0.rx_valid"))       channel0_valid_check  (core_clk, checking, dut.u_channel0.rx_valid);
    xprop_monitor #(.NAME("u_channel0.rx_block_start")) channel0_start_check  (core_clk, checking, dut.u_channel0.rx_block_start);
    xprop_monitor #(.NAME("u_channel0.rx_locked"))      channel0_locked_check (core_clk, checking, dut.u_channel0.rx_locked);
    xprop_monitor #(.NAME("u_channel0.ring_out_valid")) channel0_ring_check   (ring_clk, checking, dut.u_channel0.ring_out_valid);
    xprop_monitor #(.NAME("u_channel1.rx_valid"))       channel1_valid_check  (core_clk, checking, dut.u_channel1.rx_valid);
    xprop_monitor #(.NAME("u_channel1.rx_block_start")) channel1_start_check  (core_clk, checking, dut.u_channel1.rx_block_start);
    xprop_monitor #(.NAME("u_channel1.rx_locked"))      channel1_locked_check (core_clk, checking, dut.u_channel1.rx_locked);
    xprop_monitor #(.NAME("u_channel1.ring_out_valid")) channel1_ring_check   (ring_clk, checking, dut.u_channel1.ring_out_valid);
    xprop_monitor #(.NAME("u_channel2.rx_valid"))       channel2_valid_check  (core_clk, checking, dut.u_channel2.rx_valid);
    xprop_monitor #(.NAME("u_channel2.rx_block_start")) channel2_start_check  (core_clk, checking, dut.u_channel2.rx_block_start);
    xprop_monitor #(.NAME("u_channel2.rx_locked"))      channel2_locked_check (core_clk, checking, dut.u_channel2.rx_locked);
    xprop_monitor #(.NAME("u_channel2.ring_out_valid")) channel2_ring_check   (ring_clk, checking, dut.u_channel2.ring_out_valid);
    xprop_monitor #(.NAME("u_channel3.rx_valid"))       channel3_valid_check  (core_clk, checking, dut.u_channel3.rx_valid);
    xprop_monitor #(.NAME("u_channel3.rx_block_start")) channel3_start_check  (core_clk, checking, dut.u_channel3.rx_block_start);
    xprop_monitor #(.NAME("u_channel3.rx_locked"))      channel3_locked_check (core_clk, checking, dut.u_channel3.rx_locked);
    xprop_monitor #(.NAME("u_channel3.ring_out_valid")) channel3_ring_check   (ring_clk, checking, dut.u_channel3.ring_out_valid);

    initial begin
        int failures;
        @(posedge done);
        failures = eq_valid_check.report()
                 + tx_out_valid_check.report()
                 + ring_out_valid_check.report()
                 + channel0_valid_check.report()
                 + channel0_start_check.report()
                 + channel0_locked_check.report()
                 + channel0_ring_check.report()
                 + channel1_valid_check.report()
                 + channel1_start_check.report()
                 + channel1_locked_check.report()
                 + channel1_ring_check.report()
                 + channel2_valid_check.report()
                 + channel2_start_check.report()
                 + channel2_locked_check.report()
                 + channel2_ring_check.report()
                 + channel3_valid_check.report()
                 + channel3_start_check.report()
                 + channel3_locked_check.report()
                 + channel3_ring_check.report();
        $display("%s four-state reset run of dawlish_top, %0d control outputs", failures == 0 ? "PASS" : "FAIL", 19);
        $finish;
    end

endmodule
