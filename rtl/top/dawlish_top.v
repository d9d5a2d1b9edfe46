// ===========================================================================
// dawlish_top.v : Dawlish-SYNC top with four channel partitions
// ===========================================================================

module dawlish_top (
    input  wire [31:0]  adc0_data,
    input  wire         adc0_valid,
    input  wire         fclk0,
    input  wire         fclk0_rst_n,
    input  wire [31:0]  adc1_data,
    input  wire         adc1_valid,
    input  wire         fclk1,
    input  wire         fclk1_rst_n,
    input  wire [31:0]  adc2_data,
    input  wire         adc2_valid,
    input  wire         fclk2,
    input  wire         fclk2_rst_n,
    input  wire [31:0]  adc3_data,
    input  wire         adc3_valid,
    input  wire         fclk3,
    input  wire         fclk3_rst_n,

    output wire [159:0] eq_data,
    output wire         eq_valid,
    input  wire         eq_ready,

    input  wire [255:0] tx_in_data,
    input  wire         tx_in_valid,
    output wire [255:0] tx_out_data,
    output wire         tx_out_valid,

    input  wire         ring_in_valid,
    input  wire [47:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [47:0]  ring_out_data,
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [17:0]  scan_in,
    output wire [17:0]  scan_out
);

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    wire core_clock;
    wire ring_clock;
    wire core_reset_n;
    wire ring_reset_n;

    clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_ring_clock_mux (
        .clk_func (ring_clk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (ring_clock)
    );

    reset_synchronizer u_core_reset (
        .clock       (core_clock),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    reset_synchronizer u_ring_reset (
        .clock       (ring_clock),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // -----------------------------------------------------------------------
    // Channel partitions
    // -----------------------------------------------------------------------

    wire [159:0] rx_data;
    wire [3:0]   rx_valid;
    wire [3:0]   rx_block_start;
    wire [3:0]   rx_locked;

    wire         ring0_valid;
    wire [47:0]  ring0_data;
    wire         ring1_valid;
    wire [47:0]  ring1_data;
    wire         ring2_valid;
    wire [47:0]  ring2_data;
    wire         ring3_valid;
    wire [47:0]  ring3_data;

    dawlish_channel u_channel0 (
        .adc_data       (adc0_data),
        .adc_valid      (adc0_valid),
        .fclk           (fclk0),
        .fclk_rst_n     (fclk0_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rx_data        (rx_data[39:0]),
        .rx_valid       (rx_valid[0]),
        .rx_block_start (rx_block_start[0]),
        .rx_locked      (rx_locked[0]),
        .node_id        (3'd1),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring0_valid),
        .ring_in_data   (ring0_data),
        .ring_out_valid (ring1_valid),
        .ring_out_data  (ring1_data)
    );

    dawlish_channel u_channel1 (
        .adc_data       (adc1_data),
        .adc_valid      (adc1_valid),
        .fclk           (fclk1),
        .fclk_rst_n     (fclk1_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rx_data        (rx_data[79:40]),
        .rx_valid       (rx_valid[1]),
        .rx_block_start (rx_block_start[1]),
        .rx_locked      (rx_locked[1]),
        .node_id        (3'd2),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring1_valid),
        .ring_in_data   (ring1_data),
        .ring_out_valid (ring2_valid),
        .ring_out_data  (ring2_data)
    );

    dawlish_channel u_channel2 (
        .adc_data       (adc2_data),
        .adc_valid      (adc2_valid),
        .fclk           (fclk2),
        .fclk_rst_n     (fclk2_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rx_data        (rx_data[119:80]),
        .rx_valid       (rx_valid[2]),
        .rx_block_start (rx_block_start[2]),
        .rx_locked      (rx_locked[2]),
        .node_id        (3'd3),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring2_valid),
        .ring_in_data   (ring2_data),
        .ring_out_valid (ring3_valid),
        .ring_out_data  (ring3_data)
    );

    dawlish_channel u_channel3 (
        .adc_data       (adc3_data),
        .adc_valid      (adc3_valid),
        .fclk           (fclk3),
        .fclk_rst_n     (fclk3_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .rx_data        (rx_data[159:120]),
        .rx_valid       (rx_valid[3]),
        .rx_block_start (rx_block_start[3]),
        .rx_locked      (rx_locked[3]),
        .node_id        (3'd4),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring3_valid),
        .ring_in_data   (ring3_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // -----------------------------------------------------------------------
    // Block realigner and SRAMs
    // -----------------------------------------------------------------------

    // Only bits 40:0 of an SRAM word are written, and bits 39:0 read back.
    localparam [63:0] WRITE_MASK = {23'd0, {41{1'b1}}};

    wire [7:0]   sram_read_enable;
    wire [27:0]  sram_read_address;
    wire [319:0] sram_read_data;
    wire [191:0] sram_spare_unused;
    wire [7:0]   sram_write_enable;
    wire [27:0]  sram_write_address;
    wire [163:0] sram_write_data;

    wire         buffer_space;
    wire         buffer_request;
    wire         word_valid;
    wire [159:0] word_data;

    wire [3:0]   status_locked;
    wire [1:0]   status_realign_state;
    wire [15:0]  status_dropped_blocks;
    wire [31:0]  status_overflows;

    block_realigner u_block_realigner (
        .clock                 (core_clock),
        .reset_n               (core_reset_n),
        .rx_data               (rx_data),
        .rx_valid              (rx_valid),
        .rx_block_start        (rx_block_start),
        .rx_locked             (rx_locked),
        .sram_read_enable      (sram_read_enable),
        .sram_read_address     (sram_read_address),
        .sram_read_data        (sram_read_data),
        .sram_write_enable     (sram_write_enable),
        .sram_write_address    (sram_write_address),
        .sram_write_data       (sram_write_data),
        .buffer_space          (buffer_space),
        .buffer_request        (buffer_request),
        .word_valid            (word_valid),
        .word_data             (word_data),
        .status_locked         (status_locked),
        .status_state          (status_realign_state),
        .status_dropped_blocks (status_dropped_blocks),
        .status_overflows      (status_overflows)
    );

    sram_128x64 u_sram0 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[0]),
        .read_address  (sram_read_address[6:0]),
        .read_data     ({sram_spare_unused[23:0], sram_read_data[39:0]}),
        .write_enable  (sram_write_enable[0]),
        .write_address (sram_write_address[6:0]),
        .write_data    ({23'd0, sram_write_data[40:0]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram1 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[1]),
        .read_address  (sram_read_address[6:0]),
        .read_data     ({sram_spare_unused[47:24], sram_read_data[79:40]}),
        .write_enable  (sram_write_enable[1]),
        .write_address (sram_write_address[6:0]),
        .write_data    ({23'd0, sram_write_data[40:0]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram2 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[2]),
        .read_address  (sram_read_address[13:7]),
        .read_data     ({sram_spare_unused[71:48], sram_read_data[119:80]}),
        .write_enable  (sram_write_enable[2]),
        .write_address (sram_write_address[13:7]),
        .write_data    ({23'd0, sram_write_data[81:41]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram3 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[3]),
        .read_address  (sram_read_address[13:7]),
        .read_data     ({sram_spare_unused[95:72], sram_read_data[159:120]}),
        .write_enable  (sram_write_enable[3]),
        .write_address (sram_write_address[13:7]),
        .write_data    ({23'd0, sram_write_data[81:41]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram4 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[4]),
        .read_address  (sram_read_address[20:14]),
        .read_data     ({sram_spare_unused[119:96], sram_read_data[199:160]}),
        .write_enable  (sram_write_enable[4]),
        .write_address (sram_write_address[20:14]),
        .write_data    ({23'd0, sram_write_data[122:82]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram5 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[5]),
        .read_address  (sram_read_address[20:14]),
        .read_data     ({sram_spare_unused[143:120], sram_read_data[239:200]}),
        .write_enable  (sram_write_enable[5]),
        .write_address (sram_write_address[20:14]),
        .write_data    ({23'd0, sram_write_data[122:82]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram6 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[6]),
        .read_address  (sram_read_address[27:21]),
        .read_data     ({sram_spare_unused[167:144], sram_read_data[279:240]}),
        .write_enable  (sram_write_enable[6]),
        .write_address (sram_write_address[27:21]),
        .write_data    ({23'd0, sram_write_data[163:123]}),
        .write_mask    (WRITE_MASK)
    );

    sram_128x64 u_sram7 (
        .clock         (core_clock),
        .read_enable   (sram_read_enable[7]),
        .read_address  (sram_read_address[27:21]),
        .read_data     ({sram_spare_unused[191:168], sram_read_data[319:280]}),
        .write_enable  (sram_write_enable[7]),
        .write_address (sram_write_address[27:21]),
        .write_data    ({23'd0, sram_write_data[163:123]}),
        .write_mask    (WRITE_MASK)
    );

    // -----------------------------------------------------------------------
    // Equalizer output
    // -----------------------------------------------------------------------

    output_buffer u_output_buffer (
        .clock      (core_clock),
        .reset_n    (core_reset_n),
        .request    (buffer_request),
        .space      (buffer_space),
        .word_valid (word_valid),
        .word_data  (word_data),
        .eq_data    (eq_data),
        .eq_valid   (eq_valid),
        .eq_ready   (eq_ready)
    );

    // -----------------------------------------------------------------------
    // Transmit pass-through
    // -----------------------------------------------------------------------

    pass_through u_pass_through (
        .clock       (core_clock),
        .reset_n     (core_reset_n),
        .scan_enable (scan_en),
        .in_data     (tx_in_data),
        .in_valid    (tx_in_valid),
        .out_data    (tx_out_data),
        .out_valid   (tx_out_valid)
    );

    // -----------------------------------------------------------------------
    // Ring node 0 and registers
    // -----------------------------------------------------------------------

    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_write_data;
    wire [31:0] access_read_data;
    wire        access_error;

    // Node 0 turns frames away for four cycles after its release, until every
    // partition's node is out of reset.
    ring_node #(
        .HOLDOFF_CYCLES (4)
    ) u_ring_node (
        .clock             (ring_clock),
        .reset_n           (ring_reset_n),
        .node_id           (3'd0),
        .in_valid          (ring_in_valid),
        .in_data           (ring_in_data),
        .out_valid         (ring0_valid),
        .out_data          (ring0_data),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    top_registers u_top_registers (
        .ring_clock            (ring_clock),
        .ring_reset_n          (ring_reset_n),
        .access_valid          (access_valid),
        .access_write          (access_write),
        .access_address        (access_address),
        .access_write_data     (access_write_data),
        .access_read_data      (access_read_data),
        .access_error          (access_error),
        .core_clock            (core_clock),
        .core_reset_n          (core_reset_n),
        .status_locked         (status_locked),
        .status_realign_state  (status_realign_state),
        .status_dropped_blocks (status_dropped_blocks),
        .status_overflows      (status_overflows)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // The top's two chains are stitched in the layout.
    wire [1:0] scan_in_unused = scan_in[17:16];

    assign scan_out[17:16] = 2'b00;

endmodule
