// ===========================================================================
// sample_aligner.v : sample holdover, timing moves, rotator input register
// ===========================================================================

module sample_aligner (
    input  wire        clock,
    input  wire        reset_n,
    input  wire        flush,

    input  wire [31:0] fifo_data,
    input  wire        fifo_valid,
    output wire        fifo_ready,

    input  wire        entry_arm,
    input  wire [15:0] entry_pair,
    input  wire        entry_drop,
    input  wire        track_cancel,
    input  wire        move_drop,
    input  wire        move_repeat,

    output reg  [31:0] pair_data,
    output reg         pair_valid,
    output reg  [15:0] pair_number,
    output reg  [7:0]  pair_position,
    output reg         pair_tracked,
    output reg  [15:0] drop_count,
    output reg  [15:0] repeat_count
);

    // -----------------------------------------------------------------------
    // State
    // -----------------------------------------------------------------------

    localparam [7:0] MOVE_POSITION = 8'd160;

    reg [15:0] held0;
    reg [15:0] held1;
    reg [1:0]  held_count;

    reg        tracking;
    reg        entry_armed;
    reg [15:0] entry_previous;
    reg        entry_with_drop;
    reg [3:0]  pending_moves;

    // -----------------------------------------------------------------------
    // Move of the next pair
    // -----------------------------------------------------------------------

    wire entry_due = entry_armed & ~track_cancel & (pair_number == entry_previous);

    wire move_due = tracking & ~track_cancel & ~entry_due & (pending_moves != 4'd0) & (pair_position == MOVE_POSITION - 8'd1);

    wire move_is_drop   = move_due & ~pending_moves[3];
    wire move_is_repeat = move_due & pending_moves[3];

    wire build_drop   = (entry_due & entry_with_drop) | move_is_drop;
    wire build_repeat = move_is_repeat;

    // -----------------------------------------------------------------------
    // Sample stream
    // -----------------------------------------------------------------------

    // A drop takes a word with two samples still held, because it discards
    // one of them before the pair is built.
    assign fifo_ready = reset_n & ~flush & (~held_count[1] | build_drop);

    wire pop = fifo_valid & fifo_ready;

    wire [15:0] word0 = fifo_data[15:0];
    wire [15:0] word1 = fifo_data[31:16];

    wire [2:0] available = {1'b0, held_count} + {pop, 1'b0};

    wire [15:0] stream0 = (held_count != 2'd0) ? held0 : word0;
    wire [15:0] stream1 = held_count[1] ? held1 : (held_count[0] ? word0 : word1);
    wire [15:0] stream2 = held_count[1] ? word0 : word1;

    wire [1:0] needed = build_drop ? 2'd3 : (build_repeat ? 2'd1 : 2'd2);

    wire build = ~flush & (available >= {1'b0, needed});

    wire [1:0] consumed  = build ? needed : 2'd0;
    wire [1:0] remaining = available[1:0] - consumed;

    // -----------------------------------------------------------------------
    // Pair selection
    // -----------------------------------------------------------------------

    reg [31:0] next_pair;

    always @(*) begin
        if (build_drop)
            next_pair = {stream2, stream1};
        else if (build_repeat)
            next_pair = {stream0, pair_data[31:16]};
        else
            next_pair = {stream1, stream0};
    end

    // -----------------------------------------------------------------------
    // Pending moves
    // -----------------------------------------------------------------------

    wire signed [5:0] pending_wide = {{2{pending_moves[3]}}, pending_moves};
    wire signed [5:0] move_added   = {5'd0, move_drop} - {5'd0, move_repeat};
    wire signed [5:0] move_applied = {{5{move_is_repeat}}, move_is_drop | move_is_repeat};

    wire signed [5:0] pending_update = pending_wide + move_added - (build ? move_applied : 6'sd0);

    reg [3:0] pending_next;

    always @(*) begin
        if (pending_update > 6'sd7)
            pending_next = 4'd7;
        else if (pending_update < -6'sd8)
            pending_next = 4'b1000;
        else
            pending_next = pending_update[3:0];
    end

    // -----------------------------------------------------------------------
    // Held samples
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (pop) begin
            held0 <= remaining[1] ? word0 : word1;
            held1 <= word1;
        end else if (build) begin
            held0 <= held1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            held_count <= 2'd0;
        end else if (flush) begin
            held_count <= 2'd0;
        end else begin
            held_count <= remaining;
        end
    end

    // -----------------------------------------------------------------------
    // Rotator input register
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (build) begin
            pair_data <= next_pair;
        end
    end

    // The first pair after reset must be number 0, so the count starts at
    // all ones.
    always @(posedge clock) begin
        if (!reset_n) begin
            pair_valid    <= 1'b0;
            pair_number   <= 16'hffff;
            pair_position <= 8'd0;
            pair_tracked  <= 1'b0;
        end else begin
            pair_valid <= build;
            if (build) begin
                pair_number   <= pair_number + 16'd1;
                pair_position <= entry_due ? 8'd0 : pair_position + 8'd1;
                pair_tracked  <= entry_due | (tracking & ~track_cancel);
            end
        end
    end

    // -----------------------------------------------------------------------
    // Entry and tracking
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            tracking    <= 1'b0;
            entry_armed <= 1'b0;
        end else if (track_cancel) begin
            tracking    <= 1'b0;
            entry_armed <= 1'b0;
        end else if (entry_arm) begin
            entry_armed <= 1'b1;
        end else if (entry_due & build) begin
            tracking    <= 1'b1;
            entry_armed <= 1'b0;
        end
    end

    always @(posedge clock) begin
        if (entry_arm) begin
            entry_previous  <= entry_pair - 16'd1;
            entry_with_drop <= entry_drop;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            pending_moves <= 4'd0;
        end else if (flush | track_cancel) begin
            pending_moves <= 4'd0;
        end else begin
            pending_moves <= pending_next;
        end
    end

    // -----------------------------------------------------------------------
    // Move counts
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            drop_count   <= 16'd0;
            repeat_count <= 16'd0;
        end else if (build) begin
            if (move_is_drop & (drop_count != 16'hffff))
                drop_count <= drop_count + 16'd1;
            if (move_is_repeat & (repeat_count != 16'hffff))
                repeat_count <= repeat_count + 16'd1;
        end
    end

endmodule
