// ===========================================================================
// channel_registers.v : channel register map, commit and snapshot
// ===========================================================================

module channel_registers (
    input  wire        ring_clock,
    input  wire        ring_reset_n,
    input  wire        access_valid,
    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [31:0] access_write_data,
    output reg  [31:0] access_read_data,
    output wire        access_error,

    input  wire        core_clock,
    input  wire        core_reset_n,
    output reg         setting_enable,
    output reg         setting_qpsk,
    output reg  [3:0]  setting_kp,
    output reg  [3:0]  setting_ki,
    output reg  [3:0]  setting_weak_limit,
    output reg  [15:0] setting_peak_threshold,
    output reg  [15:0] setting_gi_threshold,
    output reg         settings_loaded,

    input  wire [1:0]  status_state,
    input  wire        status_locked,
    input  wire [3:0]  status_weak_count,
    input  wire [23:0] status_frequency,
    input  wire [15:0] status_drops,
    input  wire [15:0] status_repeats,
    input  wire [15:0] status_lane_events,
    input  wire [15:0] status_track_entries
);

    // -----------------------------------------------------------------------
    // Register map
    // -----------------------------------------------------------------------

    localparam [9:0] ADDRESS_CONTROL   = 10'h000;
    localparam [9:0] ADDRESS_PEAK      = 10'h001;
    localparam [9:0] ADDRESS_GI        = 10'h002;
    localparam [9:0] ADDRESS_COMMIT    = 10'h004;
    localparam [9:0] ADDRESS_SNAPSHOT  = 10'h008;
    localparam [9:0] ADDRESS_CONTROL_C = 10'h010;
    localparam [9:0] ADDRESS_PEAK_C    = 10'h011;
    localparam [9:0] ADDRESS_GI_C      = 10'h012;
    localparam [9:0] ADDRESS_STATE     = 10'h020;
    localparam [9:0] ADDRESS_FREQUENCY = 10'h021;
    localparam [9:0] ADDRESS_MOVES     = 10'h022;
    localparam [9:0] ADDRESS_EVENTS    = 10'h023;

    localparam [3:0]  DEFAULT_KP        = 4'd6;
    localparam [3:0]  DEFAULT_KI        = 4'd5;
    localparam [3:0]  DEFAULT_WEAK      = 4'd4;
    localparam [15:0] DEFAULT_THRESHOLD = 16'h1000;

    // -----------------------------------------------------------------------
    // Paired resets
    // -----------------------------------------------------------------------

    wire ring_pair_reset_n;
    wire core_pair_reset_n;
    wire core_alive_seen;

    handshake_reset u_handshake_reset (
        .ring_clock        (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_pair_reset_n (ring_pair_reset_n),
        .core_alive_seen   (core_alive_seen),
        .core_clock        (core_clock),
        .core_reset_n      (core_reset_n),
        .core_pair_reset_n (core_pair_reset_n)
    );

    // -----------------------------------------------------------------------
    // Decode
    // -----------------------------------------------------------------------

    wire hit_control   = (access_address == ADDRESS_CONTROL);
    wire hit_peak      = (access_address == ADDRESS_PEAK);
    wire hit_gi        = (access_address == ADDRESS_GI);
    wire hit_commit    = (access_address == ADDRESS_COMMIT);
    wire hit_snapshot  = (access_address == ADDRESS_SNAPSHOT);
    wire hit_control_c = (access_address == ADDRESS_CONTROL_C);
    wire hit_peak_c    = (access_address == ADDRESS_PEAK_C);
    wire hit_gi_c      = (access_address == ADDRESS_GI_C);
    wire hit_state     = (access_address == ADDRESS_STATE);
    wire hit_frequency = (access_address == ADDRESS_FREQUENCY);
    wire hit_moves     = (access_address == ADDRESS_MOVES);
    wire hit_events    = (access_address == ADDRESS_EVENTS);

    wire hit_read_only = hit_control_c | hit_peak_c | hit_gi_c | hit_state | hit_frequency | hit_moves | hit_events;
    wire hit_known     = hit_control | hit_peak | hit_gi | hit_commit | hit_snapshot | hit_read_only;

    wire commit_in_flight;
    wire snapshot_refused;

    wire write = access_valid & access_write;

    assign access_error = access_valid & (~hit_known | (access_write & (hit_read_only | (hit_commit & commit_in_flight) | (hit_snapshot & snapshot_refused))));

    // -----------------------------------------------------------------------
    // Staging copy
    // -----------------------------------------------------------------------

    reg        staging_enable;
    reg        staging_qpsk;
    reg [3:0]  staging_kp;
    reg [3:0]  staging_ki;
    reg [3:0]  staging_weak_limit;
    reg [15:0] staging_peak_threshold;
    reg [15:0] staging_gi_threshold;

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            staging_enable         <= 1'b0;
            staging_qpsk           <= 1'b0;
            staging_kp             <= DEFAULT_KP;
            staging_ki             <= DEFAULT_KI;
            staging_weak_limit     <= DEFAULT_WEAK;
            staging_peak_threshold <= DEFAULT_THRESHOLD;
            staging_gi_threshold   <= DEFAULT_THRESHOLD;
        end else begin
            if (write && hit_control) begin
                staging_enable     <= access_write_data[0];
                staging_qpsk       <= access_write_data[1];
                staging_kp         <= access_write_data[7:4];
                staging_ki         <= access_write_data[11:8];
                staging_weak_limit <= access_write_data[15:12];
            end
            if (write && hit_peak) begin
                staging_peak_threshold <= access_write_data[15:0];
            end
            if (write && hit_gi) begin
                staging_gi_threshold <= access_write_data[15:0];
            end
        end
    end

    // -----------------------------------------------------------------------
    // Committed copy and transfer to core
    // -----------------------------------------------------------------------

    reg        committed_enable;
    reg        committed_qpsk;
    reg [3:0]  committed_kp;
    reg [3:0]  committed_ki;
    reg [3:0]  committed_weak_limit;
    reg [15:0] committed_peak_threshold;
    reg [15:0] committed_gi_threshold;
    reg        commit_wanted;
    reg        core_pending;
    wire       core_pending_seen;
    wire       commit_load;

    wire commit_accept = write & hit_commit & ~commit_in_flight;

    // One transfer serves a COMMIT, a deferred COMMIT and the core's own
    // request alike.
    wire commit_start = ring_pair_reset_n & ~commit_in_flight & (commit_accept | commit_wanted | core_pending_seen);

    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            committed_enable         <= 1'b0;
            committed_qpsk           <= 1'b0;
            committed_kp             <= DEFAULT_KP;
            committed_ki             <= DEFAULT_KI;
            committed_weak_limit     <= DEFAULT_WEAK;
            committed_peak_threshold <= DEFAULT_THRESHOLD;
            committed_gi_threshold   <= DEFAULT_THRESHOLD;
        end else if (commit_accept) begin
            committed_enable         <= staging_enable;
            committed_qpsk           <= staging_qpsk;
            committed_kp             <= staging_kp;
            committed_ki             <= staging_ki;
            committed_weak_limit     <= staging_weak_limit;
            committed_peak_threshold <= staging_peak_threshold;
            committed_gi_threshold   <= staging_gi_threshold;
        end
    end

    // A COMMIT that finds the pair in reset updates the committed copy and
    // waits here for the pair to run.
    always @(posedge ring_clock) begin
        if (!ring_reset_n) begin
            commit_wanted <= 1'b0;
        end else if (commit_start) begin
            commit_wanted <= 1'b0;
        end else if (commit_accept) begin
            commit_wanted <= 1'b1;
        end
    end

    bit_synchronizer u_pending_sync (
        .clock    (ring_clock),
        .reset_n  (ring_reset_n),
        .data_in  (core_pending),
        .data_out (core_pending_seen)
    );

    toggle_handshake u_commit_handshake (
        .source_clock             (ring_clock),
        .source_reset_n           (ring_reset_n),
        .source_pair_reset_n      (ring_pair_reset_n),
        .start                    (commit_start),
        .busy                     (commit_in_flight),
        .destination_clock        (core_clock),
        .destination_reset_n      (core_reset_n),
        .destination_pair_reset_n (core_pair_reset_n),
        .request                  (commit_load)
    );

    // -----------------------------------------------------------------------
    // Core copy
    // -----------------------------------------------------------------------

    // The request-pending flag is set by the core reset alone, so a ring
    // reset can delay the load but never lose it.
    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            core_pending <= 1'b1;
        end else if (commit_load) begin
            core_pending <= 1'b0;
        end
    end

    always @(posedge core_clock) begin
        if (!core_reset_n) begin
            setting_enable         <= 1'b0;
            setting_qpsk           <= 1'b0;
            setting_kp             <= DEFAULT_KP;
            setting_ki             <= DEFAULT_KI;
            setting_weak_limit     <= DEFAULT_WEAK;
            setting_peak_threshold <= DEFAULT_THRESHOLD;
            setting_gi_threshold   <= DEFAULT_THRESHOLD;
            settings_loaded        <= 1'b0;
        end else if (commit_load) begin
            setting_enable         <= committed_enable;
            setting_qpsk           <= committed_qpsk;
            setting_kp             <= committed_kp;
            setting_ki             <= committed_ki;
            setting_weak_limit     <= committed_weak_limit;
            setting_peak_threshold <= committed_peak_threshold;
            setting_gi_threshold   <= committed_gi_threshold;
            settings_loaded        <= 1'b1;
        end
    end

    // -----------------------------------------------------------------------
    // Status snapshot
    // -----------------------------------------------------------------------

    localparam STATUS_WIDTH = 95;

    wire                    snapshot_busy;
    wire                    snapshot_valid;
    wire [STATUS_WIDTH-1:0] held_status;

    wire [STATUS_WIDTH-1:0] status_word = {status_track_entries, status_lane_events, status_repeats, status_drops, status_frequency, status_weak_count, status_locked, status_state};

    status_snapshot #(
        .STATUS_WIDTH (STATUS_WIDTH)
    ) u_status_snapshot (
        .ring_clock        (ring_clock),
        .ring_reset_n      (ring_reset_n),
        .ring_pair_reset_n (ring_pair_reset_n),
        .core_alive_seen   (core_alive_seen),
        .take              (write & hit_snapshot),
        .refused           (snapshot_refused),
        .busy              (snapshot_busy),
        .valid             (snapshot_valid),
        .held_status       (held_status),
        .core_clock        (core_clock),
        .core_reset_n      (core_reset_n),
        .core_pair_reset_n (core_pair_reset_n),
        .status            (status_word)
    );

    wire [1:0]  held_state         = held_status[1:0];
    wire        held_locked        = held_status[2];
    wire [3:0]  held_weak_count    = held_status[6:3];
    wire [23:0] held_frequency     = held_status[30:7];
    wire [15:0] held_drops         = held_status[46:31];
    wire [15:0] held_repeats       = held_status[62:47];
    wire [15:0] held_lane_events   = held_status[78:63];
    wire [15:0] held_track_entries = held_status[94:79];

    // -----------------------------------------------------------------------
    // Read data
    // -----------------------------------------------------------------------

    always @(*) begin
        case (access_address)
            ADDRESS_CONTROL:   access_read_data = {16'd0, staging_weak_limit, staging_ki, staging_kp, 2'd0, staging_qpsk, staging_enable};
            ADDRESS_PEAK:      access_read_data = {16'd0, staging_peak_threshold};
            ADDRESS_GI:        access_read_data = {16'd0, staging_gi_threshold};
            ADDRESS_COMMIT:    access_read_data = {31'd0, commit_in_flight | commit_wanted};
            ADDRESS_SNAPSHOT:  access_read_data = {30'd0, snapshot_valid, snapshot_busy};
            ADDRESS_CONTROL_C: access_read_data = {16'd0, committed_weak_limit, committed_ki, committed_kp, 2'd0, committed_qpsk, committed_enable};
            ADDRESS_PEAK_C:    access_read_data = {16'd0, committed_peak_threshold};
            ADDRESS_GI_C:      access_read_data = {16'd0, committed_gi_threshold};
            ADDRESS_STATE:     access_read_data = {24'd0, held_weak_count, 1'b0, held_locked, held_state};
            ADDRESS_FREQUENCY: access_read_data = {8'd0, held_frequency};
            ADDRESS_MOVES:     access_read_data = {held_repeats, held_drops};
            ADDRESS_EVENTS:    access_read_data = {held_track_entries, held_lane_events};
            default:           access_read_data = 32'd0;
        endcase
    end

endmodule
