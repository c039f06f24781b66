// ============================================================================
// fbc_pass_control.sv : projection pass sequencing, masks and occupancy
// ============================================================================

module fbc_pass_control (
    input  logic         clk,
    input  logic         rst_n,

    // Analysis control
    input  logic         start,
    input  logic [5:0]   line_cap,
    output logic         done,
    output logic         line_fail,
    output logic [2:0]   passes,
    output logic [8:0]   lines_found,

    // Bank reads, requested a cycle ahead
    output logic         read_request,
    output logic [7:0]   read_request_address,
    output logic         read_valid,
    output logic [7:0]   read_address,

    // Row stream to the row unit, aligned with the read data
    output logic         row_valid,
    output logic [7:0]   row_index,
    output logic         row_masked,

    // Row unit results
    input  logic         result_valid,
    input  logic [7:0]   result_index,
    input  logic         result_line,
    input  logic         result_occupied,

    // Column accumulators, the clear a cycle ahead
    output logic         accumulator_clear_next,
    input  logic [127:0] column_line,
    input  logic [7:0]   column_line_count,

    // Masks and occupancy
    output logic [255:0] row_mask,
    output logic [127:0] col_mask,
    output logic [255:0] occupancy
);

    // ------------------------------------------------------------------------
    // Pass timing
    // ------------------------------------------------------------------------

    // Row r is read in cycle r, reaches the column accumulators in cycle r + 3
    // and returns its row result in cycle r + 7. The accumulators clear in
    // cycle 2, after the block's thresholds have reached their tables. The
    // last row result and the column line count meet in cycle 262, where the
    // pass outcome is registered for the last cycle.
    localparam logic [8:0] CLEAR_CYCLE     = 9'd2;
    localparam logic [8:0] LAST_READ_CYCLE = 9'd255;
    localparam logic [8:0] DECIDE_CYCLE    = 9'd262;
    localparam logic [2:0] MAXIMUM_PASSES  = 3'd4;
    localparam logic [5:0] LINE_CAP_LIMIT  = 6'd32;

    logic       active;
    logic [8:0] pass_cycle;
    logic       pass_decide;
    logic       pass_end;

    assign pass_decide  = active & (pass_cycle == DECIDE_CYCLE);
    assign read_address = pass_cycle[7:0];

    // Sent a cycle ahead: the accumulators register it in one copy per 16
    // columns, placed beside them, since the clear reaches every
    // accumulator flop
    assign accumulator_clear_next = active & (pass_cycle == CLEAR_CYCLE - 9'd1);

    // ------------------------------------------------------------------------
    // Row stream
    // ------------------------------------------------------------------------

    logic        read_delay_valid;
    logic [3:0]  clear_row;
    logic [3:0]  clear_occupancy;
    logic [1:0]  clear_column;
    logic [7:0]  read_delay_index;
    logic [15:0] read_delay_group;

    // The row mask is looked up in two steps, a 16-row group in the read
    // cycle and the row within it in the next
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay_valid <= 1'b0;
            read_delay_index <= '0;
            read_delay_group <= '0;
            row_valid        <= 1'b0;
            row_index        <= '0;
            row_masked       <= 1'b0;
        end else begin
            read_delay_valid <= read_valid;
            read_delay_index <= read_address;
            read_delay_group <= row_mask[{read_address[7:4], 4'b0000} +: 16] & {16{~clear_row[0]}};
            row_valid        <= read_delay_valid;
            row_index        <= read_delay_index;
            row_masked       <= read_delay_group[read_delay_index[3:0]];
        end
    end

    // ------------------------------------------------------------------------
    // Pass outcome
    // ------------------------------------------------------------------------

    logic [5:0] cap_limit;
    logic       row_line_now;
    logic       row_line_seen;
    logic [8:0] line_total;
    logic [8:0] pass_total;
    logic       new_line_found;
    logic       over_cap;
    logic       next_pass;

    assign cap_limit    = (line_cap > LINE_CAP_LIMIT) ? LINE_CAP_LIMIT : line_cap;
    assign row_line_now = result_valid & result_line;
    assign pass_total   = line_total + 9'(row_line_now) + 9'(column_line_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_end       <= 1'b0;
            new_line_found <= 1'b0;
            over_cap       <= 1'b0;
            lines_found    <= '0;
        end else begin
            pass_end <= pass_decide;
            if (start) begin
                lines_found <= '0;
            end else if (pass_decide) begin
                new_line_found <= row_line_seen | row_line_now | (column_line_count != 0);
                over_cap       <= pass_total > 9'(cap_limit);
                lines_found    <= pass_total;
            end
        end
    end

    assign next_pass = ~over_cap & new_line_found & (passes < MAXIMUM_PASSES);

    // Read of the next cycle, from the same terms as the pass counter
    assign read_request = start
                        | (active & ~pass_end & (pass_cycle < LAST_READ_CYCLE))
                        | (active & pass_end & next_pass);
    assign read_request_address = (start | pass_end) ? 8'd0 : pass_cycle[7:0] + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= read_request;
        end
    end

    // ------------------------------------------------------------------------
    // Pass sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            pass_cycle    <= '0;
            passes        <= '0;
            row_line_seen <= 1'b0;
            line_total     <= '0;
            done          <= 1'b0;
            line_fail     <= 1'b0;
        end else begin
            done <= 1'b0;

            if (start) begin
                active        <= 1'b1;
                pass_cycle    <= '0;
                passes        <= 3'd1;
                row_line_seen <= 1'b0;
                line_total     <= '0;
                line_fail     <= 1'b0;
            end else if (active) begin
                if (pass_decide) begin
                    line_total <= pass_total;
                end else if (row_line_now) begin
                    line_total <= line_total + 9'd1;
                end

                if (row_line_now) begin
                    row_line_seen <= 1'b1;
                end

                if (!pass_end) begin
                    pass_cycle <= pass_cycle + 9'd1;
                end else if (next_pass) begin
                    pass_cycle    <= '0;
                    passes        <= passes + 3'd1;
                    row_line_seen <= 1'b0;
                end else begin
                    active    <= 1'b0;
                    done      <= 1'b1;
                    line_fail <= over_cap;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Masks and occupancy
    // ------------------------------------------------------------------------

    // The masks clear one cycle after start, so the start pulse drives only
    // these copies and not 640 flops.  Row 0 is read in that cycle, so its
    // mask read is forced clear.  Each copy serves 64 flops.  A copy is set
    // only while active, so its hold term is always zero.  The term feeds
    // back each copy's own output, which keeps synthesis from merging them.
    logic [3:0] clear_row_copy;
    logic [3:0] clear_occupancy_copy;
    logic [1:0] clear_column_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_row_copy       <= '0;
            clear_occupancy_copy <= '0;
            clear_column_copy    <= '0;
        end else begin
            clear_row_copy       <= {4{start}} | (clear_row_copy & {4{~active}});
            clear_occupancy_copy <= {4{start}} | (clear_occupancy_copy & {4{~active}});
            clear_column_copy    <= {2{start}} | (clear_column_copy & {2{~active}});
        end
    end

    assign clear_row       = clear_row_copy;
    assign clear_occupancy = clear_occupancy_copy;
    assign clear_column    = clear_column_copy;

    // A row line is masked as soon as its result returns. Every row is read
    // once a pass, so no later row of the same pass can see the change.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_mask  <= '0;
            occupancy <= '0;
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (clear_row[i/64]) begin
                    row_mask[i] <= 1'b0;
                end else if (result_valid && result_line && (result_index == 8'(i))) begin
                    row_mask[i] <= 1'b1;
                end

                if (clear_occupancy[i/64]) begin
                    occupancy[i] <= 1'b0;
                end else if (result_valid && (result_index == 8'(i))) begin
                    occupancy[i] <= result_occupied & ~result_line;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            col_mask <= '0;
        end else begin
            for (int i = 0; i < 128; i++) begin
                if (clear_column[i/64]) begin
                    col_mask[i] <= 1'b0;
                end else if (pass_end) begin
                    col_mask[i] <= col_mask[i] | column_line[i];
                end
            end
        end
    end

endmodule
