// ===========================================================================
// dawlish_channel.v : one receive channel partition
// ===========================================================================

module dawlish_channel (
    input  wire [31:0] adc_data,
    input  wire        adc_valid,
    input  wire        fclk,
    input  wire        fclk_rst_n,

    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [39:0] rx_data,
    output wire        rx_valid,
    output wire        rx_block_start,
    output wire        rx_locked,
    input  wire [2:0]  node_id,

    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data
);

    // -----------------------------------------------------------------------
    // Sizing
    // -----------------------------------------------------------------------

    localparam CORDIC_STAGES = 14;

    // -----------------------------------------------------------------------
    // Clocks and resets
    // -----------------------------------------------------------------------

    wire core_clock;
    wire fclk_clock;
    wire ring_clock;
    wire core_reset_n;
    wire fclk_reset_n;
    wire ring_reset_n;

    clock_mux u_core_clock_mux (
        .clk_func (core_clk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (core_clock)
    );

    clock_mux u_fclk_clock_mux (
        .clk_func (fclk),
        .clk_test (scan_clk),
        .select   (test_mode),
        .clk_out  (fclk_clock)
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

    reset_synchronizer u_fclk_reset (
        .clock       (fclk_clock),
        .reset_in_n  (fclk_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (fclk_reset_n)
    );

    reset_synchronizer u_ring_reset (
        .clock       (ring_clock),
        .reset_in_n  (ring_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (ring_reset_n)
    );

    // -----------------------------------------------------------------------
    // Committed settings and status
    // -----------------------------------------------------------------------

    wire        setting_enable;
    wire        setting_qpsk;
    wire [3:0]  setting_kp;
    wire [3:0]  setting_ki;
    wire [3:0]  setting_weak_limit;
    wire [15:0] setting_peak_threshold;
    wire [15:0] setting_gi_threshold;
    wire        settings_loaded;

    wire [1:0]  channel_state;
    wire [3:0]  weak_count;
    wire [15:0] drop_count;
    wire [15:0] repeat_count;
    wire [15:0] lane_event_count;
    wire [15:0] track_entry_count;

    // -----------------------------------------------------------------------
    // Lane FIFO
    // -----------------------------------------------------------------------

    wire [31:0] fifo_data;
    wire        fifo_valid;
    wire        fifo_ready;
    wire        lane_flushed;
    wire        lane_overflow;

    lane_fifo u_lane_fifo (
        .write_clock   (fclk_clock),
        .write_reset_n (fclk_reset_n),
        .adc_data      (adc_data),
        .adc_valid     (adc_valid),
        .read_clock    (core_clock),
        .read_reset_n  (core_reset_n),
        .read_data     (fifo_data),
        .read_valid    (fifo_valid),
        .read_ready    (fifo_ready),
        .flushed       (lane_flushed),
        .overflow      (lane_overflow)
    );

    // -----------------------------------------------------------------------
    // Aligner and rotator input register
    // -----------------------------------------------------------------------

    wire [31:0] pair_data;
    wire        advance;
    wire [15:0] pair_number;
    wire [7:0]  pair_position;
    wire        pair_tracked;

    wire        entry_arm;
    wire [15:0] entry_pair;
    wire        entry_drop;
    wire        track_cancel;
    wire        move_drop;
    wire        move_repeat;

    sample_aligner u_sample_aligner (
        .clock         (core_clock),
        .reset_n       (core_reset_n),
        .flush         (lane_flushed),
        .fifo_data     (fifo_data),
        .fifo_valid    (fifo_valid),
        .fifo_ready    (fifo_ready),
        .entry_arm     (entry_arm),
        .entry_pair    (entry_pair),
        .entry_drop    (entry_drop),
        .track_cancel  (track_cancel),
        .move_drop     (move_drop),
        .move_repeat   (move_repeat),
        .pair_data     (pair_data),
        .pair_valid    (advance),
        .pair_number   (pair_number),
        .pair_position (pair_position),
        .pair_tracked  (pair_tracked),
        .drop_count    (drop_count),
        .repeat_count  (repeat_count)
    );

    // -----------------------------------------------------------------------
    // Correlator and acquisition
    // -----------------------------------------------------------------------

    wire        searching;
    wire [14:0] ca0_i;
    wire [14:0] ca0_q;
    wire [14:0] ca1_i;
    wire [14:0] ca1_q;
    wire [14:0] cb0_i;
    wire [14:0] cb0_q;
    wire [14:0] cb1_i;
    wire [14:0] cb1_q;
    wire [15:0] ca0_magnitude;
    wire [15:0] ca1_magnitude;
    wire [15:0] cb0_magnitude;
    wire [15:0] cb1_magnitude;

    golay_correlator u_golay_correlator (
        .clock         (core_clock),
        .scan_enable   (scan_en),
        .advance       (advance),
        .searching     (searching),
        .pair_data     (pair_data),
        .ca0_i         (ca0_i),
        .ca0_q         (ca0_q),
        .ca1_i         (ca1_i),
        .ca1_q         (ca1_q),
        .cb0_i         (cb0_i),
        .cb0_q         (cb0_q),
        .cb1_i         (cb1_i),
        .cb1_q         (cb1_q),
        .ca0_magnitude (ca0_magnitude),
        .ca1_magnitude (ca1_magnitude),
        .cb0_magnitude (cb0_magnitude),
        .cb1_magnitude (cb1_magnitude)
    );

    wire        phase_load;
    wire [23:0] load_acc;
    wire [23:0] load_fw;
    wire        lock_lost;

    acquisition_control u_acquisition_control (
        .clock             (core_clock),
        .reset_n           (core_reset_n),
        .enable            (setting_enable),
        .settings_loaded   (settings_loaded),
        .peak_threshold    (setting_peak_threshold),
        .advance           (advance),
        .pair_number       (pair_number),
        .ca0_i             (ca0_i),
        .ca0_q             (ca0_q),
        .ca1_i             (ca1_i),
        .ca1_q             (ca1_q),
        .cb0_i             (cb0_i),
        .cb0_q             (cb0_q),
        .cb1_i             (cb1_i),
        .cb1_q             (cb1_q),
        .ca0_magnitude     (ca0_magnitude),
        .ca1_magnitude     (ca1_magnitude),
        .cb0_magnitude     (cb0_magnitude),
        .cb1_magnitude     (cb1_magnitude),
        .lane_flushed      (lane_flushed),
        .lane_overflow     (lane_overflow),
        .lock_lost         (lock_lost),
        .state             (channel_state),
        .searching         (searching),
        .entry_arm         (entry_arm),
        .entry_pair        (entry_pair),
        .entry_drop        (entry_drop),
        .track_cancel      (track_cancel),
        .phase_load        (phase_load),
        .load_acc          (load_acc),
        .load_fw           (load_fw),
        .lane_event_count  (lane_event_count),
        .track_entry_count (track_entry_count)
    );

    // -----------------------------------------------------------------------
    // Phase accumulator and rotators
    // -----------------------------------------------------------------------

    wire [23:0] phase;
    wire [23:0] frequency_word;
    wire [23:0] correction;
    wire [1:0]  quarter_turn;

    phase_accumulator u_phase_accumulator (
        .clock          (core_clock),
        .reset_n        (core_reset_n),
        .advance        (advance),
        .load           (phase_load),
        .load_acc       (load_acc),
        .load_fw        (load_fw),
        .correction     (correction),
        .quarter_turn   (quarter_turn),
        .phase          (phase),
        .frequency_word (frequency_word)
    );

    wire [8:0] rotator_tag;
    wire [9:0] rotated0_i;
    wire [9:0] rotated0_q;
    wire [9:0] rotated1_i;
    wire [9:0] rotated1_q;
    wire       rotated1_tag_unused;

    cordic_rotator #(
        .STAGES    (CORDIC_STAGES),
        .TAG_WIDTH (9)
    ) u_cordic_rotator0 (
        .clock        (core_clock),
        .scan_enable  (scan_en),
        .advance      (advance),
        .sample_i     (pair_data[7:0]),
        .sample_q     (pair_data[15:8]),
        .phase        (phase),
        .phase_offset (24'd0),
        .tag_in       ({pair_tracked, pair_position}),
        .rotated_i    (rotated0_i),
        .rotated_q    (rotated0_q),
        .tag_out      (rotator_tag)
    );

    cordic_rotator #(
        .STAGES    (CORDIC_STAGES),
        .TAG_WIDTH (1)
    ) u_cordic_rotator1 (
        .clock        (core_clock),
        .scan_enable  (scan_en),
        .advance      (advance),
        .sample_i     (pair_data[23:16]),
        .sample_q     (pair_data[31:24]),
        .phase        (phase),
        .phase_offset (frequency_word),
        .tag_in       (1'b0),
        .rotated_i    (rotated1_i),
        .rotated_q    (rotated1_q),
        .tag_out      (rotated1_tag_unused)
    );

    // -----------------------------------------------------------------------
    // Tracking loop, rx output and GI detector
    // -----------------------------------------------------------------------

    tracking_loop u_tracking_loop (
        .clock          (core_clock),
        .reset_n        (core_reset_n),
        .advance        (advance),
        .clear          (phase_load),
        .qpsk           (setting_qpsk),
        .kp             (setting_kp),
        .ki             (setting_ki),
        .tracking       (channel_state == 2'd3),
        .rotated0_i     (rotated0_i),
        .rotated0_q     (rotated0_q),
        .rotated1_i     (rotated1_i),
        .rotated1_q     (rotated1_q),
        .tag            (rotator_tag),
        .correction     (correction),
        .rx_data        (rx_data),
        .rx_valid       (rx_valid),
        .rx_block_start (rx_block_start),
        .rx_locked      (rx_locked)
    );

    guard_timing_detector u_guard_timing_detector (
        .clock        (core_clock),
        .reset_n      (core_reset_n),
        .scan_enable  (scan_en),
        .advance      (advance),
        .tracking     (channel_state == 2'd3),
        .entry        (phase_load),
        .gi_threshold (setting_gi_threshold),
        .weak_limit   (setting_weak_limit),
        .rotated0_i   (rotated0_i),
        .rotated0_q   (rotated0_q),
        .rotated1_i   (rotated1_i),
        .rotated1_q   (rotated1_q),
        .tag          (rotator_tag),
        .input_tag    ({pair_tracked, pair_position}),
        .move_drop    (move_drop),
        .move_repeat  (move_repeat),
        .lock_lost    (lock_lost),
        .weak_count   (weak_count),
        .quarter_turn (quarter_turn)
    );

    // -----------------------------------------------------------------------
    // Ring node and registers
    // -----------------------------------------------------------------------

    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_write_data;
    wire [31:0] access_read_data;
    wire        access_error;

    ring_node #(
        .HOLDOFF_CYCLES (0)
    ) u_ring_node (
        .clock             (ring_clock),
        .reset_n           (ring_reset_n),
        .node_id           (node_id),
        .in_valid          (ring_in_valid),
        .in_data           (ring_in_data),
        .out_valid         (ring_out_valid),
        .out_data          (ring_out_data),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_read_data  (access_read_data),
        .access_error      (access_error)
    );

    channel_registers u_channel_registers (
        .ring_clock             (ring_clock),
        .ring_reset_n           (ring_reset_n),
        .access_valid           (access_valid),
        .access_write           (access_write),
        .access_address         (access_address),
        .access_write_data      (access_write_data),
        .access_read_data       (access_read_data),
        .access_error           (access_error),
        .core_clock             (core_clock),
        .core_reset_n           (core_reset_n),
        .setting_enable         (setting_enable),
        .setting_qpsk           (setting_qpsk),
        .setting_kp             (setting_kp),
        .setting_ki             (setting_ki),
        .setting_weak_limit     (setting_weak_limit),
        .setting_peak_threshold (setting_peak_threshold),
        .setting_gi_threshold   (setting_gi_threshold),
        .settings_loaded        (settings_loaded),
        .status_state           (channel_state),
        .status_locked          (channel_state == 2'd3),
        .status_weak_count      (weak_count),
        .status_frequency       (frequency_word),
        .status_drops           (drop_count),
        .status_repeats         (repeat_count),
        .status_lane_events     (lane_event_count),
        .status_track_entries   (track_entry_count)
    );

    // -----------------------------------------------------------------------
    // Scan
    // -----------------------------------------------------------------------

    // Chains are stitched in the layout; the RTL only reserves the ports.
    assign scan_out = 4'b0000;

endmodule
