// ============================================================================
// accumulators_early_clear.sv : accumulator clear a cycle early changes nothing
// ============================================================================

// The pass control and two column accumulator sets, wired as in the engine.
// The RTL set feeds the pass control. The early set clears a cycle ahead of
// it, as mutant 103 does, and feeds only the properties. The pass control
// reads column_line only at the pass end and column_line_count only at the
// decide, so equal values there make the two engines equal. That nothing
// else reads them is taken from the RTL, not proved.
//
// GROUP 0 to 7 proves the 16 columns of that group, since the solver time
// grows much faster than the column count. GROUP 8 proves the line count and
// assumes the column lines that the other eight runs prove.
module fbc_accumulators_early_clear #(
    parameter int GROUP = 0
) (
    input logic         clk,
    input logic         rst_n,
    input logic         test_mode,
    input logic         start,
    input logic [15:0]  column_threshold,
    input logic [5:0]   line_cap,
    input logic [127:0] fail_row,
    input logic         result_valid,
    input logic [7:0]   result_index,
    input logic         result_line,
    input logic         result_occupied
);

    // ------------------------------------------------------------------------
    // Engine environment
    // ------------------------------------------------------------------------

    // Taken from the engine, not proved. Functional mode only. The engine
    // starts a block only from idle, after the pass control's done, and loads
    // the block's thresholds and line cap with that start.
    logic [15:0] active_column_threshold;
    logic [5:0]  active_line_cap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_column_threshold <= '0;
            active_line_cap         <= '0;
        end else if (start) begin
            active_column_threshold <= column_threshold;
            active_line_cap         <= line_cap;
        end
    end

    always_comb begin
        assume (!test_mode);
        if (rst_n && u_pass_control.active) begin
            assume (!start);
        end
    end

    // ------------------------------------------------------------------------
    // Projection slice
    // ------------------------------------------------------------------------

    logic         row_valid;
    logic         row_masked;
    logic         fail_valid;
    logic         fail_row_masked;
    logic         clear_next;
    logic         early_clear_next;
    logic [127:0] column_line;
    logic [7:0]   column_line_count;
    logic [127:0] early_column_line;
    logic [7:0]   early_column_line_count;

    fbc_pass_control u_pass_control (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .start                  (start),
        .line_cap               (active_line_cap),
        .done                   (),
        .line_fail              (),
        .passes                 (),
        .lines_found            (),
        .read_request           (),
        .read_request_address   (),
        .read_valid             (),
        .read_address           (),
        .row_valid              (row_valid),
        .row_index              (),
        .row_masked             (row_masked),
        .result_valid           (result_valid),
        .result_index           (result_index),
        .result_line            (result_line),
        .result_occupied        (result_occupied),
        .accumulator_clear_next (clear_next),
        .column_line            (column_line),
        .column_line_count      (column_line_count),
        .row_mask               (),
        .col_mask               (),
        .occupancy              ()
    );

    // The row unit's first register, which sets the rows' timing at the
    // accumulators. Its fail bits and row results are left free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_valid      <= 1'b0;
            fail_row_masked <= 1'b0;
        end else begin
            fail_valid      <= row_valid;
            fail_row_masked <= row_masked;
        end
    end

    fbc_column_accumulators u_accumulators (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .clear_next             (clear_next),
        .fail_valid             (fail_valid),
        .fail_row_masked        (fail_row_masked),
        .fail_bits              (fail_row),
        .column_count_threshold (active_column_threshold[7:0]),
        .column_run_threshold   (active_column_threshold[15:8]),
        .column_line            (column_line),
        .column_line_count      (column_line_count)
    );

    logic       active;
    logic [8:0] pass_cycle;
    logic [8:0] clear_cycle;

    assign active      = u_pass_control.active;
    assign pass_cycle  = u_pass_control.pass_cycle;
    assign clear_cycle = u_pass_control.CLEAR_CYCLE;

    assign early_clear_next = active & (pass_cycle == clear_cycle - 9'd2);

    fbc_column_accumulators u_early_accumulators (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .clear_next             (early_clear_next),
        .fail_valid             (fail_valid),
        .fail_row_masked        (fail_row_masked),
        .fail_bits              (fail_row),
        .column_count_threshold (active_column_threshold[7:0]),
        .column_run_threshold   (active_column_threshold[15:8]),
        .column_line            (early_column_line),
        .column_line_count      (early_column_line_count)
    );

    // ------------------------------------------------------------------------
    // Count load
    // ------------------------------------------------------------------------

    // The accumulators' distance table, built again here, as the proof tools
    // cannot read a table parameter of another module
    typedef logic [7:0] distance_table_t [256];

    function automatic logic [7:0] lfsr_step(input logic [7:0] state);
        return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
    endfunction

    function automatic distance_table_t distance_table();
        distance_table_t table_value;
        logic [7:0]      forward [255];
        forward[0] = 8'h01;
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
    // Windows
    // ------------------------------------------------------------------------

    // The sets differ from the early clear to the RTL's clear, and in the
    // line count pipeline up to two cycles later
    logic early_cycle;
    logic clear_cycle_now;
    logic in_window;
    logic group_window;
    logic count_window;

    assign early_cycle     = active && (pass_cycle == clear_cycle - 9'd1);
    assign clear_cycle_now = active && (pass_cycle == clear_cycle);
    assign in_window       = early_cycle || clear_cycle_now;
    assign group_window    = active && (pass_cycle == clear_cycle + 9'd1);
    assign count_window    = active && (pass_cycle == clear_cycle + 9'd2);

    // ------------------------------------------------------------------------
    // Properties of every run
    // ------------------------------------------------------------------------

    logic [7:0] count_load;
    logic [7:0] clear_group;
    logic [7:0] early_clear_group;
    logic [7:0] run_start_over;
    logic [7:0] early_run_start_over;

    assign count_load           = u_accumulators.count_load;
    assign clear_group          = u_accumulators.clear_group;
    assign early_clear_group    = u_early_accumulators.clear_group;
    assign run_start_over       = u_accumulators.run_start_over;
    assign early_run_start_over = u_early_accumulators.run_start_over;

    always_comb begin
        if (rst_n) begin

            // Pass timing
            cycle_range : assert (!active || pass_cycle <= 9'd263);
            end_cycle   : assert (u_pass_control.pass_end == (active && pass_cycle == 9'd263));

            // Row stream
            if (u_pass_control.read_valid) begin
                read_cycle : assert (active && pass_cycle <= 9'd255);
            end
            if (u_pass_control.read_delay_valid) begin
                delay_cycle : assert (active && pass_cycle >= 9'd1 && pass_cycle <= 9'd256);
            end
            if (row_valid) begin
                row_cycle : assert (active && pass_cycle >= 9'd2 && pass_cycle <= 9'd257);
            end
            if (fail_valid) begin
                fail_cycle  : assert (active && pass_cycle >= 9'd3 && pass_cycle <= 9'd258);
                fail_clear  : assert (pass_cycle > clear_cycle);
            end

            // Load values
            same_load : assert (u_early_accumulators.count_load == count_load
                                && u_early_accumulators.run_start_load == u_accumulators.run_start_load);
            if (active && pass_cycle >= 9'd1) begin
                held_load : assert (count_load == DISTANCE_STATE[active_column_threshold[7:0]]);
            end

            // Clears and run flags
            if (!in_window) begin
                same_clear : assert (early_clear_group == clear_group);
            end
            if (early_cycle) begin
                early_clear : assert (early_clear_group == 8'hFF && clear_group == 8'h00);
            end
            if (clear_cycle_now) begin
                late_clear : assert (early_clear_group == 8'h00 && clear_group == 8'hFF);
            end
            if (!clear_cycle_now) begin
                same_over : assert (early_run_start_over == run_start_over);
            end else begin
                cleared_over : assert (early_run_start_over == {8{active_column_threshold[15:8] == 8'h00}});
            end
        end
    end

    // ------------------------------------------------------------------------
    // Properties of one column group
    // ------------------------------------------------------------------------

    if (GROUP < 8) begin : g_group
        localparam int FIRST = 16 * GROUP;

        logic [15:0][7:0] count_left;
        logic [15:0][7:0] run_left;
        logic [15:0]      open;
        logic [15:0]      line;
        logic [15:0][7:0] early_count_left;
        logic [15:0][7:0] early_run_left;
        logic [15:0]      early_open;
        logic [15:0]      early_line;

        for (genvar c = 0; c < 16; c++) begin : g_column
            assign count_left[c]       = u_accumulators.g_column[FIRST + c].count_left;
            assign run_left[c]         = u_accumulators.g_column[FIRST + c].run_left;
            assign open[c]             = u_accumulators.g_column[FIRST + c].open;
            assign early_count_left[c] = u_early_accumulators.g_column[FIRST + c].count_left;
            assign early_run_left[c]   = u_early_accumulators.g_column[FIRST + c].run_left;
            assign early_open[c]       = u_early_accumulators.g_column[FIRST + c].open;
        end

        assign line       = column_line[FIRST +: 16];
        assign early_line = early_column_line[FIRST +: 16];

        always_comb begin
            if (rst_n) begin

                // Read at the pass end
                if (u_pass_control.pass_end) begin
                    line_read : assert (early_line == line);
                end

                // Column state
                same_run : assert (early_run_left == run_left);
                if (!clear_cycle_now) begin
                    same_count : assert (early_count_left == count_left);
                    same_open  : assert (early_open == open);
                    same_line  : assert (early_line == line);
                end else begin
                    cleared_count : assert (early_count_left == {16{count_load}});
                    cleared_open  : assert (early_open == '0);
                    cleared_line  : assert (early_line == '0);
                end

                // Group line count
                if (!group_window) begin
                    same_group : assert (u_early_accumulators.group_count[GROUP] == u_accumulators.group_count[GROUP]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Properties of the line count
    // ------------------------------------------------------------------------

    if (GROUP == 8) begin : g_count
        always_comb begin
            if (rst_n) begin

                // Proved by the runs of groups 0 to 7
                if (!clear_cycle_now) begin
                    assume (early_column_line == column_line);
                end

                // Read at the decide
                if (u_pass_control.pass_decide) begin
                    count_read : assert (early_column_line_count == column_line_count);
                end

                // Line count pipeline
                if (!group_window) begin
                    same_group : assert (u_early_accumulators.group_count == u_accumulators.group_count);
                end
                if (!count_window) begin
                    same_count : assert (early_column_line_count == column_line_count);
                end
            end
        end
    end

endmodule
