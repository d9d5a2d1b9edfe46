// ===========================================================================
// xprop_stimulus.sv : clocks, resets and ring frames for four-state runs
// ===========================================================================

`timescale 1ns/1ps

module xprop_stimulus #(
    parameter int LANES      = 4,
    parameter int FIRST_NODE = 1,
    parameter int NODES      = 4
) (
    output logic             core_clk,
    output logic [LANES-1:0] fclk,
    output logic             ring_clk,
    output logic             resets_n,
    output logic             checking,
    output logic             done,
    output logic             ring_in_valid,
    output logic [47:0]      ring_in_data
);

    localparam real CORE_HALF_NS      = 0.588;
    localparam real RING_HALF_NS      = 4.0;
    localparam int  RESET_RING_CYCLES = 5;
    localparam int  RUN_CORE_CYCLES   = 6000;

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
    end

    // Each lane clock has its own phase against core_clk, as the ADCs are
    // asynchronous to it.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_clock
        initial begin
            fclk[lane] = 1'b0;
            #(0.137 + 0.211 * lane);
            forever #(CORE_HALF_NS) fclk[lane] = ~fclk[lane];
        end
    end

    initial begin
        ring_clk = 1'b0;
        #0.05;
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
    end

    // -----------------------------------------------------------------------
    // Ring frames
    // -----------------------------------------------------------------------

    // One write frame, then random data with valid low
    task automatic send_frame(input int node, input int address, input logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {1'b1, 1'b0, 1'b0, node[2:0], address[9:0], data};
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = {$urandom, $urandom};
    endtask

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    // All resets are asserted from the unknown start for a few ring_clk
    // cycles and released together, and checking starts at the release.
    initial begin
        resets_n      = 1'b0;
        checking      = 1'b0;
        done          = 1'b0;
        ring_in_valid = 1'b0;
        ring_in_data  = {$urandom, $urandom};

        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #(RING_HALF_NS / 2);
        resets_n = 1'b1;
        checking = 1'b1;

        // Node 0 takes no frame in its first cycles after the release.
        repeat (16) @(posedge ring_clk);

        // Every channel is enabled and committed, so that acquisition runs on
        // the random samples and its state can reach the outputs.
        for (int node = FIRST_NODE; node < FIRST_NODE + NODES; node++) begin
            send_frame(node, 'h000, 32'h0000_4561);
            send_frame(node, 'h004, 32'h0000_0001);
        end

        repeat (RUN_CORE_CYCLES) @(posedge core_clk);
        checking = 1'b0;
        #1;
        done = 1'b1;
    end

endmodule
