// ============================================================================
// fbc_cell_models.sv : behavioural kit cells for the engine unit benches
// ============================================================================

module sg13g2_slgcp_1 (
    input  logic CLK,
    input  logic GATE,
    input  logic SCE,
    output logic GCLK
);

    logic enable_latch;

    // Transparent while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
