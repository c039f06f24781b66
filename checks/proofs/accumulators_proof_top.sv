// ============================================================================
// accumulators_proof_top.sv : projection slice with free inputs
// ============================================================================

module fbc_accumulators_proof_top;

    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    (* anyseq *) wire         rst_n_any;
    (* anyseq *) wire         start_any;
    (* anyseq *) wire         test_mode_any;
    (* anyseq *) wire [15:0]  column_threshold_any;
    (* anyseq *) wire [5:0]   line_cap_any;
    (* anyseq *) wire [127:0] fail_row_any;
    (* anyseq *) wire         result_valid_any;
    (* anyseq *) wire [7:0]   result_index_any;
    (* anyseq *) wire         result_line_any;
    (* anyseq *) wire         result_occupied_any;

    reg         rst_n = 1'b0;
    reg         start;
    reg         test_mode;
    reg [15:0]  column_threshold;
    reg [5:0]   line_cap;
    reg [127:0] fail_row;
    reg         result_valid;
    reg [7:0]   result_index;
    reg         result_line;
    reg         result_occupied;

    // Inputs change only with the rising clock edge, as if they came from
    // registers on clk, so every register samples a settled value
    always @($global_clock) begin
        if (!clk) begin
            rst_n            <= rst_n_any;
            start            <= start_any;
            test_mode        <= test_mode_any;
            column_threshold <= column_threshold_any;
            line_cap         <= line_cap_any;
            fail_row         <= fail_row_any;
            result_valid     <= result_valid_any;
            result_index     <= result_index_any;
            result_line      <= result_line_any;
            result_occupied  <= result_occupied_any;
        end
    end

    fbc_accumulators_early_clear dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .start            (start),
        .column_threshold (column_threshold),
        .line_cap         (line_cap),
        .fail_row         (fail_row),
        .result_valid     (result_valid),
        .result_index     (result_index),
        .result_line      (result_line),
        .result_occupied  (result_occupied)
    );

endmodule
