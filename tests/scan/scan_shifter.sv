// ===========================================================================
// scan_shifter.sv : shifts a known pattern through every scan chain
// ===========================================================================

`timescale 1ns/1ps

module scan_shifter #(
    parameter int CHAINS     = 4,
    parameter int MAX_CYCLES = 8192,
    parameter int OBSERVED   = 128
) (
    output logic              scan_clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    localparam real HALF_PERIOD_NS = 5.0;

    int   lengths    [CHAINS];
    int   inverted   [CHAINS];
    bit   pattern    [CHAINS][MAX_CYCLES];
    int   mismatches [CHAINS];
    int   unknowns   [CHAINS];
    int   first_bad  [CHAINS];
    int   cycles;
    int   failures;

    // -----------------------------------------------------------------------
    // Chain table
    // -----------------------------------------------------------------------

    // Lengths and inversions come from the netlist trace as plusargs, one
    // pair a chain.
    task automatic read_chains();
        int chains_given;
        if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
            $display("FAIL scan chains: the trace gives %0d chains, the design has %0d", chains_given, CHAINS);
            failures++;
        end
        cycles = 0;
        for (int k = 0; k < CHAINS; k++) begin
            string length_arg;
            string invert_arg;
            length_arg = $sformatf("length%0d=%%d", k);
            invert_arg = $sformatf("invert%0d=%%d", k);
            if (!$value$plusargs(length_arg, lengths[k]) || !$value$plusargs(invert_arg, inverted[k])) begin
                $display("FAIL chain %2d: no length in the trace", k);
                lengths[k] = -1;
                failures++;
                continue;
            end
            if (lengths[k] + OBSERVED > cycles) begin
                cycles = lengths[k] + OBSERVED;
            end
        end
        if (cycles > MAX_CYCLES) begin
            $display("FAIL scan chains: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            failures++;
            cycles = MAX_CYCLES;
        end
    endtask

    // -----------------------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------------------

    // A 32-bit LFSR with its own seed for each chain, so that two chains
    // swapped at their outputs never agree.
    task automatic make_patterns();
        for (int k = 0; k < CHAINS; k++) begin
            logic [31:0] state;
            state = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
            for (int n = 0; n < MAX_CYCLES; n++) begin
                pattern[k][n] = state[0];
                state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
            end
        end
    endtask

    // -----------------------------------------------------------------------
    // Shift
    // -----------------------------------------------------------------------

    // After rising edge e the last flop of a chain of L flops holds the bit
    // that was applied before edge e - L + 1, so the output sampled after
    // edge e must be pattern[e - L], inverted once for each inverting stage.
    initial begin
        failures = 0;
        read_chains();
        make_patterns();
        for (int k = 0; k < CHAINS; k++) begin
            mismatches[k] = 0;
            unknowns[k]   = 0;
            first_bad[k]  = -1;
        end

        scan_clk = 1'b0;
        for (int k = 0; k < CHAINS; k++) begin
            scan_in[k] = pattern[k][0];
        end
        #(HALF_PERIOD_NS);

        for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
            scan_clk = 1'b1;
            #(HALF_PERIOD_NS);
            scan_clk = 1'b0;
            for (int k = 0; k < CHAINS; k++) begin
                if (lengths[k] >= 0 && edge_count >= lengths[k]) begin
                    logic expected;
                    expected = pattern[k][edge_count - lengths[k]] ^ inverted[k][0];
                    if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
                        unknowns[k]++;
                    end
                    if (scan_out[k] !== expected) begin
                        mismatches[k]++;
                        if (first_bad[k] < 0) begin
                            first_bad[k] = edge_count;
                        end
                    end
                end
                if (edge_count < MAX_CYCLES) begin
                    scan_in[k] = pattern[k][edge_count];
                end
            end
            #(HALF_PERIOD_NS);
        end

        // -------------------------------------------------------------------
        // Verdict
        // -------------------------------------------------------------------

        for (int k = 0; k < CHAINS; k++) begin
            int observed;
            if (lengths[k] < 0) begin
                continue;
            end
            observed = cycles - lengths[k] + 1;
            if (mismatches[k] == 0) begin
                $display("PASS chain %2d  %5d flops  %4d of %4d bits arrived after %0d cycles",
                         k, lengths[k], observed, observed, lengths[k]);
            end else begin
                $display("FAIL chain %2d  %5d flops  %4d of %4d bits wrong (%0d unknown), first after edge %0d",
                         k, lengths[k], mismatches[k], observed, unknowns[k], first_bad[k]);
                failures++;
            end
        end
        $display("%s scan shift, %0d chains, %0d cycles", failures == 0 ? "PASS" : "FAIL", CHAINS, cycles);
        $finish;
    end

endmodule
