// ============================================================================
// fbc_row_unit.sv : row fail count, longest run and line decision
// ============================================================================

module fbc_row_unit (
    input  logic         clk,
    input  logic         rst_n,

    // Raw row from the bitmap buffer
    input  logic         row_valid,
    input  logic [7:0]   row_index,
    input  logic         row_masked,
    input  logic [127:0] row_data,
    input  logic [127:0] col_mask,

    // Thresholds
    input  logic [7:0]   row_count_threshold,
    input  logic [7:0]   row_run_threshold,

    // Unmasked fails to the column accumulators
    output logic         fail_valid,
    output logic         fail_row_masked,
    output logic [127:0] fail_bits,

    // Row summary SRAM write
    output logic         summary_write,
    output logic [7:0]   summary_address,
    output logic [15:0]  summary_wdata,

    // Row result to pass control
    output logic         result_valid,
    output logic [7:0]   result_index,
    output logic         result_line,
    output logic         result_occupied
);

    // ------------------------------------------------------------------------
    // Tree shape
    // ------------------------------------------------------------------------

    // Level L merges pairs of level L-1 segments, 2**L columns each. Node n of
    // level L is stored at offset(L) + n. A register follows the levels marked
    // here, so a row takes four cycles from fail_bits to the result.
    localparam logic [7:0] REGISTERED_LEVEL = 8'b1110_1000;

    function automatic int offset(input int level);
        return 256 - (256 >> level);
    endfunction

    // ------------------------------------------------------------------------
    // Unmasked fail register
    // ------------------------------------------------------------------------

    logic [7:0] fail_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_valid      <= 1'b0;
            fail_row_masked <= 1'b0;
            fail_index      <= '0;
            fail_bits       <= '0;
        end else begin
            fail_valid      <= row_valid;
            fail_row_masked <= row_masked;
            fail_index      <= row_index;
            fail_bits       <= row_data & ~col_mask & {128{~row_masked}};
        end
    end

    // ------------------------------------------------------------------------
    // Segment values
    // ------------------------------------------------------------------------

    // best    longest run inside the segment
    // prefix  left edge to the last fail of the leading fail-or-masked stretch
    // suffix  first fail of the trailing fail-or-masked stretch to right edge
    // clean   segment holds no unmasked column without a fail
    // count   unmasked fails
    // Values of level L are cut to L + 1 bits, so synthesis sees the unused
    // upper bits as constants and sizes every adder and compare to its level.
    logic [7:0] node_best   [255];
    logic [7:0] node_prefix [255];
    logic [7:0] node_suffix [255];
    logic [7:0] node_count  [255];
    logic       node_clean  [255];

    logic [7:0] held_best   [255];
    logic [7:0] held_prefix [255];
    logic [7:0] held_suffix [255];
    logic [7:0] held_count  [255];
    logic       held_clean  [255];

    always_comb begin
        // Leaves
        for (int c = 0; c < 128; c++) begin
            node_best[c]   = {7'd0, fail_bits[c]};
            node_prefix[c] = {7'd0, fail_bits[c]};
            node_suffix[c] = {7'd0, fail_bits[c]};
            node_count[c]  = {7'd0, fail_bits[c]};
            node_clean[c]  = fail_bits[c] | col_mask[c];
        end

        // Merge levels
        for (int level = 1; level <= 7; level++) begin
            for (int n = 0; n < (128 >> level); n++) begin
                logic [7:0] left;
                logic [7:0] right;
                logic [7:0] self;
                logic [7:0] width_mask;
                logic [7:0] half_width;
                logic [7:0] left_best;
                logic [7:0] left_prefix;
                logic [7:0] left_suffix;
                logic       left_clean;
                logic [7:0] left_count;
                logic [7:0] right_best;
                logic [7:0] right_prefix;
                logic [7:0] right_suffix;
                logic       right_clean;
                logic [7:0] right_count;
                logic [7:0] crossing;
                logic [7:0] side_best;

                left       = 8'(offset(level - 1) + 2 * n);
                right      = left + 8'd1;
                self       = 8'(offset(level) + n);
                width_mask = 8'((1 << (level + 1)) - 1);
                half_width = 8'(1 << (level - 1));

                if (REGISTERED_LEVEL[level - 1]) begin
                    left_best    = held_best[left];
                    left_prefix  = held_prefix[left];
                    left_suffix  = held_suffix[left];
                    left_clean   = held_clean[left];
                    left_count   = held_count[left];
                    right_best   = held_best[right];
                    right_prefix = held_prefix[right];
                    right_suffix = held_suffix[right];
                    right_clean  = held_clean[right];
                    right_count  = held_count[right];
                end else begin
                    left_best    = node_best[left];
                    left_prefix  = node_prefix[left];
                    left_suffix  = node_suffix[left];
                    left_clean   = node_clean[left];
                    left_count   = node_count[left];
                    right_best   = node_best[right];
                    right_prefix = node_prefix[right];
                    right_suffix = node_suffix[right];
                    right_clean  = node_clean[right];
                    right_count  = node_count[right];
                end

                // A run crosses the middle only with a fail on each side
                crossing  = (left_suffix != 0 && right_prefix != 0) ? left_suffix + right_prefix : 8'd0;
                side_best = (left_best > right_best) ? left_best : right_best;

                node_best[self]   = width_mask & ((crossing > side_best) ? crossing : side_best);
                node_prefix[self] = width_mask & ((left_clean && right_prefix != 0) ? half_width + right_prefix : left_prefix);
                node_suffix[self] = width_mask & ((right_clean && left_suffix != 0) ? left_suffix + half_width : right_suffix);
                node_count[self]  = width_mask & (left_count + right_count);
                node_clean[self]  = left_clean & right_clean;
            end
        end
    end

    // Stage registers after the marked levels
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 1; level <= 7; level++) begin
                if (REGISTERED_LEVEL[level]) begin
                    for (int n = 0; n < (128 >> level); n++) begin
                        held_best[offset(level) + n]   <= '0;
                        held_prefix[offset(level) + n] <= '0;
                        held_suffix[offset(level) + n] <= '0;
                        held_count[offset(level) + n]  <= '0;
                        held_clean[offset(level) + n]  <= 1'b0;
                    end
                end
            end
        end else begin
            for (int level = 1; level <= 7; level++) begin
                if (REGISTERED_LEVEL[level]) begin
                    for (int n = 0; n < (128 >> level); n++) begin
                        held_best[offset(level) + n]   <= node_best[offset(level) + n];
                        held_prefix[offset(level) + n] <= node_prefix[offset(level) + n];
                        held_suffix[offset(level) + n] <= node_suffix[offset(level) + n];
                        held_count[offset(level) + n]  <= node_count[offset(level) + n];
                        held_clean[offset(level) + n]  <= node_clean[offset(level) + n];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row line decision
    // ------------------------------------------------------------------------

    // Taken beside the root merge from its inputs, so the result is ready in
    // the pass's last cycle for the row read last
    logic [7:0] root_left_best;
    logic [7:0] root_right_best;
    logic [7:0] root_left_suffix;
    logic [7:0] root_right_prefix;
    logic [7:0] root_crossing;
    logic [7:0] root_count;
    logic       run_over;
    logic       count_over;

    assign root_left_best    = held_best[offset(6)];
    assign root_right_best   = held_best[offset(6) + 1];
    assign root_left_suffix  = held_suffix[offset(6)];
    assign root_right_prefix = held_prefix[offset(6) + 1];
    assign root_crossing     = (root_left_suffix != 0 && root_right_prefix != 0) ? root_left_suffix + root_right_prefix : '0;
    assign root_count        = held_count[offset(6)] + held_count[offset(6) + 1];

    assign run_over   = (root_left_best > row_run_threshold) | (root_right_best > row_run_threshold) | (root_crossing > row_run_threshold);
    assign count_over = root_count > row_count_threshold;

    // ------------------------------------------------------------------------
    // Row control pipeline
    // ------------------------------------------------------------------------

    logic [3:0]       stage_valid;
    logic [3:0]       stage_masked;
    logic [3:0][7:0]  stage_index;
    logic             result_masked;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid  <= '0;
            stage_masked <= '0;
            stage_index  <= '0;
        end else begin
            stage_valid  <= {stage_valid[2:0], fail_valid};
            stage_masked <= {stage_masked[2:0], fail_row_masked};
            stage_index  <= {stage_index[2:0], fail_index};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_line <= 1'b0;
        end else begin
            result_line <= stage_valid[2] & (run_over | count_over);
        end
    end

    assign result_valid  = stage_valid[3];
    assign result_index  = stage_index[3];
    assign result_masked = stage_masked[3];

    // ------------------------------------------------------------------------
    // Summary write
    // ------------------------------------------------------------------------

    assign result_occupied = held_count[offset(7)] != 0;
    assign summary_write   = result_valid & ~result_masked;
    assign summary_address = result_index;
    assign summary_wdata   = {held_best[offset(7)], held_count[offset(7)]};

endmodule
