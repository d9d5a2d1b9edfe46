// ===========================================================================
// xprop_monitor.sv : counts unknown samples of one control output
// ===========================================================================

`timescale 1ns/1ps

module xprop_monitor #(
    parameter string NAME = "output"
) (
    input logic clock,
    input logic enable,
    input logic value
);

    int  samples  = 0;
    int  unknowns = 0;
    real first_ns = -1.0;

    // Sampled at the falling edge, mid-cycle, where every cycle's value is
    // settled in a simulation without delays.
    always @(negedge clock) begin
        if (enable) begin
            samples++;
            if (value !== 1'b0 && value !== 1'b1) begin
                unknowns++;
                if (first_ns < 0.0) begin
                    first_ns = $realtime;
                end
            end
        end
    end

    function automatic int report();
        if (samples > 0 && unknowns == 0) begin
            $display("PASS %-28s %6d samples, none unknown", NAME, samples);
            return 0;
        end
        if (samples == 0) begin
            $display("FAIL %-28s no samples", NAME);
        end else begin
            $display("FAIL %-28s %6d samples, %0d unknown, first at %.3f ns", NAME, samples, unknowns, first_ns);
        end
        return 1;
    endfunction

endmodule
