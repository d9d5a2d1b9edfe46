// ===========================================================================
// ring_node.v : register ring node with input and output registers
// ===========================================================================

module ring_node #(
    parameter [3:0] HOLDOFF_CYCLES = 4'd0
) (
    input  wire        clock,
    input  wire        reset_n,
    input  wire [2:0]  node_id,

    input  wire        in_valid,
    input  wire [47:0] in_data,
    output reg         out_valid,
    output reg  [47:0] out_data,

    output wire        access_valid,
    output wire        access_write,
    output wire [9:0]  access_address,
    output wire [31:0] access_write_data,
    input  wire [31:0] access_read_data,
    input  wire        access_error
);

    // -----------------------------------------------------------------------
    // Node number and hold-off
    // -----------------------------------------------------------------------

    reg  [2:0] node_number;
    wire       accepting;

    always @(posedge clock) begin
        node_number <= node_id;
    end

    generate
        if (HOLDOFF_CYCLES == 4'd0) begin : no_holdoff
            assign accepting = 1'b1;
        end else begin : holdoff
            reg [3:0] holdoff_count;

            always @(posedge clock) begin
                if (!reset_n) begin
                    holdoff_count <= 4'd0;
                end else if (holdoff_count != HOLDOFF_CYCLES) begin
                    holdoff_count <= holdoff_count + 4'd1;
                end
            end

            assign accepting = (holdoff_count == HOLDOFF_CYCLES);
        end
    endgenerate

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    reg        frame_valid;
    reg [47:0] frame;

    always @(posedge clock) begin
        if (!reset_n) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= in_valid & accepting;
        end
    end

    always @(posedge clock) begin
        frame <= in_data;
    end

    // -----------------------------------------------------------------------
    // Service
    // -----------------------------------------------------------------------

    wire       frame_write    = frame[47];
    wire       frame_response = frame[46];
    wire [2:0] frame_node     = frame[44:42];

    wire serve = frame_valid & ~frame_response & (frame_node == node_number);

    assign access_valid      = serve;
    assign access_write      = frame_write;
    assign access_address    = frame[41:32];
    assign access_write_data = frame[31:0];

    wire [31:0] served_data = frame_write ? frame[31:0] : access_read_data;

    // -----------------------------------------------------------------------
    // Output register
    // -----------------------------------------------------------------------

    always @(posedge clock) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= frame_valid;
        end
    end

    always @(posedge clock) begin
        if (serve) begin
            out_data <= {frame_write, 1'b1, access_error, frame[44:32], served_data};
        end else begin
            out_data <= frame;
        end
    end

endmodule
