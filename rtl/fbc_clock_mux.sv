// ============================================================================
// fbc_clock_mux.sv : static test clock select
// ============================================================================

module fbc_clock_mux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    // Kept as one kit cell so that the tree builder and timer see a single mux
    sg13g2_mux2_1 u_mux (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
