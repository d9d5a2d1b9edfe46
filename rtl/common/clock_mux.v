// ===========================================================================
// clock_mux.v : functional or scan clock at a domain root
// ===========================================================================

module clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    // The kit has no two-input multiplexer, so the clock passes one AO22
    // cell. Its select pins are static in every mode, which keeps the
    // inverter off the clock path.
    wire select_n = ~select;

    AO22x2_ASAP7_75t_R u_cell (
        .A1 (clk_func),
        .A2 (select_n),
        .B1 (clk_test),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
