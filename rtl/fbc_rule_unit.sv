// ============================================================================
// fbc_rule_unit.sv : signature records of one analysed block
// ============================================================================

module fbc_rule_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         start_lines,
    input  logic [255:0] row_mask,
    input  logic [127:0] col_mask,
    input  logic         capture,
    input  logic [63:0]  root_valid,
    input  logic         engine,
    input  logic [2:0]   passes,
    input  logic [7:0]   sequence_number,
    input  logic [7:0]   lines_found,
    input  logic [15:0]  cycles,
    input  logic [2:0]   fail_reason,
    input  logic [15:0]  summary_rdata,
    input  logic [63:0]  cluster_rdata,
    input  logic         rec_pop,
    output logic         summary_read,
    output logic [7:0]   summary_address,
    output logic         cluster_read,
    output logic [5:0]   cluster_address,
    output logic         busy,
    output logic         rec_valid,
    output logic [7:0]   rec_byte,
    output logic         rec_last,
    output logic         table_ready
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam int TABLE_DEPTH = 32;

    localparam logic [3:0] CLASS_HEADER = 4'd0;
    localparam logic [3:0] CLASS_SINGLE = 4'd1;
    localparam logic [3:0] CLASS_PAIR   = 4'd2;
    localparam logic [3:0] CLASS_ROW    = 4'd3;
    localparam logic [3:0] CLASS_COLUMN = 4'd4;
    localparam logic [3:0] CLASS_CROSS  = 4'd5;
    localparam logic [3:0] CLASS_BLOCK  = 4'd6;

    localparam logic [2:0] STATE_IDLE    = 3'd0;
    localparam logic [2:0] STATE_FILL    = 3'd1;
    localparam logic [2:0] STATE_COUNT   = 3'd2;
    localparam logic [2:0] STATE_HEADER  = 3'd3;
    localparam logic [2:0] STATE_CROSS   = 3'd4;
    localparam logic [2:0] STATE_BODY    = 3'd5;
    localparam logic [2:0] STATE_CLUSTER = 3'd6;
    localparam logic [2:0] STATE_SEND    = 3'd7;

    // ------------------------------------------------------------------------
    // Helper functions
    // ------------------------------------------------------------------------

    // Lowest set bit of a 32-bit group, {found, index}
    function automatic logic [5:0] lowest_of_group(input logic [31:0] value);
        logic [31:0] found;
        logic [4:0]  index [32];
        found = value;
        for (int i = 0; i < 32; i++) begin
            index[i] = '0;
        end
        for (int level = 0; level < 5; level++) begin
            for (int i = 0; i < (16 >> level); i++) begin
                index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 5'(1 << level));
                found[i] = found[2*i] | found[2*i+1];
            end
        end
        return {found[0], index[0]};
    endfunction

    // Set bits above the lowest one, from two levels of 16-bit prefix OR
    function automatic logic [255:0] above_lowest(input logic [255:0] value);
        logic [255:0] below;
        logic [15:0]  group_any;
        logic [15:0]  group_below;
        logic [255:0] result;
        for (int group = 0; group < 16; group++) begin
            below[16*group] = 1'b0;
            for (int i = 1; i < 16; i++) begin
                below[16*group+i] = value[16*group+i-1];
            end
            for (int span = 1; span < 16; span = span * 2) begin
                for (int i = 15; i >= span; i--) begin
                    below[16*group+i] = below[16*group+i] | below[16*group+i-span];
                end
            end
            group_any[group] = below[16*group+15] | value[16*group+15];
        end
        group_below[0] = 1'b0;
        for (int group = 1; group < 16; group++) begin
            group_below[group] = group_any[group-1];
        end
        for (int span = 1; span < 16; span = span * 2) begin
            for (int group = 15; group >= span; group--) begin
                group_below[group] = group_below[group] | group_below[group-span];
            end
        end
        for (int i = 0; i < 256; i++) begin
            result[i] = value[i] & (below[i] | group_below[i/16]);
        end
        return result;
    endfunction

    // One-hot of a position from its three decoded 3-bit fields
    function automatic logic [447:0] one_hot(input logic [7:0] high, input logic [7:0] middle, input logic [7:0] low);
        logic [447:0] result;
        for (int i = 0; i < 448; i++) begin
            result[i] = high[i/64] & middle[(i/8)%8] & low[i%8];
        end
        return result;
    endfunction

    // Population count as an adder tree
    function automatic logic [6:0] count_of(input logic [63:0] value);
        logic [6:0] partial [64];
        for (int i = 0; i < 64; i++) begin
            partial[i] = 7'(value[i]);
        end
        for (int level = 0; level < 6; level++) begin
            for (int i = 0; i < (32 >> level); i++) begin
                partial[i] = partial[2*i] + partial[2*i+1];
            end
        end
        return partial[0];
    endfunction

    // Sum of eight 4-bit counts as an adder tree
    function automatic logic [6:0] sum_of(input logic [31:0] counts);
        logic [6:0] partial [8];
        for (int i = 0; i < 8; i++) begin
            partial[i] = 7'(counts[4*i +: 4]);
        end
        for (int level = 0; level < 3; level++) begin
            for (int i = 0; i < (4 >> level); i++) begin
                partial[i] = partial[2*i] + partial[2*i+1];
            end
        end
        return partial[0];
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [2:0]   state;

    // Lines and roots still to be sent, searched as one vector, so rows,
    // columns and clusters come out in record order: rows at 0-255, columns
    // at 256-383, roots at 384-447.  Every step clears the bit it found.
    logic [447:0] pending;
    logic         pending_load;
    logic         loading;
    logic         filling;
    logic         loading_inverse;
    logic         filling_inverse;
    logic         loading_next;
    logic         filling_next;
    logic [447:0] pending_next;
    logic         row_taken;
    logic [1:0]   step_settle;
    logic         step_found;
    logic [8:0]   step_position;
    logic [7:0]   step_high;
    logic [7:0]   clear_high;
    logic [7:0]   step_middle;
    logic [7:0]   step_low;

    // row-line table, filled and emptied by shifting toward entry 0
    logic [15:0]  line_table [TABLE_DEPTH];
    logic [5:0]   reads_issued;
    logic [5:0]   shifts_done;
    logic         shift_last;
    logic         shifts_complete;
    logic [1:0]   summary_pending;
    logic         table_done;
    logic         reads_done;
    logic         fill_started;

    // header fields
    logic         header_engine;
    logic [1:0]   header_passes;
    logic [7:0]   header_sequence;
    logic [7:0]   header_lines;
    logic [15:0]  header_cycles;
    logic [2:0]   reason;
    logic [6:0]   records_following;
    logic [31:0]  root_counts;
    logic [6:0]   cluster_total;
    logic [6:0]   records_made;
    logic         cross_record;
    logic [7:0]   cross_row;
    logic [1:0]   cluster_wait;

    // records: one being sent, one ready behind it
    logic         next_valid;
    logic         next_last;
    logic [47:0]  next_record;
    logic         current_valid;
    logic         current_last;
    logic [47:0]  current_record;
    logic [2:0]   byte_index;

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------

    // The search over pending takes two cycles.  The first registers the
    // lowest bit of each 32-bit group, whether each group is set, and for
    // each group whether a lower group of its cluster of four is set.  The
    // second finishes the priority over the clusters and selects.  A step
    // result is therefore fresh two cycles after the step, and the table
    // fill sees each pending vector one cycle late.
    logic [5:0]       group_search [14];
    logic [13:0]      group_any;
    logic [13:0]      local_before;
    logic [3:0]       cluster_any;
    logic [13:0]      group_found;
    logic [13:0]      group_local_before;
    logic [3:0]       cluster_found;
    logic [13:0][4:0] group_index;

    always_comb begin
        for (int group = 0; group < 14; group++) begin
            group_search[group] = lowest_of_group(pending[32*group +: 32]);
            group_any[group]    = |pending[32*group +: 32];
        end
        for (int group = 0; group < 14; group++) begin
            local_before[group] = 1'b0;
            for (int lower = 0; lower < group; lower++) begin
                if (lower / 4 == group / 4) begin
                    local_before[group] = local_before[group] | group_any[lower];
                end
            end
        end
        cluster_any = '0;
        for (int group = 0; group < 14; group++) begin
            cluster_any[group / 4] = cluster_any[group / 4] | group_any[group];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_found        <= '0;
            group_local_before <= '0;
            cluster_found      <= '0;
            group_index        <= '0;
        end else begin
            group_found        <= group_any;
            group_local_before <= local_before;
            cluster_found      <= cluster_any;
            for (int group = 0; group < 14; group++) begin
                group_index[group] <= group_search[group][4:0];
            end
        end
    end

    logic [3:0]   clusters_before;
    logic [13:0]  group_first;

    always_comb begin
        clusters_before[0] = 1'b0;
        clusters_before[1] = cluster_found[0];
        clusters_before[2] = cluster_found[0] | cluster_found[1];
        clusters_before[3] = cluster_found[0] | cluster_found[1] | cluster_found[2];
        for (int group = 0; group < 14; group++) begin
            group_first[group] = group_found[group] & ~group_local_before[group] & ~clusters_before[group / 4];
        end
    end

    // Position of the lowest group, one AND-OR select
    logic         found;
    logic [8:0]   position;
    logic         step_fresh;
    logic [8:0]   selected [16];

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            selected[group] = (group < 14 && group_first[group % 14]) ? {4'(group), group_index[group % 14]} : 9'd0;
        end
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < (8 >> level); i++) begin
                selected[i] = selected[2*i] | selected[2*i+1];
            end
        end
        position = selected[0];
    end

    assign found      = |group_found;
    assign step_fresh = step_settle == 2'd0;

    // The table fill reads row lines only.  A row group is the lowest group
    // whenever one is set, so the fill takes the common position.
    logic [9:0]   row_search;

    assign row_search = {|group_found[7:0], 1'b0, position[7:0]};

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    logic         next_free;
    logic         send_done;
    logic         make;
    logic         step;
    logic [47:0]  made_record;
    logic         made_last;
    logic [8:0]   cluster_bits;
    logic [3:0]   cluster_class;
    logic         table_pop;
    logic         read_more;
    logic         fill_shift;
    logic         table_full;

    assign send_done = rec_pop && current_valid && (byte_index == 3'd5);

    // A record is made only into an empty slot, so the pop from the result
    // unit never reaches the search.  The slot refills long before the
    // current record's six bytes are out.
    assign next_free = !next_valid;

    assign cluster_bits  = cluster_rdata[38:30];
    assign cluster_class = (cluster_bits == 9'd1) ? CLASS_SINGLE : ((cluster_bits == 9'd2) ? CLASS_PAIR : CLASS_BLOCK);

    // Record made in this cycle, and whether it is the block's last
    always_comb begin
        make        = 1'b0;
        made_record = '0;
        table_pop   = 1'b0;
        case (state)
            STATE_HEADER : begin
                make        = next_free;
                made_record = {CLASS_HEADER, header_engine, header_passes, 1'b0, header_sequence,
                               1'b0, records_following, header_lines, header_cycles};
            end
            STATE_CROSS : begin
                make        = next_free && row_taken && step_fresh;
                made_record = {CLASS_CROSS, 4'd0, cross_row, 1'b0, step_position[6:0],
                               line_table[0][7:0], line_table[0][15:8], 8'd0};
            end
            STATE_BODY : begin
                if (reason != 3'd0) begin
                    make        = next_free;
                    made_record = {CLASS_BLOCK, 1'b0, reason, 8'd0, 8'd0, 8'd255, 8'd127, 8'd0};
                end else if (step_fresh && step_found && !step_position[8]) begin
                    make        = next_free;
                    table_pop   = next_free;
                    made_record = {CLASS_ROW, 4'd0, step_position[7:0], line_table[0][7:0], line_table[0][15:8], 16'd0};
                end else if (step_fresh && step_found && step_position[8:7] == 2'b10) begin
                    make        = next_free;
                    made_record = {CLASS_COLUMN, 4'd0, 8'd0, 1'b0, step_position[6:0], 24'd0};
                end
            end
            STATE_CLUSTER : begin
                make        = next_free && (cluster_wait == 2'd0);
                made_record = {cluster_class, (cluster_class == CLASS_BLOCK) && cluster_bits[8], 3'd0,
                               cluster_rdata[7:0], 1'b0, cluster_rdata[14:8], cluster_rdata[22:15],
                               1'b0, cluster_rdata[29:23], cluster_bits[7:0]};
            end
            default : begin
                make = 1'b0;
            end
        endcase
    end

    // Search step, clearing the position found.  It is written from flops
    // alone, without the record decode.
    assign step = step_fresh
                  && (((state == STATE_CROSS) && (!row_taken || next_free))
                      || ((state == STATE_BODY) && (reason == 3'd0) && step_found
                          && ((step_position[8:7] == 2'b11) || next_free)));

    assign made_last = (state == STATE_HEADER) ? (records_following == 7'd0) : (records_made + 7'd1 == records_following);

    // ------------------------------------------------------------------------
    // Row-line table fill
    // ------------------------------------------------------------------------

    // Exactly 32 shifts put the first row line in entry 0.  Padding shifts
    // follow the last summary word, so the entries stay in row order.  The
    // first fill cycle is skipped, as its search still shows the vector from
    // before the copy.
    // The fill decodes take the filling flop and flags of the shift count,
    // because table_ready returns as capture within the same cycle
    assign read_more  = filling && fill_started && row_search[9] && (reads_issued != 6'(TABLE_DEPTH));
    assign fill_shift = filling && !shifts_complete
                        && (summary_pending[1] || (reads_done && !summary_read && summary_pending == 2'b00));

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            pending           <= '0;
            pending_load      <= 1'b0;
            loading           <= 1'b1;
            filling           <= 1'b0;
            loading_inverse   <= 1'b0;
            filling_inverse   <= 1'b1;
            row_taken         <= 1'b0;
            step_settle       <= '0;
            step_found        <= 1'b0;
            step_position     <= '0;
            step_high         <= '0;
            clear_high        <= '0;
            step_middle       <= '0;
            step_low          <= '0;
            reads_issued      <= '0;
            shifts_done       <= '0;
            shift_last        <= 1'b0;
            shifts_complete   <= 1'b0;
            summary_read      <= 1'b0;
            summary_address   <= '0;
            summary_pending   <= '0;
            table_done        <= 1'b0;
            reads_done        <= 1'b0;
            fill_started      <= 1'b0;
            header_engine     <= 1'b0;
            header_passes     <= '0;
            header_sequence   <= '0;
            header_lines      <= '0;
            header_cycles     <= '0;
            reason            <= '0;
            records_following <= '0;
            root_counts       <= '0;
            cluster_total     <= '0;
            records_made      <= '0;
            cross_record      <= 1'b0;
            cross_row         <= '0;
            cluster_read      <= 1'b0;
            cluster_address   <= '0;
            cluster_wait      <= '0;
        end else begin
            summary_read    <= 1'b0;
            cluster_read    <= 1'b0;
            summary_pending <= {summary_pending[0], summary_read};

            // Search result, stale for two cycles after a load and three after
            // a step.  The step clears its position one cycle late, from
            // flops, because the clear reaches all 448 pending bits.  The
            // position fields still hold the stepped position in that cycle.
            step_found    <= found;
            step_position <= position;
            for (int i = 0; i < 8; i++) begin
                step_high[i]   <= position[8:6] == 3'(i);
                step_middle[i] <= position[5:3] == 3'(i);
                step_low[i]    <= position[2:0] == 3'(i);
                clear_high[i]  <= step && step_high[i];
            end
            if (step) begin
                step_settle <= 2'd3;
            end else if (pending_load) begin
                step_settle <= 2'd2;
            end else if (step_settle != 2'd0) begin
                step_settle <= step_settle - 2'd1;
            end
            fill_started <= state == STATE_FILL;

            if (read_more) begin
                summary_read    <= 1'b1;
                summary_address <= row_search[7:0];
                reads_issued    <= reads_issued + 6'd1;
            end
            if (fill_shift) begin
                shifts_done     <= shifts_done + 6'd1;
                shift_last      <= shifts_done == 6'(TABLE_DEPTH - 2);
                shifts_complete <= shift_last;
            end

            case (state)
                STATE_IDLE : begin
                    if (start_lines) begin
                        state           <= STATE_FILL;
                        table_done      <= 1'b0;
                        shifts_done     <= '0;
                        shift_last      <= 1'b0;
                        shifts_complete <= 1'b0;
                        reads_issued    <= '0;
                        reads_done      <= 1'b0;
                    end
                end
                STATE_FILL : begin
                    if (fill_started && !read_more) begin
                        reads_done <= 1'b1;
                    end
                    if (table_full) begin
                        table_done <= 1'b1;
                    end
                end
                STATE_COUNT : begin
                    // The cluster total takes one cycle after the copy.  In a
                    // block without a fail the lines found are the row lines,
                    // one summary read each, and the column lines, so the line
                    // records number exactly the lines found.
                    cluster_total <= sum_of(root_counts);
                    cross_record  <= (reason == 3'd0) && (reads_issued == 6'd1) && (header_lines == 8'd2);
                    if (cluster_wait != 2'd0) begin
                        cluster_wait <= cluster_wait - 2'd1;
                    end else begin
                        if (reason != 3'd0) begin
                            records_following <= 7'd1;
                        end else if (cross_record) begin
                            records_following <= 7'd1 + cluster_total;
                        end else begin
                            records_following <= 7'(header_lines) + cluster_total;
                        end
                        state <= STATE_HEADER;
                    end
                end
                STATE_HEADER : begin
                    records_made <= '0;
                    if (make) begin
                        state <= cross_record ? STATE_CROSS : STATE_BODY;
                    end
                end
                STATE_CROSS : begin
                    // first the row, then the column after it
                    if (!row_taken && step_fresh) begin
                        cross_row  <= step_position[7:0];
                        row_taken  <= 1'b1;
                    end else if (make) begin
                        records_made <= records_made + 7'd1;
                        state        <= STATE_BODY;
                    end
                end
                STATE_BODY : begin
                    if (reason != 3'd0) begin
                        if (make) begin
                            records_made <= records_made + 7'd1;
                            state        <= STATE_SEND;
                        end
                    end else if (step_fresh && !step_found) begin
                        state <= STATE_SEND;
                    end else if (step_fresh && step_position[8:7] == 2'b11) begin
                        cluster_read    <= 1'b1;
                        cluster_address <= step_position[5:0];
                        cluster_wait    <= 2'd2;
                        state           <= STATE_CLUSTER;
                    end else if (make) begin
                        records_made <= records_made + 7'd1;
                    end
                end
                STATE_CLUSTER : begin
                    if (cluster_wait != 2'd0) begin
                        cluster_wait <= cluster_wait - 2'd1;
                    end else if (make) begin
                        records_made <= records_made + 7'd1;
                        state        <= STATE_BODY;
                    end
                end
                default : begin
                    if (!next_valid && !current_valid) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase

            // The copy follows the inputs while idle.  The table fill then
            // takes one row line a cycle, and analysis end reloads it one
            // cycle after capture, so the late capture decision reaches only
            // pending_load.  The engine starts its next block two cycles after
            // capture at the earliest, which keeps the masks and roots valid
            // for the load.
            // loading and filling are the next cycle's pending_load or idle
            // state and fill state, kept in flops of their own because they
            // select the bits of pending.  Each is kept a second time,
            // inverted, for the upper part of the vector.
            pending_load    <= capture;
            loading         <= loading_next;
            filling         <= filling_next;
            loading_inverse <= !loading_next;
            filling_inverse <= !filling_next;
            pending         <= pending_next;
            // Header fields and root counts follow the engine until capture,
            // which then moves the state alone
            if ((state == STATE_IDLE) || (state == STATE_FILL)) begin
                for (int group = 0; group < 8; group++) begin
                    root_counts[4*group +: 4] <= 4'(count_of({56'd0, root_valid[8*group +: 8]}));
                end
                header_engine   <= engine;
                header_passes   <= 2'(passes - 3'd1);
                header_sequence <= sequence_number;
                header_lines    <= lines_found;
                header_cycles   <= cycles;
                reason          <= fail_reason;
                row_taken       <= 1'b0;
            end
            if (capture) begin
                state           <= STATE_COUNT;
                cluster_wait    <= 2'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending vector
    // ------------------------------------------------------------------------

    logic [255:0] filled_rows;
    logic [447:0] cleared;

    assign loading_next = capture
                          || ((state == STATE_IDLE) && !start_lines)
                          || ((state == STATE_SEND) && !next_valid && !current_valid);
    assign filling_next = !capture && (((state == STATE_IDLE) && start_lines) || (state == STATE_FILL));

    assign filled_rows = above_lowest(pending[255:0]);
    assign cleared     = pending & ~one_hot(clear_high, step_middle, step_low);

    always_comb begin
        for (int i = 0; i < 448; i++) begin
            if ((i < 224) ? loading : !loading_inverse) begin
                pending_next[i] = (i < 256) ? row_mask[i % 256] : ((i < 384) ? col_mask[(i - 256) % 128] : root_valid[(i - 384) % 64]);
            end else if ((i < 128) ? filling : ((i < 256) && !filling_inverse)) begin
                pending_next[i] = filled_rows[i % 256];
            end else begin
                pending_next[i] = cleared[i];
            end
        end
    end

    // Row-line table, clocked only by a shift.  The pop comes late from the
    // record decision, so it drives one gate enable instead of 512 selects.
    logic table_clk;

    fbc_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (fill_shift || table_pop),
        .test_enable (test_mode),
        .gclk        (table_clk)
    );

    always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_table <= '{default: '0};
        end else begin
            for (int entry = 0; entry < TABLE_DEPTH - 1; entry++) begin
                line_table[entry] <= line_table[entry + 1];
            end
            line_table[TABLE_DEPTH - 1] <= summary_pending[1] ? summary_rdata : 16'd0;
        end
    end

    // Record registers and byte output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid     <= 1'b0;
            next_last      <= 1'b0;
            next_record    <= '0;
            current_valid  <= 1'b0;
            current_last   <= 1'b0;
            current_record <= '0;
            byte_index     <= '0;
        end else begin
            if (rec_pop && current_valid) begin
                byte_index <= (byte_index == 3'd5) ? 3'd0 : byte_index + 3'd1;
            end
            if (next_valid && (!current_valid || send_done)) begin
                current_valid  <= 1'b1;
                current_last   <= next_last;
                current_record <= next_record;
                next_valid     <= 1'b0;
            end else if (send_done) begin
                current_valid <= 1'b0;
            end
            if (make) begin
                next_valid  <= 1'b1;
                next_last   <= made_last;
                next_record <= made_record;
            end
        end
    end

    assign rec_valid = current_valid;
    assign rec_byte  = current_record[8 * (3'd5 - byte_index) +: 8];
    assign rec_last  = current_valid && current_last && (byte_index == 3'd5);
    assign busy      = (state != STATE_IDLE) && (state != STATE_FILL);

    // Ready is raised in the cycle of the last shift.  A capture in that
    // cycle is still safe, because the first row record is made later.
    assign table_full  = fill_shift && shift_last;
    assign table_ready = table_done || table_full;

endmodule
