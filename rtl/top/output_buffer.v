// ===========================================================================
// output_buffer.v : four-entry equalizer output with valid/ready
// ===========================================================================

module output_buffer (
    input  wire         clock,
    input  wire         reset_n,

    input  wire         request,
    output wire         space,
    input  wire         word_valid,
    input  wire [159:0] word_data,

    output reg  [159:0] eq_data,
    output reg          eq_valid,
    input  wire         eq_ready
);

    // -----------------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------------

    // A request holds an entry from its issue until its word is taken. The
    // take is seen through a register, so four entries cover that cycle and
    // the SRAM read at one word per cycle.
    reg [2:0] outstanding;
    reg       taken;

    assign space = !outstanding[2] | taken;

    always @(posedge clock) begin
        if (!reset_n) begin
            taken <= 1'b0;
        end else begin
            taken <= eq_valid & eq_ready;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            outstanding <= 3'd0;
        end else if (request & !taken) begin
            outstanding <= outstanding + 3'd1;
        end else if (!request & taken) begin
            outstanding <= outstanding - 3'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Queue behind the output register
    // -----------------------------------------------------------------------

    reg [159:0] entry0;
    reg [159:0] entry1;
    reg [159:0] entry2;
    reg [1:0]   head;
    reg [1:0]   tail;
    reg [1:0]   queued;

    wire         queue_empty = (queued == 2'd0);
    wire [159:0] head_word   = (head == 2'd0) ? entry0 : ((head == 2'd1) ? entry1 : entry2);
    wire [159:0] next_word   = queue_empty ? word_data : head_word;
    wire         next_valid  = !queue_empty | word_valid;

    wire load = eq_ready | !eq_valid;
    wire pop  = load & !queue_empty;
    wire push = word_valid & !(load & queue_empty);

    // An arriving word is always written at the tail, without eq_ready. The
    // tail moves only when the word stays in the queue.
    always @(posedge clock) begin
        if (word_valid & (tail == 2'd0)) begin
            entry0 <= word_data;
        end
    end

    always @(posedge clock) begin
        if (word_valid & (tail == 2'd1)) begin
            entry1 <= word_data;
        end
    end

    always @(posedge clock) begin
        if (word_valid & (tail == 2'd2)) begin
            entry2 <= word_data;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            head <= 2'd0;
        end else if (pop) begin
            head <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            tail <= 2'd0;
        end else if (push) begin
            tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
        end
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            queued <= 2'd0;
        end else if (push & !pop) begin
            queued <= queued + 2'd1;
        end else if (pop & !push) begin
            queued <= queued - 2'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    // eq_ready arrives late in the cycle. Both outcomes are prepared from
    // flops, and eq_ready only selects between them at the register input.
    wire [159:0] ready_word    = next_valid ? next_word : eq_data;
    wire [159:0] waiting_word  = (!eq_valid & next_valid) ? next_word : eq_data;
    wire         ready_valid   = next_valid;
    wire         waiting_valid = eq_valid | next_valid;

    always @(posedge clock) begin
        eq_data <= eq_ready ? ready_word : waiting_word;
    end

    always @(posedge clock) begin
        if (!reset_n) begin
            eq_valid <= 1'b0;
        end else begin
            eq_valid <= eq_ready ? ready_valid : waiting_valid;
        end
    end

endmodule
