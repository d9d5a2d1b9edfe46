// ===========================================================================
// block_realigner.v : aligns the four channels to one block boundary
// ===========================================================================

module block_realigner (
    input  wire         clock,
    input  wire         reset_n,

    input  wire [159:0] rx_data,
    input  wire [3:0]   rx_valid,
    input  wire [3:0]   rx_block_start,
    input  wire [3:0]   rx_locked,

    output reg  [7:0]   sram_read_enable,
    output reg  [27:0]  sram_read_address,
    input  wire [319:0] sram_read_data,
    output wire [7:0]   sram_write_enable,
    output wire [27:0]  sram_write_address,
    output wire [163:0] sram_write_data,

    input  wire         buffer_space,
    output wire         buffer_request,
    output wire         word_valid,
    output wire [159:0] word_data,

    output wire [3:0]   status_locked,
    output wire [1:0]   status_state,
    output reg  [15:0]  status_dropped_blocks,
    output wire [31:0]  status_overflows
);

    localparam [1:0] STATE_WAIT   = 2'd0;
    localparam [1:0] STATE_READ   = 2'd1;
    localparam [1:0] STATE_FILL   = 2'd2;
    localparam [6:0] START_WINDOW = 7'd96;

    reg  [1:0] state;
    reg  [7:0] word_index;
    reg        read_started;
    reg        drop;

    // READ and FILL are single bits of the state code
    wire       waiting = (state == STATE_WAIT);
    wire       reading = state[0];
    wire       filling = state[1];

    // -----------------------------------------------------------------------
    // Partition outputs
    // -----------------------------------------------------------------------

    reg [159:0] rx_data_q;
    reg [3:0]   rx_valid_q;
    reg [3:0]   rx_start_q;
    reg [3:0]   rx_locked_q;

    always @(posedge clock) begin
        rx_data_q <= rx_data;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            rx_valid_q  <= 4'd0;
            rx_start_q  <= 4'd0;
            rx_locked_q <= 4'd0;
        end else begin
            rx_valid_q  <= rx_valid;
            rx_start_q  <= rx_block_start;
            rx_locked_q <= rx_locked;
        end
    end

    // -----------------------------------------------------------------------
    // Shared control terms
    // -----------------------------------------------------------------------

    wire [3:0] pending;
    wire [3:0] overflow;
    wire [3:0] channel_ready;
    wire [3:0] read_bank;
    wire [3:0] new_start = rx_valid_q & rx_start_q;

    // A start arriving in the matching cycle holds the match back one cycle,
    // so that the newer start is the one matched.
    wire all_locked = &rx_locked_q;
    wire match      = waiting & (&pending) & all_locked & !(|new_start);
    wire issue_read = reading & (&channel_ready) & buffer_space & !drop;
    wire issue_fill = filling & buffer_space;
    wire last_word  = (word_index == 8'd255);

    // A drop takes effect one cycle after its cause. No read is issued in
    // that cycle and the write side stays guarded, so a read still in flight
    // never meets a write once the guard is off.
    always @(posedge clock) begin
        if (!reset_n) begin
            drop <= 1'b0;
        end else begin
            drop <= reading & !drop & ((|overflow) | !all_locked);
        end
    end

    assign buffer_request = issue_read | issue_fill;

    // -----------------------------------------------------------------------
    // Channel columns
    // -----------------------------------------------------------------------

    // Two SRAMs per channel, bank on address bit 7
    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : channel

            reg  [7:0] write_pointer;
            reg  [7:0] read_pointer;
            reg  [8:0] count;
            reg  [7:0] base;
            reg  [6:0] age;
            reg        start_pending;
            reg  [7:0] overflow_count;

            wire read_in_flight = sram_read_enable[2 * c] | sram_read_enable[2 * c + 1];

            // In READ, count includes the word in the read address register,
            // which the SRAM has not read yet, so 256 is full and a read in
            // flight takes one more word from the margin.
            wire full        = count[8];
            wire accept      = rx_valid_q[c] & !overflow[c];
            wire start       = accept & rx_start_q[c];
            wire holds_three = (|count[8:2]) | (&count[1:0]);
            wire holds_four  = |count[8:2];

            assign overflow[c]      = rx_valid_q[c] & reading & full;
            assign pending[c]       = start_pending;
            assign read_bank[c]     = read_pointer[7];
            assign channel_ready[c] = (read_started & !read_in_flight) ? holds_three : holds_four;

            // Write port
            assign sram_write_enable[2 * c]             = accept & !write_pointer[7];
            assign sram_write_enable[2 * c + 1]         = accept & write_pointer[7];
            assign sram_write_address[7 * c + 6:7 * c]  = write_pointer[6:0];
            assign sram_write_data[41 * c + 40:41 * c]  = {rx_start_q[c], rx_data_q[40 * c + 39:40 * c]};

            always @(posedge clock) begin
                if (!reset_n) begin
                    write_pointer <= 8'd0;
                end else if (accept) begin
                    write_pointer <= write_pointer + 8'd1;
                end
            end

            // Fill count in READ, words since the pending start elsewhere
            always @(posedge clock) begin
                if (!reset_n) begin
                    count <= 9'd0;
                end else if (reading & !drop) begin
                    count <= count + {8'd0, accept} - {8'd0, read_in_flight};
                end else if (start) begin
                    count <= 9'd1;
                end else begin
                    count <= count + {8'd0, accept};
                end
            end

            // Pending block start
            always @(posedge clock) begin
                if (!reset_n) begin
                    start_pending <= 1'b0;
                end else if (start) begin
                    start_pending <= 1'b1;
                end else if (match | drop | !rx_locked_q[c] | (age == START_WINDOW)) begin
                    start_pending <= 1'b0;
                end
            end

            always @(posedge clock) begin
                if (!reset_n) begin
                    base <= 8'd0;
                end else if (start) begin
                    base <= write_pointer;
                end
            end

            always @(posedge clock) begin
                if (!reset_n) begin
                    age <= 7'd0;
                end else if (start) begin
                    age <= 7'd0;
                end else if (start_pending) begin
                    age <= age + 7'd1;
                end
            end

            // Read port
            always @(posedge clock) begin
                if (!reset_n) begin
                    read_pointer <= 8'd0;
                end else if (match) begin
                    read_pointer <= base;
                end else if (issue_read) begin
                    read_pointer <= read_pointer + 8'd1;
                end
            end

            always @(posedge clock) begin
                sram_read_address[7 * c + 6:7 * c] <= read_pointer[6:0];
            end

            always @(posedge clock) begin
                if (!reset_n) begin
                    sram_read_enable[2 * c]     <= 1'b0;
                    sram_read_enable[2 * c + 1] <= 1'b0;
                end else begin
                    sram_read_enable[2 * c]     <= issue_read & !read_pointer[7];
                    sram_read_enable[2 * c + 1] <= issue_read & read_pointer[7];
                end
            end

            // Overflow count
            always @(posedge clock) begin
                if (!reset_n) begin
                    overflow_count <= 8'd0;
                end else if (overflow[c] & !(&overflow_count)) begin
                    overflow_count <= overflow_count + 8'd1;
                end
            end

            assign status_overflows[8 * c + 7:8 * c] = overflow_count;

        end
    endgenerate

    // -----------------------------------------------------------------------
    // Block state
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            state <= STATE_WAIT;
        end else begin
            case (state)
                STATE_WAIT: begin
                    if (match) begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    if (drop) begin
                        state <= (word_index == 8'd0) ? STATE_WAIT : STATE_FILL;
                    end
                end
                STATE_FILL: begin
                    if (issue_fill & last_word) begin
                        state <= STATE_WAIT;
                    end
                end
                default: begin
                    state <= STATE_WAIT;
                end
            endcase
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            word_index <= 8'd0;
        end else if (match) begin
            word_index <= 8'd0;
        end else if (buffer_request) begin
            word_index <= word_index + 8'd1;
        end
    end

    // The first read of a matched block waits for four written words in
    // every channel, and later reads for three.
    always @(posedge clock) begin
        if (!reset_n) begin
            read_started <= 1'b0;
        end else if (match) begin
            read_started <= 1'b0;
        end else if (issue_read) begin
            read_started <= 1'b1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            status_dropped_blocks <= 16'd0;
        end else if (drop & !(&status_dropped_blocks)) begin
            status_dropped_blocks <= status_dropped_blocks + 16'd1;
        end
    end

    assign status_locked = rx_locked_q;
    assign status_state  = state;

    // -----------------------------------------------------------------------
    // Read pipeline
    // -----------------------------------------------------------------------

    reg       address_valid;
    reg       address_zero;
    reg [3:0] address_bank;
    reg       data_valid;
    reg       data_zero;
    reg [3:0] data_bank;

    always @(posedge clock) begin
        if (!reset_n) begin
            address_valid <= 1'b0;
            address_zero  <= 1'b0;
            address_bank  <= 4'd0;
            data_valid    <= 1'b0;
            data_zero     <= 1'b0;
            data_bank     <= 4'd0;
        end else begin
            address_valid <= buffer_request;
            address_zero  <= issue_fill;
            address_bank  <= read_bank;
            data_valid    <= address_valid;
            data_zero     <= address_zero;
            data_bank     <= address_bank;
        end
    end

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : word
            wire [39:0] low_bank  = sram_read_data[80 * w + 39:80 * w];
            wire [39:0] high_bank = sram_read_data[80 * w + 79:80 * w + 40];

            assign word_data[40 * w + 39:40 * w] = data_zero ? 40'd0 : (data_bank[w] ? high_bank : low_bank);
        end
    endgenerate

    assign word_valid = data_valid;

endmodule
