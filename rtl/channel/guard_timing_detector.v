// ===========================================================================
// guard_timing_detector.v : GI correlation, timing moves and lock loss
// ===========================================================================

module guard_timing_detector (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        scan_enable,
    input  wire        advance,
    input  wire        tracking,
    input  wire        entry,
    input  wire [15:0] gi_threshold,
    input  wire [3:0]  weak_limit,
    input  wire [9:0]  rotated0_i,
    input  wire [9:0]  rotated0_q,
    input  wire [9:0]  rotated1_i,
    input  wire [9:0]  rotated1_q,
    input  wire [8:0]  tag,
    input  wire [8:0]  input_tag,
    output reg         move_drop,
    output reg         move_repeat,
    output wire        lock_lost,
    output reg  [3:0]  weak_count,
    output reg  [1:0]  quarter_turn
);

    // Ga64, symbol 0 in the top bit, a 1 for -1
    localparam [63:0] GA64 = 64'he414e4eb1bebe4eb;

    // -----------------------------------------------------------------------
    // Term of one sample in C(o)
    // -----------------------------------------------------------------------

    // The sample at symbol index n enters C(o) with Ga64(k) (-j)^k, k = n - o.
    // In the window (positions 255 and 0 to 36) k = 2p + s - o modulo 256 is
    // a valid index exactly when it is below 64.

    function [33:0] guard_term;
        input [9:0] sample_i;
        input [9:0] sample_q;
        input [7:0] index;
        reg   [16:0] source_i;
        reg   [16:0] source_q;
        reg          negate_i;
        reg          negate_q;
        begin
            source_i = index[0] ? {{7{sample_q[9]}}, sample_q} : {{7{sample_i[9]}}, sample_i};
            source_q = index[0] ? {{7{sample_i[9]}}, sample_i} : {{7{sample_q[9]}}, sample_q};
            negate_i = index[1] ^ GA64[63 - index[5:0]];
            negate_q = index[1] ^ index[0] ^ GA64[63 - index[5:0]];

            if (index[7:6] != 2'd0) begin
                guard_term = 34'd0;
            end else begin
                guard_term = {negate_i ? -source_i : source_i, negate_q ? -source_q : source_q};
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Window and clock
    // -----------------------------------------------------------------------

    wire       tracked;
    wire [7:0] position;
    wire       in_window;
    wire       window_clock;

    assign tracked   = tag[8];
    assign position  = tag[7:0];
    assign in_window = tracked && (position == 8'd255 || position <= 8'd36);

    clock_gate u_clock_gate (
        .clk_in      (clock),
        .enable      (advance && in_window),
        .test_enable (scan_enable),
        .clk_out     (window_clock)
    );

    // C(-1) takes z(-1) from position 255. Track whether the pair before a
    // block's position 0 carried it, because after a TRACK entry it did not.
    reg after_boundary;

    always @(posedge clock) begin
        if (!reset_n) begin
            after_boundary <= 1'b0;
        end else if (advance) begin
            after_boundary <= tracked && position == 8'd255;
        end
    end

    // -----------------------------------------------------------------------
    // Correlation at offsets -1, 0 and +1
    // -----------------------------------------------------------------------

    wire [7:0]  double_position;
    wire [33:0] early0;
    wire [33:0] early1;
    wire [33:0] on_time0;
    wire [33:0] on_time1;
    wire [33:0] late0;
    wire [33:0] late1;
    wire        restart_early;
    wire        restart;

    assign double_position = {position[6:0], 1'b0};
    assign early0          = guard_term(rotated0_i, rotated0_q, double_position + 8'd1);
    assign early1          = guard_term(rotated1_i, rotated1_q, double_position + 8'd2);
    assign on_time0        = guard_term(rotated0_i, rotated0_q, double_position);
    assign on_time1        = guard_term(rotated1_i, rotated1_q, double_position + 8'd1);
    assign late0           = guard_term(rotated0_i, rotated0_q, double_position - 8'd1);
    assign late1           = guard_term(rotated1_i, rotated1_q, double_position);
    assign restart_early   = position == 8'd255 || (position == 8'd0 && !after_boundary);
    assign restart         = position == 8'd0;

    reg [16:0] early_i;
    reg [16:0] early_q;
    reg [16:0] on_time_i;
    reg [16:0] on_time_q;
    reg [16:0] late_i;
    reg [16:0] late_q;

    always @(posedge window_clock) begin
        early_i   <= (restart_early ? 17'd0 : early_i) + early0[33:17] + early1[33:17];
        early_q   <= (restart_early ? 17'd0 : early_q) + early0[16:0] + early1[16:0];
        on_time_i <= (restart ? 17'd0 : on_time_i) + on_time0[33:17] + on_time1[33:17];
        on_time_q <= (restart ? 17'd0 : on_time_q) + on_time0[16:0] + on_time1[16:0];
        late_i    <= (restart ? 17'd0 : late_i) + late0[33:17] + late1[33:17];
        late_q    <= (restart ? 17'd0 : late_q) + late0[16:0] + late1[16:0];
    end

    // -----------------------------------------------------------------------
    // Magnitudes, positions 33 to 36
    // -----------------------------------------------------------------------

    // One magnitude unit serves the three offsets in turn: absolute values at
    // positions 33, 34 and 35, max + min / 2 one position later.

    reg [16:0] selected_i;
    reg [16:0] selected_q;

    always @(*) begin
        case (position[1:0])
            2'd1:    selected_i = early_i;
            2'd2:    selected_i = on_time_i;
            default: selected_i = late_i;
        endcase
    end

    always @(*) begin
        case (position[1:0])
            2'd1:    selected_q = early_q;
            2'd2:    selected_q = on_time_q;
            default: selected_q = late_q;
        endcase
    end

    // C stays within 64 x 511, so 16 bits hold its absolute values.
    reg [15:0] absolute_i;
    reg [15:0] absolute_q;
    reg        negative_i;
    reg        negative_q;

    always @(posedge window_clock) begin
        absolute_i <= selected_i[16] ? 16'd0 - selected_i[15:0] : selected_i[15:0];
        absolute_q <= selected_q[16] ? 16'd0 - selected_q[15:0] : selected_q[15:0];
        negative_i <= selected_i[16];
        negative_q <= selected_q[16];
    end

    wire [15:0] larger;
    wire [14:0] half_smaller;
    wire [15:0] magnitude;

    assign larger       = (absolute_i > absolute_q) ? absolute_i : absolute_q;
    assign half_smaller = (absolute_i > absolute_q) ? absolute_q[15:1] : absolute_i[15:1];
    assign magnitude    = larger + {1'b0, half_smaller};

    // quadrant, diagonals to the I axis
    wire [1:0] quadrant;

    assign quadrant = (absolute_q > absolute_i) ? {negative_q, 1'b1} : {negative_i, 1'b0};

    reg [15:0] magnitude_early;
    reg [15:0] magnitude_on_time;
    reg [15:0] magnitude_late;

    reg [1:0]  quadrant_early;
    reg [1:0]  quadrant_on_time;
    reg [1:0]  quadrant_late;

    always @(posedge window_clock) begin
        if (position == 8'd34) begin
            magnitude_early <= magnitude;
            quadrant_early  <= quadrant;
        end
        if (position == 8'd35) begin
            magnitude_on_time <= magnitude;
            quadrant_on_time  <= quadrant;
        end
        if (position == 8'd36) begin
            magnitude_late <= magnitude;
            quadrant_late  <= quadrant;
        end
    end

    // -----------------------------------------------------------------------
    // Decision at position 40
    // -----------------------------------------------------------------------

    wire       decide;
    wire       late;
    wire       early;
    wire       weak_block;
    wire [3:0] weak_next;

    assign decide     = advance && tracking && tracked && position == 8'd40;
    assign late       = magnitude_late > magnitude_on_time && magnitude_late >= magnitude_early;
    assign early      = !late && magnitude_early > magnitude_on_time;
    assign weak_block = magnitude_early < gi_threshold && magnitude_on_time < gi_threshold && magnitude_late < gi_threshold;
    assign weak_next  = (weak_count == 4'd15) ? 4'd15 : weak_count + 4'd1;

    // The weak limit ends TRACK at the deciding advance itself, so that no
    // later pair advances in TRACK whatever the lane's gaps.
    assign lock_lost = decide && weak_block && weak_limit != 4'd0 && weak_next >= weak_limit;

    always @(posedge clock) begin
        if (!reset_n) begin
            move_drop   <= 1'b0;
            move_repeat <= 1'b0;
        end else begin
            move_drop   <= decide && late;
            move_repeat <= decide && early;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            weak_count <= 4'd0;
        end else if (entry) begin
            weak_count <= 4'd0;
        end else if (decide) begin
            weak_count <= weak_block ? weak_next : 4'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Quarter turns of the phase
    // -----------------------------------------------------------------------

    // From a slip until the aligner's move at position 160 the loop's pi/2
    // removal is a quarter turn off. The decision turns the phase by the
    // winning quadrant less the move, and the moved pair turns it back.
    localparam [7:0] TURN_POSITION = 8'd157;

    wire [1:0] move_quarters;
    wire [1:0] winning_quadrant;
    wire [1:0] decision_turn;
    wire       move_point;
    reg  [1:0] move_turn;

    assign move_quarters    = late ? 2'd1 : (early ? 2'd3 : 2'd0);
    assign winning_quadrant = late ? quadrant_late : (early ? quadrant_early : quadrant_on_time);
    assign decision_turn    = (weak_block ? 2'd0 : winning_quadrant) - move_quarters;
    assign move_point       = input_tag[8] && input_tag[7:0] == TURN_POSITION;

    always @(posedge clock) begin
        if (!reset_n) begin
            move_turn <= 2'd0;
        end else if (decide) begin
            move_turn <= move_quarters;
        end
    end

    // The turn passes the step register and then the accumulator, so it is
    // loaded three pairs ahead of the moved pair.
    always @(posedge clock) begin
        if (!reset_n) begin
            quarter_turn <= 2'd0;
        end else if (advance) begin
            quarter_turn <= decide ? decision_turn : (move_point ? move_turn : 2'd0);
        end
    end

endmodule
