// ============================================================================
// fbc_column_accumulators.sv : per column fail count, run and line decision
// ============================================================================

module fbc_column_accumulators (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Pass start
    input  logic         clear,

    // Unmasked fails of one row
    input  logic         fail_valid,
    input  logic         fail_row_masked,
    input  logic [127:0] fail_bits,

    // Thresholds
    input  logic [7:0]   column_count_threshold,
    input  logic [7:0]   column_run_threshold,

    // Column lines of the pass
    output logic [127:0] column_line,
    output logic [7:0]   column_line_count
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The accumulator flops only change while a pass streams rows
    logic accumulate_clk;
    logic accumulate_enable;

    assign accumulate_enable = clear | fail_valid;

    fbc_clock_gate u_gate (
        .clk         (clk),
        .enable      (accumulate_enable),
        .test_enable (test_mode),
        .gclk        (accumulate_clk)
    );

    // ------------------------------------------------------------------------
    // Distance counters
    // ------------------------------------------------------------------------

    // Count and run are held as the distance left to their thresholds, kept
    // in an 8-bit maximal LFSR rather than a binary down-counter to save a
    // decrementer in each of the 256 counters. A distance d is loaded as the
    // state that reaches DISTANCE_END after d steps, from one shared table,
    // so a column only steps its register and compares with a constant.
    // The LFSR has 255 states, enough because 254 is the largest distance
    // loaded (threshold 255 can never be passed, as both values saturate).
    localparam logic [7:0] DISTANCE_END = 8'h01;

    typedef logic [7:0] distance_table_t [256];

    function automatic logic [7:0] lfsr_step(input logic [7:0] state);
        return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
    endfunction

    function automatic distance_table_t distance_table();
        distance_table_t table_value;
        logic [7:0]      forward [255];
        forward[0] = DISTANCE_END;
        for (int k = 1; k < 255; k++) begin
            forward[k] = lfsr_step(forward[k-1]);
        end
        for (int d = 0; d < 256; d++) begin
            table_value[d] = forward[(255 - d) % 255];
        end
        return table_value;
    endfunction

    localparam distance_table_t DISTANCE_STATE = distance_table();

    // ------------------------------------------------------------------------
    // Shared threshold terms
    // ------------------------------------------------------------------------

    // Registered because the table output fans out to every column. The
    // thresholds are settled a cycle before the clear that loads them.
    logic       count_limit_open;
    logic       run_limit_open;
    logic       run_start_over;
    logic [7:0] count_load;
    logic [7:0] run_start_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_limit_open <= 1'b0;
            run_limit_open   <= 1'b0;
            run_start_over   <= 1'b0;
            count_load       <= '0;
            run_start_load   <= '0;
        end else begin
            count_limit_open <= column_count_threshold != 8'hFF;
            run_limit_open   <= column_run_threshold != 8'hFF;
            run_start_over   <= column_run_threshold == 8'h00;
            count_load       <= DISTANCE_STATE[column_count_threshold];
            run_start_load   <= DISTANCE_STATE[(column_run_threshold == 8'h00) ? 8'h00 : column_run_threshold - 8'd1];
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // A masked row only moves an open run closer to its threshold. The run
    // passes the threshold only when a later fail closes the gap, so masked
    // rows never start or end a run. The run distance steps on every row and
    // is reloaded at each run start, since its value is unused while no run
    // is open. Reset leaves the counters in the all-zero LFSR state, which is
    // harmless because each is loaded before it counts.
    for (genvar c = 0; c < 128; c++) begin : g_column
        logic [7:0] count_left;
        logic [7:0] run_left;
        logic       open;
        logic       count_end;
        logic       run_end;
        logic       fail;
        logic       run_start;

        assign count_end = count_left == DISTANCE_END;
        assign run_end   = run_left == DISTANCE_END;
        assign fail      = ~fail_row_masked & fail_bits[c];
        assign run_start = fail & ~open;

        always_ff @(posedge accumulate_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_left     <= '0;
                run_left       <= '0;
                open           <= 1'b0;
                column_line[c] <= 1'b0;
            end else if (clear) begin
                count_left     <= count_load;
                open           <= 1'b0;
                column_line[c] <= 1'b0;
            end else if (fail_valid) begin
                // Run distance
                if (run_start) begin
                    run_left <= run_start_load;
                end else if (!run_end) begin
                    run_left <= lfsr_step(run_left);
                end

                // Open run
                if (!fail_row_masked) begin
                    open <= fail_bits[c];
                end

                // Count distance
                if (fail && !count_end) begin
                    count_left <= lfsr_step(count_left);
                end

                // Line
                if (fail && count_end && count_limit_open) begin
                    column_line[c] <= 1'b1;
                end
                if (run_start && run_start_over) begin
                    column_line[c] <= 1'b1;
                end
                if (fail && open && run_end && run_limit_open) begin
                    column_line[c] <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line count
    // ------------------------------------------------------------------------

    logic [7:0][4:0] group_sum;
    logic [7:0][4:0] group_count;

    always_comb begin
        for (int g = 0; g < 8; g++) begin
            group_sum[g] = '0;
            for (int i = 0; i < 16; i++) begin
                group_sum[g] = group_sum[g] + 5'(column_line[16*g+i]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_count <= '0;
        end else begin
            group_count <= group_sum;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_line_count <= '0;
        end else begin
            column_line_count <= 8'(group_count[0]) + 8'(group_count[1]) + 8'(group_count[2]) + 8'(group_count[3])
                               + 8'(group_count[4]) + 8'(group_count[5]) + 8'(group_count[6]) + 8'(group_count[7]);
        end
    end

endmodule
