// ===========================================================================
// lane_fifo.v : ADC capture and Gray-pointer FIFO into core_clk
// ===========================================================================

module lane_fifo (
    input  wire        write_clock,
    input  wire        write_reset_n,
    input  wire [31:0] adc_data,
    input  wire        adc_valid,

    input  wire        read_clock,
    input  wire        read_reset_n,
    output wire [31:0] read_data,
    output wire        read_valid,
    input  wire        read_ready,
    output wire        flushed,
    output reg         overflow
);

    // Least number of cycles an alive flag stays low after its reset starts.
    // It covers the other side seeing the flag, clearing its pointers and
    // the cleared pointer coming back, so a short reset is safe as well.
    localparam HOLD_CYCLES = 12;

    reg                   write_alive;
    reg                   write_running;
    reg [HOLD_CYCLES-1:0] write_hold;
    wire                  read_alive_seen;

    reg                   read_alive;
    reg                   read_running;
    reg [HOLD_CYCLES-1:0] read_hold;
    wire                  write_alive_seen;

    reg  [3:0] write_pointer;
    reg  [3:0] write_gray;
    wire [3:0] write_gray_seen;
    reg  [3:0] read_pointer;
    reg  [3:0] read_gray;
    wire [3:0] read_gray_seen;

    reg [31:0] storage [0:7];

    // -----------------------------------------------------------------------
    // Capture flops at the pins
    // -----------------------------------------------------------------------

    reg [31:0] capture_data;
    reg        capture_valid;

    always @(posedge write_clock) begin
        capture_data <= adc_data;
    end

    always @(posedge write_clock) begin
        if (!write_reset_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= adc_valid;
        end
    end

    // -----------------------------------------------------------------------
    // Write side alive and running
    // -----------------------------------------------------------------------

    // The hold count runs through the reset on purpose and has no reset of
    // its own. It fills with ones from any start state.
    always @(posedge write_clock) begin
        if (write_alive) begin
            write_hold <= {HOLD_CYCLES{1'b0}};
        end else begin
            write_hold <= {write_hold[HOLD_CYCLES-2:0], 1'b1};
        end
    end

    wire write_alive_next = write_alive | write_hold[HOLD_CYCLES-1];

    always @(posedge write_clock) begin
        if (!write_reset_n) begin
            write_alive   <= 1'b0;
            write_running <= 1'b0;
        end else begin
            write_alive   <= write_alive_next;
            write_running <= write_alive_next & read_alive_seen;
        end
    end

    // Kept running through this side's own reset, so that the first cycle
    // after the release already sees the read side alive.
    bit_synchronizer u_read_alive_sync (
        .clock    (write_clock),
        .reset_n  (1'b1),
        .data_in  (read_alive),
        .data_out (read_alive_seen)
    );

    // -----------------------------------------------------------------------
    // Write pointer and storage
    // -----------------------------------------------------------------------

    wire full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

    wire write_enable = capture_valid & write_running & ~full;
    wire drop         = capture_valid & write_running & full;

    wire [3:0] write_pointer_next = write_pointer + 4'd1;

    // Pointers clear one cycle after the alive flag falls, so that the other
    // side never sees the jump to zero before it sees the flag.
    always @(posedge write_clock) begin
        if (!write_running) begin
            write_pointer <= 4'd0;
            write_gray    <= 4'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
        end
    end

    always @(posedge write_clock) begin
        if (write_enable) begin
            storage[write_pointer[2:0]] <= capture_data;
        end
    end

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : read_gray_sync
            bit_synchronizer u_sync (
                .clock    (write_clock),
                .reset_n  (write_reset_n),
                .data_in  (read_gray[bit_index]),
                .data_out (read_gray_seen[bit_index])
            );
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Overflow toggle
    // -----------------------------------------------------------------------

    // The toggle flips once for each run of dropped words, so its levels last
    // at least two write cycles and none is lost in the synchronizer.
    reg drop_last;
    reg overflow_toggle;

    always @(posedge write_clock) begin
        if (!write_running) begin
            drop_last       <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            drop_last <= drop;
            if (drop && !drop_last) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read side alive and running
    // -----------------------------------------------------------------------

    always @(posedge read_clock) begin
        if (read_alive) begin
            read_hold <= {HOLD_CYCLES{1'b0}};
        end else begin
            read_hold <= {read_hold[HOLD_CYCLES-2:0], 1'b1};
        end
    end

    wire read_alive_next = read_alive | read_hold[HOLD_CYCLES-1];

    always @(posedge read_clock) begin
        if (!read_reset_n) begin
            read_alive   <= 1'b0;
            read_running <= 1'b0;
        end else begin
            read_alive   <= read_alive_next;
            read_running <= read_alive_next & write_alive_seen;
        end
    end

    bit_synchronizer u_write_alive_sync (
        .clock    (read_clock),
        .reset_n  (1'b1),
        .data_in  (write_alive),
        .data_out (write_alive_seen)
    );

    assign flushed = ~read_running;

    // -----------------------------------------------------------------------
    // Read pointer
    // -----------------------------------------------------------------------

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : write_gray_sync
            bit_synchronizer u_sync (
                .clock    (read_clock),
                .reset_n  (read_reset_n),
                .data_in  (write_gray[bit_index]),
                .data_out (write_gray_seen[bit_index])
            );
        end
    endgenerate

    wire empty = (read_gray == write_gray_seen);

    assign read_valid = read_running & ~empty;
    assign read_data  = storage[read_pointer[2:0]];

    wire pop = read_valid & read_ready;

    wire [3:0] read_pointer_next = read_pointer + 4'd1;

    always @(posedge read_clock) begin
        if (!read_running) begin
            read_pointer <= 4'd0;
            read_gray    <= 4'd0;
        end else if (pop) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
        end
    end

    // -----------------------------------------------------------------------
    // Overflow into core_clk
    // -----------------------------------------------------------------------

    wire overflow_seen;
    reg  overflow_last;

    bit_synchronizer u_overflow_sync (
        .clock    (read_clock),
        .reset_n  (read_reset_n),
        .data_in  (overflow_toggle),
        .data_out (overflow_seen)
    );

    // A toggle that the write side clears at its flush arrives no earlier
    // than its alive flag, which masks it here.
    always @(posedge read_clock) begin
        if (!read_reset_n) begin
            overflow_last <= 1'b0;
            overflow      <= 1'b0;
        end else begin
            overflow_last <= overflow_seen;
            overflow      <= read_running & write_alive_seen & (overflow_seen ^ overflow_last);
        end
    end

endmodule
