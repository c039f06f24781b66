// ============================================================================
// fbc_rule_unit.sv : signature records of one analysed block
// ============================================================================

module fbc_rule_unit (
    input  logic         clk,
    input  logic         rst_n,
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

    // Lowest set bit as a balanced tree, {found, index}
    function automatic logic [9:0] lowest_set(input logic [511:0] value);
        logic [511:0] found;
        logic [8:0]   index [512];
        found = value;
        for (int i = 0; i < 512; i++) begin
            index[i] = '0;
        end
        for (int level = 0; level < 9; level++) begin
            for (int i = 0; i < (256 >> level); i++) begin
                index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 9'(1 << level));
                found[i] = found[2*i] | found[2*i+1];
            end
        end
        return {found[0], index[0]};
    endfunction

    function automatic logic [511:0] positions_after(input logic [8:0] position);
        logic [31:0]  high_after;
        logic [31:0]  high_equal;
        logic [15:0]  low_after;
        logic [511:0] result;
        for (int i = 0; i < 32; i++) begin
            high_after[i] = 5'(i) > position[8:4];
            high_equal[i] = 5'(i) == position[8:4];
        end
        for (int i = 0; i < 16; i++) begin
            low_after[i] = 4'(i) > position[3:0];
        end
        for (int i = 0; i < 512; i++) begin
            result[i] = high_after[i/16] | (high_equal[i/16] & low_after[i%16]);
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

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [2:0]   state;

    // The line and root copy is searched as one vector, so rows, columns and
    // clusters come out in record order: rows at 0-255, columns at 256-383,
    // roots at 384-447.
    logic [447:0] sources;
    logic [8:0]   search_last;
    logic         search_any;
    logic         step_fresh;
    logic         step_found;
    logic [8:0]   step_position;

    // row-line table, filled and emptied by shifting toward entry 0
    logic [15:0]  line_table [TABLE_DEPTH];
    logic [5:0]   reads_issued;
    logic [5:0]   shifts_done;
    logic [1:0]   summary_pending;
    logic [5:0]   column_slice;
    logic [7:0]   column_lines;
    logic         table_done;
    logic         reads_done;

    // header fields
    logic         header_engine;
    logic [1:0]   header_passes;
    logic [7:0]   header_sequence;
    logic [7:0]   header_lines;
    logic [15:0]  header_cycles;
    logic [2:0]   reason;
    logic [6:0]   records_following;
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

    logic [9:0]   search;
    logic         found;
    logic [8:0]   position;

    assign search   = lowest_set({64'b0, sources} & (search_any ? positions_after(search_last) : {512{1'b1}}));
    assign found         = search[9];
    assign position      = search[8:0];

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------

    logic         next_free;
    logic         send_done;
    logic         make;
    logic [47:0]  made_record;
    logic         made_last;
    logic [8:0]   cluster_bits;
    logic [3:0]   cluster_class;
    logic         table_pop;
    logic         read_more;
    logic         fill_shift;
    logic         table_full;

    assign send_done = rec_pop && current_valid && (byte_index == 3'd5);
    assign next_free = !next_valid || !current_valid || send_done;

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
                make        = next_free && search_any && step_fresh;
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

    assign made_last = (state == STATE_HEADER) ? (records_following == 7'd0) : (records_made + 7'd1 == records_following);

    // ------------------------------------------------------------------------
    // Row-line table fill
    // ------------------------------------------------------------------------

    // Exactly 32 shifts put the first row line in entry 0.  Padding shifts
    // follow the last summary word, so the entries stay in row order.
    assign read_more  = (state == STATE_FILL) && found && !position[8] && (reads_issued != 6'(TABLE_DEPTH));
    assign fill_shift = (state == STATE_FILL) && (shifts_done != 6'(TABLE_DEPTH))
                        && (summary_pending[1] || (reads_done && !summary_read && summary_pending == 2'b00));

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            sources           <= '0;
            search_last       <= '0;
            search_any        <= 1'b0;
            step_fresh        <= 1'b0;
            step_found        <= 1'b0;
            step_position     <= '0;
            reads_issued      <= '0;
            shifts_done       <= '0;
            summary_read      <= 1'b0;
            summary_address   <= '0;
            summary_pending   <= '0;
            column_slice      <= '0;
            column_lines      <= '0;
            table_done        <= 1'b0;
            reads_done        <= 1'b0;
            header_engine     <= 1'b0;
            header_passes     <= '0;
            header_sequence   <= '0;
            header_lines      <= '0;
            header_cycles     <= '0;
            reason            <= '0;
            records_following <= '0;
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

            // search result of the previous cycle, stale after a step
            step_found    <= found;
            step_position <= position;
            step_fresh    <= 1'b1;

            if (read_more) begin
                summary_read    <= 1'b1;
                summary_address <= position[7:0];
                reads_issued    <= reads_issued + 6'd1;
                search_last     <= position;
                search_any      <= 1'b1;
            end
            if (fill_shift) begin
                shifts_done <= shifts_done + 6'd1;
            end

            case (state)
                STATE_IDLE : begin
                    if (start_lines) begin
                        state        <= STATE_FILL;
                        table_done   <= 1'b0;
                        shifts_done  <= '0;
                        column_slice <= '0;
                        column_lines <= '0;
                        reads_issued <= '0;
                        reads_done   <= 1'b0;
                    end
                end
                STATE_FILL : begin
                    // column lines counted four a cycle
                    if (!column_slice[5]) begin
                        column_slice <= column_slice + 6'd1;
                        column_lines <= column_lines + 8'(col_mask[{column_slice[4:0], 2'b00}])
                                        + 8'(col_mask[{column_slice[4:0], 2'b01}])
                                        + 8'(col_mask[{column_slice[4:0], 2'b10}])
                                        + 8'(col_mask[{column_slice[4:0], 2'b11}]);
                    end
                    if (!read_more) begin
                        reads_done <= 1'b1;
                    end
                    if (table_full) begin
                        table_done <= 1'b1;
                    end
                end
                STATE_COUNT : begin
                    // the cluster total takes one cycle after the copy
                    cluster_total <= count_of(sources[447:384]);
                    cross_record  <= (reason == 3'd0) && (reads_issued == 6'd1) && (column_lines == 8'd1);
                    if (cluster_wait != 2'd0) begin
                        cluster_wait <= cluster_wait - 2'd1;
                    end else begin
                        if (reason != 3'd0) begin
                            records_following <= 7'd1;
                        end else if (cross_record) begin
                            records_following <= 7'd1 + cluster_total;
                        end else begin
                            records_following <= 7'(reads_issued) + 7'(column_lines) + cluster_total;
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
                    if (!search_any && step_fresh) begin
                        step_fresh  <= 1'b0;
                        cross_row   <= step_position[7:0];
                        search_last <= step_position;
                        search_any  <= 1'b1;
                    end else if (make) begin
                        step_fresh   <= 1'b0;
                        search_last  <= step_position;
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
                        step_fresh      <= 1'b0;
                        cluster_read    <= 1'b1;
                        cluster_address <= step_position[5:0];
                        cluster_wait    <= 2'd2;
                        search_last     <= step_position;
                        search_any      <= 1'b1;
                        state           <= STATE_CLUSTER;
                    end else if (make) begin
                        step_fresh   <= 1'b0;
                        search_last  <= step_position;
                        search_any   <= 1'b1;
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

            // The copy follows the inputs until analysis end, so the table
            // fill can search the row mask.  The rule unit then owns it.
            if (capture || (state == STATE_IDLE) || (state == STATE_FILL)) begin
                sources <= {root_valid, col_mask, row_mask};
            end
            if (capture) begin
                state           <= STATE_COUNT;
                cluster_wait    <= 2'd1;
                header_engine   <= engine;
                header_passes   <= 2'(passes - 3'd1);
                header_sequence <= sequence_number;
                header_lines    <= lines_found;
                header_cycles   <= cycles;
                reason          <= fail_reason;
                search_any      <= 1'b0;
                step_fresh      <= 1'b0;
            end
            if (start_lines) begin
                search_any <= 1'b0;
            end
        end
    end

    // Row-line table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_table <= '{default: '0};
        end else if (fill_shift || table_pop) begin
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
    assign table_full  = (state == STATE_FILL) && fill_shift && (shifts_done == 6'(TABLE_DEPTH - 1));
    assign table_ready = table_done || table_full;

endmodule
