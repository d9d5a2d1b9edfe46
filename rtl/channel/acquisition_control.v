// ===========================================================================
// acquisition_control.v : channel states, peaks, marker and TRACK entry
// ===========================================================================

module acquisition_control (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        enable,
    input  wire        settings_loaded,
    input  wire [15:0] peak_threshold,

    input  wire        advance,
    input  wire [15:0] pair_number,

    input  wire [14:0] ca0_i,
    input  wire [14:0] ca0_q,
    input  wire [14:0] ca1_i,
    input  wire [14:0] ca1_q,
    input  wire [14:0] cb0_i,
    input  wire [14:0] cb0_q,
    input  wire [14:0] cb1_i,
    input  wire [14:0] cb1_q,
    input  wire [15:0] ca0_magnitude,
    input  wire [15:0] ca1_magnitude,
    input  wire [15:0] cb0_magnitude,
    input  wire [15:0] cb1_magnitude,

    input  wire        lane_flushed,
    input  wire        lane_overflow,
    input  wire        lock_lost,

    output reg  [1:0]  state,
    output wire        searching,
    output reg         entry_arm,
    output reg  [15:0] entry_pair,
    output reg         entry_drop,
    output reg         track_cancel,
    output wire        phase_load,
    output reg  [23:0] load_acc,
    output reg  [23:0] load_fw,
    output reg  [15:0] lane_event_count,
    output reg  [15:0] track_entry_count
);

    // -----------------------------------------------------------------------
    // Constants
    // -----------------------------------------------------------------------

    localparam [1:0]  IDLE    = 2'd0;
    localparam [1:0]  SEARCH  = 2'd1;
    localparam [1:0]  ACQUIRE = 2'd2;
    localparam [1:0]  TRACK   = 2'd3;

    // The correlator shows pair m - 8 in the advance cycle of pair m, so the
    // 64 blanked pairs take 72 advances at its outputs.
    localparam [6:0]  BLANK_ADVANCES  = 7'd72;

    localparam [8:0]  PEAK_SPACING    = 9'd63;
    localparam [8:0]  ENTRY_SPACING   = 9'd246;
    localparam [15:0] BOUNDARY_OFFSET = 16'd248;
    localparam [8:0]  GAP_LIMIT       = 9'd256;
    localparam [2:0]  PEAKS_NEEDED    = 3'd5;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    reg [6:0]  blank_count;
    reg        window_open;
    reg [3:0]  window_left;
    reg [15:0] best_magnitude;
    reg        peak_phase;
    reg [2:0]  peak_count;
    reg [8:0]  expect_count;
    reg        marker_seen;
    reg        armed;
    reg [8:0]  gap_count;
    reg        flushed_before;

    reg [15:0] previous_angle;
    reg [15:0] difference1;
    reg [15:0] difference2;
    reg [15:0] difference3;
    reg [15:0] difference4;

    wire        cordic_done;
    wire [15:0] cordic_angle;

    // -----------------------------------------------------------------------
    // State conditions
    // -----------------------------------------------------------------------

    wire in_idle    = (state == IDLE);
    wire in_search  = (state == SEARCH);
    wire in_acquire = (state == ACQUIRE);
    wire in_track   = (state == TRACK);

    assign searching = in_search | in_acquire;

    wire lane_event  = lane_flushed | lane_overflow;
    wire gap_expired = ~advance & (gap_count == GAP_LIMIT);

    wire go_idle      = ~enable & ~in_idle;
    wire start_search = in_idle & enable & settings_loaded;
    wire restart      = ~in_idle & (lane_event | (in_track & (lock_lost | gap_expired)));

    // -----------------------------------------------------------------------
    // First peak window
    // -----------------------------------------------------------------------

    wire examine_search = in_search & advance & (blank_count == BLANK_ADVANCES);

    wire hit0 = (ca0_magnitude >= peak_threshold);
    wire hit1 = (ca1_magnitude >= peak_threshold);

    wire window_active = window_open | hit0 | hit1;
    wire phase1_inside = window_open ? (window_left != 4'd1) : (hit0 | hit1);

    wire [3:0] window_after = window_open ? window_left - (phase1_inside ? 4'd2 : 4'd1) : (hit0 ? 4'd6 : 4'd7);

    wire phase1_over_phase0 = (ca1_magnitude > ca0_magnitude);
    wire phase1_over_best   = (ca1_magnitude > best_magnitude);
    wire phase0_over_best   = (ca0_magnitude > best_magnitude);

    wire take0 = window_open ? phase0_over_best : hit0;
    wire take1 = phase1_inside & ((~window_open & ~hit0) | (take0 ? phase1_over_phase0 : phase1_over_best));

    wire search_take  = examine_search & (take0 | take1);
    wire window_close = examine_search & window_active & (window_after == 4'd0);

    // -----------------------------------------------------------------------
    // Expected peak and marker
    // -----------------------------------------------------------------------

    wire examine_acquire = in_acquire & advance & ~marker_seen & (expect_count == 9'd0);

    wire [15:0] expected_ca = peak_phase ? ca1_magnitude : ca0_magnitude;
    wire [15:0] expected_cb = peak_phase ? cb1_magnitude : cb0_magnitude;

    wire is_marker = (expected_cb >= peak_threshold) & (expected_cb > expected_ca);
    wire is_peak   = ~is_marker & (expected_ca >= peak_threshold);

    wire marker_accept = examine_acquire & is_marker & (peak_count == PEAKS_NEEDED);
    wire peak_accept   = examine_acquire & is_peak;
    wire acquire_fail  = examine_acquire & ~marker_accept & ~peak_accept;

    assign phase_load = in_acquire & armed & advance & (expect_count == 9'd0) & enable & ~lane_event;

    wire search_entry = ~go_idle & (start_search | restart | acquire_fail);
    wire clear_flags  = go_idle | search_entry;

    // -----------------------------------------------------------------------
    // Channel state
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            state <= IDLE;
        end else if (go_idle) begin
            state <= IDLE;
        end else if (search_entry) begin
            state <= SEARCH;
        end else if (window_close) begin
            state <= ACQUIRE;
        end else if (phase_load) begin
            state <= TRACK;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            track_cancel <= 1'b0;
        end else begin
            track_cancel <= clear_flags & (in_track | armed);
        end
    end

    // -----------------------------------------------------------------------
    // Blanking and window
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            blank_count <= 7'd0;
        end else if (clear_flags) begin
            blank_count <= 7'd0;
        end else if (in_search & advance & (blank_count != BLANK_ADVANCES)) begin
            blank_count <= blank_count + 7'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            window_open <= 1'b0;
            window_left <= 4'd0;
        end else if (clear_flags) begin
            window_open <= 1'b0;
            window_left <= 4'd0;
        end else if (examine_search & window_active) begin
            window_open <= (window_after != 4'd0);
            window_left <= window_after;
        end
    end

    always @(posedge clock) begin
        if (search_take) begin
            best_magnitude <= take1 ? ca1_magnitude : ca0_magnitude;
        end
    end

    // -----------------------------------------------------------------------
    // Peak tracking
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            peak_phase <= 1'b0;
        end else if (search_take) begin
            peak_phase <= take1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            peak_count <= 3'd0;
        end else if (clear_flags) begin
            peak_count <= 3'd0;
        end else if (window_close) begin
            peak_count <= 3'd1;
        end else if (peak_accept & (peak_count != PEAKS_NEEDED)) begin
            peak_count <= peak_count + 3'd1;
        end
    end

    // One count serves both waits: 64 advances to the next expected peak,
    // and after the marker the advances up to pair m_b - 1.
    always @(posedge clock) begin
        if (!reset_n) begin
            expect_count <= 9'd0;
        end else if (search_take | peak_accept) begin
            expect_count <= PEAK_SPACING;
        end else if (marker_accept) begin
            expect_count <= ENTRY_SPACING + {8'd0, peak_phase};
        end else if (advance & (expect_count != 9'd0)) begin
            expect_count <= expect_count - 9'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            marker_seen <= 1'b0;
            armed       <= 1'b0;
            entry_arm   <= 1'b0;
        end else if (clear_flags | phase_load) begin
            marker_seen <= 1'b0;
            armed       <= 1'b0;
            entry_arm   <= 1'b0;
        end else begin
            if (marker_accept)
                marker_seen <= 1'b1;
            if (cordic_done & marker_seen)
                armed <= 1'b1;
            entry_arm <= cordic_done & marker_seen;
        end
    end

    // -----------------------------------------------------------------------
    // Angles
    // -----------------------------------------------------------------------

    wire select_phase1 = in_search ? take1 : peak_phase;
    wire select_cb     = in_acquire & is_marker;

    wire [14:0] chosen_ca_i = select_phase1 ? ca1_i : ca0_i;
    wire [14:0] chosen_ca_q = select_phase1 ? ca1_q : ca0_q;
    wire [14:0] chosen_cb_i = select_phase1 ? cb1_i : cb0_i;
    wire [14:0] chosen_cb_q = select_phase1 ? cb1_q : cb0_q;

    vectoring_cordic u_vectoring_cordic (
        .clock   (clock),
        .reset_n (reset_n),
        .load    (search_take | peak_accept | marker_accept),
        .start   (window_close | peak_accept | marker_accept),
        .cancel  (clear_flags),
        .value_i (select_cb ? chosen_cb_i : chosen_ca_i),
        .value_q (select_cb ? chosen_cb_q : chosen_ca_q),
        .done    (cordic_done),
        .angle   (cordic_angle)
    );

    always @(posedge clock) begin
        if (cordic_done & ~marker_seen) begin
            previous_angle <= cordic_angle;
            difference1    <= cordic_angle - previous_angle;
            difference2    <= difference1;
            difference3    <= difference2;
            difference4    <= difference3;
        end
    end

    // -----------------------------------------------------------------------
    // Coarse frequency and phase
    // -----------------------------------------------------------------------

    wire [17:0] difference_sum = {{2{difference1[15]}}, difference1}
                               + {{2{difference2[15]}}, difference2}
                               + {{2{difference3[15]}}, difference3}
                               + {{2{difference4[15]}}, difference4};

    wire signed [23:0] difference_total = $signed({{6{difference_sum[17]}}, difference_sum});

    always @(posedge clock) begin
        if (marker_accept) begin
            load_fw <= difference_total >>> 1;
        end
    end

    // 576.5 fw from the marker's window center to the boundary sample
    wire [23:0] boundary_phase = {cordic_angle, 8'd0}
                               + {load_fw[14:0], 9'd0}
                               + {load_fw[17:0], 6'd0}
                               + {load_fw[23], load_fw[23:1]};

    always @(posedge clock) begin
        if (cordic_done & marker_seen) begin
            load_acc <= boundary_phase;
        end
    end

    // -----------------------------------------------------------------------
    // Boundary pair
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (marker_accept) begin
            entry_pair <= pair_number + BOUNDARY_OFFSET + {15'd0, peak_phase};
            entry_drop <= ~peak_phase;
        end
    end

    // -----------------------------------------------------------------------
    // Gap watch and counts
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            gap_count <= 9'd0;
        end else if (phase_load | advance) begin
            gap_count <= 9'd0;
        end else if (in_track & (gap_count != GAP_LIMIT)) begin
            gap_count <= gap_count + 9'd1;
        end
    end

    wire [1:0] lane_events_now = {1'b0, lane_flushed & ~flushed_before} + {1'b0, lane_overflow};

    wire [16:0] lane_event_sum = {1'b0, lane_event_count} + {15'd0, lane_events_now};

    always @(posedge clock) begin
        if (!reset_n) begin
            flushed_before    <= 1'b0;
            lane_event_count  <= 16'd0;
            track_entry_count <= 16'd0;
        end else begin
            flushed_before   <= lane_flushed;
            lane_event_count <= lane_event_sum[16] ? 16'hffff : lane_event_sum[15:0];
            if (phase_load & (track_entry_count != 16'hffff))
                track_entry_count <= track_entry_count + 16'd1;
        end
    end

endmodule
