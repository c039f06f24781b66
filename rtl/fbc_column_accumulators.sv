// ============================================================================
// fbc_column_accumulators.sv : per column fail count, run and line decision
// ============================================================================

module fbc_column_accumulators (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,

    // Pass start, a cycle ahead of the clear
    input  logic         clear_next,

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
    // Distance counters
    // ------------------------------------------------------------------------

    // Count and run are held as the distance left to their thresholds, kept
    // in an 8-bit maximal LFSR rather than a binary down-counter to save a
    // decrementer in each of the 256 counters. A distance d is loaded as the
    // state that reaches DISTANCE_END after d steps, from one common table,
    // so a column only steps its register and compares with a constant.
    // The LFSR has 255 states, enough because 254 is the largest distance.
    // Threshold 255 can never be passed, as both values saturate, so it loads
    // the all-zero state, which the LFSR never leaves.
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
        for (int d = 0; d < 255; d++) begin
            table_value[d] = forward[(255 - d) % 255];
        end
        table_value[255] = 8'h00;
        return table_value;
    endfunction

    localparam distance_table_t DISTANCE_STATE = distance_table();

    // ------------------------------------------------------------------------
    // Clear
    // ------------------------------------------------------------------------

    // The clear reaches the load multiplexers, gates and flags of all 128
    // columns. It is registered here in one copy per 16 columns, so that
    // each copy stands beside its columns and the long wire from the pass
    // control ends in eight flops. The copies are kept, since synthesis
    // would merge equal registers into one.
    logic [7:0] clear_group;

    for (genvar group = 0; group < 8; group++) begin : g_clear
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                clear_group[group] <= 1'b0;
            end else begin
                clear_group[group] <= clear_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Load states
    // ------------------------------------------------------------------------

    // The thresholds are settled a cycle before the clear and stay so until
    // the pass ends.  Each has its own table, so the clear stays off the
    // table inputs.  A run starts at distance threshold - 1, one step past
    // the table state.
    logic [7:0] count_load;
    logic [7:0] run_start_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_load     <= '0;
            run_start_load <= '0;
        end else begin
            count_load     <= DISTANCE_STATE[column_count_threshold];
            run_start_load <= lfsr_step(DISTANCE_STATE[column_run_threshold]);
        end
    end

    // Run threshold 0 makes every new run a line.  The flag is kept in one
    // copy per 16 columns, each loaded at the clear and holding its own
    // value otherwise, so synthesis keeps the copies apart.
    logic [7:0] run_start_over;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_start_over <= '0;
        end else begin
            for (int group = 0; group < 8; group++) begin
                run_start_over[group] <= clear_group[group] ? (column_run_threshold == 8'h00) : run_start_over[group];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Row terms
    // ------------------------------------------------------------------------

    // One copy per 16 columns, from that group's clear
    logic [7:0] row_step;
    logic [7:0] row_live;
    logic       live_clk;

    assign row_step = {8{fail_valid}} & ~clear_group;
    assign row_live = row_step & {8{~fail_row_masked}};

    // Open and line flags change only at a clear or an unmasked row
    fbc_clock_gate u_live_gate (
        .clk         (clk),
        .enable      (clear_group[0] | row_live[0]),
        .test_enable (test_mode),
        .gclk        (live_clk)
    );

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------

    // Each column gates its own count and run registers, which leaves only
    // the load multiplexer in front of their flops. The count stops being
    // read once it has passed its threshold, because the line is then set
    // for the rest of the pass, so it steps on every fail without a hold.
    // The run distance steps on every row of an open run, masked or not,
    // and holds at its end, as masked rows bridge a run without ending it.
    // Its value is unused while no run is open.
    for (genvar c = 0; c < 128; c++) begin : g_column
        logic [7:0] count_left;
        logic [7:0] run_left;
        logic       open;
        logic       fail;
        logic       run_start;
        logic       count_end;
        logic       run_end;
        logic       count_over;
        logic       run_over;
        logic       count_clk;
        logic       run_clk;
        logic       clear;
        logic       column_step;
        logic       column_live;

        assign clear       = clear_group[c / 16];
        assign column_step = row_step[c / 16];
        assign column_live = row_live[c / 16];

        assign fail       = column_live & fail_bits[c];
        assign run_start  = fail & ~open;
        assign count_end  = count_left == DISTANCE_END;
        assign run_end    = run_left == DISTANCE_END;
        assign count_over = count_end;
        assign run_over   = open ? run_end : run_start_over[c / 16];

        // Count distance
        fbc_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (clear | fail),
            .test_enable (test_mode),
            .gclk        (count_clk)
        );

        always_ff @(posedge count_clk or negedge rst_n) begin
            if (!rst_n) begin
                count_left <= '0;
            end else if (clear) begin
                count_left <= count_load;
            end else begin
                count_left <= lfsr_step(count_left);
            end
        end

        // Run distance
        fbc_clock_gate u_run_gate (
            .clk         (clk),
            .enable      (run_start | (column_step & open & ~run_end)),
            .test_enable (test_mode),
            .gclk        (run_clk)
        );

        always_ff @(posedge run_clk or negedge rst_n) begin
            if (!rst_n) begin
                run_left <= '0;
            end else if (run_start) begin
                run_left <= run_start_load;
            end else begin
                run_left <= lfsr_step(run_left);
            end
        end

        // Open run and line
        always_ff @(posedge live_clk or negedge rst_n) begin
            if (!rst_n) begin
                open           <= 1'b0;
                column_line[c] <= 1'b0;
            end else if (clear) begin
                open           <= 1'b0;
                column_line[c] <= 1'b0;
            end else begin
                open <= fail_bits[c];
                if (fail && (count_over || run_over)) begin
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
