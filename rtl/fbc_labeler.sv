// ============================================================================
// fbc_labeler.sv : raster labeler of the remaining fail bits
// ============================================================================

module fbc_labeler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         start,
    input  logic [255:0] row_mask,
    input  logic [127:0] col_mask,
    input  logic [255:0] occupancy,
    input  logic [127:0] row_data,
    input  logic [63:0]  cluster_rdata,
    output logic         row_read,
    output logic [7:0]   row_address,
    output logic         cluster_en,
    output logic         cluster_we,
    output logic [5:0]   cluster_address,
    output logic [63:0]  cluster_wdata,
    output logic         done,
    output logic         busy,
    output logic [63:0]  root_valid,
    output logic [6:0]   cluster_count,
    output logic [8:0]   bit_count,
    output logic         fail_bits,
    output logic         fail_clusters
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    // The start wait covers the rule unit's row-line table (32 summary reads),
    // so the engine never waits for table_ready and K_LABEL stays fixed.
    localparam int START_WAIT  = 30;
    localparam int MAX_BITS    = 256;

    // Seven rows cover the six cycles from a request to its row in the queue,
    // so a request never waits for the load decision of the same cycle
    localparam int QUEUE_DEPTH = 7;

    // One read select copy per 32 row bits, and one for the row number
    localparam int SELECT_COPIES = 5;

    localparam logic [1:0] STATE_IDLE  = 2'd0;
    localparam logic [1:0] STATE_START = 2'd1;
    localparam logic [1:0] STATE_RUN   = 2'd2;
    localparam logic [1:0] STATE_DRAIN = 2'd3;

    localparam logic [1:0] SLOT_START  = 2'd0;
    localparam logic [1:0] SLOT_SECOND = 2'd1;
    localparam logic [1:0] SLOT_NEXT   = 2'd2;
    localparam logic [1:0] SLOT_MERGE  = 2'd3;

    // ------------------------------------------------------------------------
    // Helper functions
    // ------------------------------------------------------------------------

    // Lowest set bit as a balanced tree, {found, index}
    function automatic logic [8:0] lowest_set(input logic [255:0] value);
        logic [255:0] found;
        logic [7:0]   index [256];
        found = value;
        for (int i = 0; i < 256; i++) begin
            index[i] = '0;
        end
        for (int level = 0; level < 8; level++) begin
            for (int i = 0; i < (128 >> level); i++) begin
                index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 8'(1 << level));
                found[i] = found[2*i] | found[2*i+1];
            end
        end
        return {found[0], index[0]};
    endfunction

    // Positions above a 7-bit column, split into two 4-bit and 3-bit halves
    function automatic logic [127:0] columns_after(input logic [6:0] column);
        logic [15:0] high_after;
        logic [15:0] high_equal;
        logic [7:0]  low_after;
        logic [127:0] result;
        for (int i = 0; i < 16; i++) begin
            high_after[i] = 4'(i) > column[6:3];
            high_equal[i] = 4'(i) == column[6:3];
        end
        for (int i = 0; i < 8; i++) begin
            low_after[i] = 3'(i) > column[2:0];
        end
        for (int i = 0; i < 128; i++) begin
            result[i] = high_after[i/8] | (high_equal[i/8] & low_after[i%8]);
        end
        return result;
    endfunction

    // Lowest set bit of a 16-row group, {found, index}
    function automatic logic [4:0] lowest_of_group(input logic [15:0] value);
        logic [15:0] found;
        logic [3:0]  index [16];
        found = value;
        for (int i = 0; i < 16; i++) begin
            index[i] = '0;
        end
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < (8 >> level); i++) begin
                index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | 4'(1 << level));
                found[i] = found[2*i] | found[2*i+1];
            end
        end
        return {found[0], index[0]};
    endfunction

    // Record fields: [7:0] row_min, [14:8] col_min, [22:15] row_max,
    // [29:23] col_max, [38:30] count
    function automatic logic [38:0] record_union(input logic [38:0] first, input logic [38:0] second);
        logic [38:0] result;
        result[7:0]   = (second[7:0]   < first[7:0])   ? second[7:0]   : first[7:0];
        result[14:8]  = (second[14:8]  < first[14:8])  ? second[14:8]  : first[14:8];
        result[22:15] = (second[22:15] > first[22:15]) ? second[22:15] : first[22:15];
        result[29:23] = (second[29:23] > first[29:23]) ? second[29:23] : first[29:23];
        result[38:30] = first[38:30] + second[38:30];
        return result;
    endfunction

    function automatic logic [38:0] record_of_bit(input logic [7:0] row, input logic [6:0] column);
        return {9'd1, column, row, column, row};
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [1:0]   state;
    logic [5:0]   timer;
    logic         finish_seen;

    // row requests and queue
    logic [15:0]  groups_left;
    logic [15:0]  current_group_rows;
    logic [15:0]  current_group_previous;
    logic [3:0]   current_group;
    logic         next_group_valid;
    logic [15:0]  next_group_rows;
    logic [15:0]  next_group_previous;
    logic [3:0]   next_group;
    logic         candidate_valid;
    logic [7:0]   candidate_row;
    logic         candidate_adjacent;
    logic [2:0]   outstanding;
    logic [2:0]   outstanding_with_load;
    logic [3:0]   arrive_valid;
    logic [7:0]   arrive_row [4];
    logic [3:0]   arrive_adjacent;
    logic [127:0] arrive_bits;
    logic [7:0]   arrive_group_found;
    logic [3:0]   arrive_group_index [8];
    logic         request_adjacent;
    logic [127:0] queue_bits     [QUEUE_DEPTH];
    logic [8:0]   queue_first    [QUEUE_DEPTH];
    logic [7:0]   queue_row      [QUEUE_DEPTH];
    logic         queue_adjacent [QUEUE_DEPTH];
    logic [2:0]   queue_write;
    logic [2:0]   queue_count;
    logic [2:0]   queued_with_load;
    logic [QUEUE_DEPTH-1:0] read_select [SELECT_COPIES];

    // current and above rows
    logic         row_active;
    logic [7:0]   current_row;
    logic [127:0] current_bits;
    logic [127:0] above_bits;
    logic         pending_valid;
    logic [6:0]   pending_column;
    logic         pending_follows;
    logic [6:0]   label_column_inverse;
    logic         load_delay;
    logic         adjacent_delay;
    logic         labels_clear;

    // bit under processing
    logic         head_valid;
    logic [1:0]   slot;
    logic [6:0]   head_column;
    logic [5:0]   look_label;
    logic         look_valid;
    logic [5:0]   second_label;
    logic         second_valid;
    logic [5:0]   run_root;
    logic         run_new;
    logic         run_id;
    logic [5:0]   check_root_inverse;

    // Copies of look_label for two thirds of the lookup select.  The first is
    // held inverted, like the copy of victim_root below, and the second is
    // zero while look_valid is low, when the root is not used.  Both are
    // therefore kept apart from the original by synthesis.
    logic [5:0]   look_label_inverse;
    logic [5:0]   look_label_valid;

    // Root absorbed by a merge, taken from every lookup so the late merge
    // decision reaches no root register.  The copy for the 64 compares of the
    // merge is held inverted, which keeps synthesis from merging the two.
    logic [5:0]   victim_root;
    logic [5:0]   victim_root_inverse;

    // labels in use and row label buffer
    logic [63:0]  root_flags;
    logic [63:0]  current_refs;
    logic [63:0]  above_refs;
    logic [5:0]   pair_label [64];

    // cluster records
    logic [38:0]  active_record;
    logic         finish_valid;
    logic         finish_id;
    logic [1:0]   finish_age;
    logic [5:0]   finish_address;
    logic [38:0]  finish_record;
    logic         writeback_valid;
    logic [5:0]   writeback_address;
    logic [38:0]  writeback_record;
    logic [1:0]   fetch_valid;
    logic [1:0]   fetch_id;
    logic [1:0]   fetch_forward;
    logic [38:0]  fetch_record [2];

    // results
    logic [8:0]   bits_seen;
    logic [6:0]   clusters;

    // ------------------------------------------------------------------------
    // Row requests
    // ------------------------------------------------------------------------

    logic         running;
    logic         requesting;
    logic [255:0] row_candidates;
    logic [255:0] row_previous;
    logic [15:0]  group_occupied;
    logic [4:0]   group_search;
    logic [4:0]   row_search;
    logic [15:0]  row_found;
    logic [15:0]  rows_after_found;
    logic         group_move;
    logic         group_fill;
    logic         rows_left;
    logic         take;
    logic         issue;
    logic         load_row;

    assign running    = state == STATE_RUN;
    assign requesting = (state == STATE_START) || (state == STATE_RUN);

    // Rows are requested group by group, 16 rows to a group, so every search
    // is 16 wide.  The current group gives its lowest row to the candidate
    // register at each take, and the next group is fetched ahead, so a group
    // change costs no cycle.  A request takes the candidate, which is
    // refilled in the same cycle.  A row follows the previous request exactly
    // when the row below it is a candidate row, because requests go in
    // ascending order.
    assign row_candidates = occupancy & ~row_mask;
    assign row_previous   = {row_candidates[254:0], 1'b0};

    always_comb begin
        for (int group = 0; group < 16; group++) begin
            group_occupied[group] = |row_candidates[16*group +: 16];
        end
    end

    // The lowest group and the lowest row are also kept one-hot, so the
    // group's rows and the row's flags are taken by an AND-OR select.  The
    // prefix OR and the select are written as trees, because the area
    // mapping keeps a chain as a chain.
    logic [15:0]  groups_before;
    logic [15:0]  group_first;
    logic [15:0]  rows_before;
    logic [31:0]  first_words [16];
    logic [15:0]  first_rows;
    logic [15:0]  first_previous;

    always_comb begin
        groups_before = {groups_left[14:0], 1'b0};
        rows_before   = {current_group_rows[14:0], 1'b0};
        for (int span = 1; span < 16; span = span * 2) begin
            for (int i = 15; i >= span; i--) begin
                groups_before[i] = groups_before[i] | groups_before[i - span];
                rows_before[i]   = rows_before[i] | rows_before[i - span];
            end
        end
        group_first = groups_left & ~groups_before;
        for (int group = 0; group < 16; group++) begin
            first_words[group] = group_first[group] ? {row_previous[16*group +: 16], row_candidates[16*group +: 16]} : 32'd0;
        end
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < (8 >> level); i++) begin
                first_words[i] = first_words[2*i] | first_words[2*i+1];
            end
        end
        {first_previous, first_rows} = first_words[0];
    end

    assign group_search     = lowest_of_group(groups_left);
    assign row_search       = lowest_of_group(current_group_rows);
    assign row_found        = current_group_rows & ~rows_before;
    assign rows_after_found = current_group_rows & ~row_found;

    // The request and queue counts take a row load one cycle late, from
    // load_delay, so the late load decision reaches no counter.  The counts
    // of this cycle are the registers less that load.
    assign outstanding = outstanding_with_load - 3'(load_delay);
    assign queue_count = queued_with_load - 3'(load_delay);

    assign issue      = requesting && candidate_valid && (outstanding < 3'(QUEUE_DEPTH));
    assign take       = requesting && (!candidate_valid || issue);
    assign group_move = requesting && (!row_search[4] || (take && (rows_after_found == 16'd0)));
    assign group_fill = requesting && (group_move || !next_group_valid);

    assign rows_left = candidate_valid || row_search[4] || next_group_valid || (outstanding != 3'd0);

    // ------------------------------------------------------------------------
    // Row queue
    // ------------------------------------------------------------------------

    logic         front_valid;
    logic [127:0] front_bits;
    logic [7:0]   front_row;
    logic [8:0]   front_first;
    logic         front_adjacent;

    // Rows load in request order, so a row follows the loaded row exactly
    // when it follows the previous request.  The flag is set at the request,
    // and the first bit is found on arrival, which keeps the row compare and
    // the search off the load path.  The row is registered on arrival first,
    // because the bank select and the wires from the read registers leave no
    // time for the search in the same cycle.  The search is split in two
    // around that register: the lowest bit of each 16-bit group before it,
    // the lowest group after it.
    logic [127:0] row_bits;
    logic [4:0]   row_group_search [8];
    logic [7:0]   groups_before_first;
    logic [6:0]   first_terms [8];
    logic [8:0]   arrive_first;

    assign row_bits = row_data & ~col_mask;

    always_comb begin
        for (int group = 0; group < 8; group++) begin
            row_group_search[group] = lowest_of_group(row_bits[16*group +: 16]);
        end
        groups_before_first = {arrive_group_found[6:0], 1'b0};
        for (int span = 1; span < 8; span = span * 2) begin
            for (int group = 7; group >= span; group--) begin
                groups_before_first[group] = groups_before_first[group] | groups_before_first[group - span];
            end
        end
        for (int group = 0; group < 8; group++) begin
            first_terms[group] = (arrive_group_found[group] && !groups_before_first[group])
                                 ? {3'(group), arrive_group_index[group]} : 7'd0;
        end
        for (int level = 0; level < 3; level++) begin
            for (int i = 0; i < (4 >> level); i++) begin
                first_terms[i] = first_terms[2*i] | first_terms[2*i+1];
            end
        end
        arrive_first = {|arrive_group_found, 1'b0, first_terms[0]};
    end

    always_comb begin
        front_bits     = '0;
        front_first    = '0;
        front_row      = '0;
        front_adjacent = 1'b0;
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
            for (int slice = 0; slice < 4; slice++) begin
                if (read_select[slice][i]) begin
                    front_bits[32*slice +: 32] = front_bits[32*slice +: 32] | queue_bits[i][32*slice +: 32];
                end
            end
            if (read_select[4][i]) begin
                front_first    = front_first | queue_first[i];
                front_row      = front_row | queue_row[i];
                front_adjacent = front_adjacent | queue_adjacent[i];
            end
        end
    end

    assign front_valid = queue_count != 3'd0;

    // ------------------------------------------------------------------------
    // Neighbours of the pending bit, selected a cycle ahead
    // ------------------------------------------------------------------------

    // The label buffer holds one label per column pair, because both columns
    // of a pair always belong to one run.  The three neighbours above column p
    // lie in pairs lo = (p-1)/2 and hi = (p+1)/2, one even and one odd.  The
    // even pair is in the quad of p+1 and the odd pair in the quad of p-1, so
    // each is picked from the quad of p and its neighbour before the wide
    // select, which then takes its index straight from pending_column.
    logic [6:0]   label_column;
    logic [4:0]   label_quad;
    logic [4:0]   pending_quad;
    logic         high_odd;
    logic         label_even_ahead;
    logic         label_odd_behind;
    logic         even_ahead;
    logic         odd_behind;
    logic [5:0]   even_labels [32];
    logic [5:0]   odd_labels  [32];
    logic [1:0]   even_pairs  [32];
    logic [1:0]   odd_pairs   [32];
    logic [5:0]   even_label;
    logic [5:0]   odd_label;
    logic [1:0]   even_bits;
    logic [1:0]   odd_bits;
    logic [5:0]   high_label;
    logic [5:0]   low_label;
    logic [1:0]   high_bits;
    logic [1:0]   low_bits;
    logic         above_left;
    logic         above_middle;
    logic         above_right;
    logic         pending_start;
    logic [5:0]   pending_look_label;
    logic         pending_look_valid;
    logic         pending_second_valid;

    // The label selects take their own inverted copy of pending_column, so
    // each copy drives half of the select fan and synthesis keeps them apart
    assign label_column     = ~label_column_inverse;
    assign label_quad       = label_column[6:2];
    assign label_even_ahead = label_column[1:0] == 2'b11;
    assign label_odd_behind = label_column[1:0] == 2'b00;
    assign pending_quad     = pending_column[6:2];
    assign high_odd         = pending_column[1] ^ pending_column[0];
    assign even_ahead       = pending_column[1:0] == 2'b11;
    assign odd_behind       = pending_column[1:0] == 2'b00;

    // Quads wrap at the row ends, where the edge checks below discard them
    always_comb begin
        for (int quad = 0; quad < 32; quad++) begin
            even_labels[quad] = label_even_ahead ? pair_label[2 * ((quad + 1) % 32)] : pair_label[2 * quad];
            odd_labels[quad]  = label_odd_behind ? pair_label[2 * ((quad + 31) % 32) + 1] : pair_label[2 * quad + 1];
            even_pairs[quad]  = even_ahead ? above_bits[4 * ((quad + 1) % 32) +: 2] : above_bits[4 * quad +: 2];
            odd_pairs[quad]   = odd_behind ? above_bits[4 * ((quad + 31) % 32) + 2 +: 2] : above_bits[4 * quad + 2 +: 2];
        end
    end

    assign even_label = even_labels[label_quad];
    assign odd_label  = odd_labels[label_quad];
    assign even_bits  = even_pairs[pending_quad];
    assign odd_bits   = odd_pairs[pending_quad];

    always_comb begin
        if (high_odd) begin
            high_label = odd_label;
            low_label  = even_label;
            high_bits  = odd_bits;
            low_bits   = even_bits;
        end else begin
            high_label = even_label;
            low_label  = odd_label;
            high_bits  = even_bits;
            low_bits   = odd_bits;
        end
    end

    always_comb begin
        if (pending_column[0]) begin
            above_left   = low_bits[0];
            above_middle = low_bits[1];
            above_right  = high_bits[0] && (pending_column != 7'd127);
        end else begin
            above_left   = low_bits[1] && (pending_column != 7'd0);
            above_middle = high_bits[0];
            above_right  = high_bits[1];
        end
    end

    // pending_follows is set when the pending bit was taken as the column
    // right after the head bit
    assign pending_start = !(head_valid && pending_follows);

    // A run start looks at c-1, c, c+1 and can merge only c+1 past a gap
    always_comb begin
        if (pending_start) begin
            pending_look_label   = (above_left || (above_middle && pending_column[0])) ? low_label : high_label;
            pending_look_valid   = above_left || above_middle || above_right;
            pending_second_valid = above_left && !above_middle && above_right;
        end else begin
            pending_look_label   = high_label;
            pending_look_valid   = above_right;
            pending_second_valid = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Equivalence lookup and merge decision
    // ------------------------------------------------------------------------

    logic [5:0]   lookup_root;
    logic         lookup_match;
    logic [63:0]  labels_in_use;
    logic [8:0]   free_search;
    logic         all_in_use;
    logic         slot_first;
    logic         merge_found;
    logic         head_last;
    logic         head_free;
    logic         advance;
    logic         row_end;
    logic         finish;
    logic         run_continues;
    logic         run_end;
    logic         over_bits;
    logic         over_labels;
    logic         failing;
    logic [6:0]   next_column;
    logic [8:0]   next_search;
    logic         next_follows;

    assign labels_in_use = root_flags | current_refs | above_refs;
    assign free_search   = lowest_set({192'b0, ~labels_in_use});
    assign all_in_use    = &labels_in_use;

    assign slot_first  = head_valid && ((slot == SLOT_START) || (slot == SLOT_NEXT));
    assign merge_found = look_valid && !lookup_match;

    always_comb begin
        head_last = 1'b0;
        if (head_valid) begin
            case (slot)
                SLOT_SECOND : head_last = !merge_found;
                SLOT_NEXT   : head_last = !merge_found;
                SLOT_MERGE  : head_last = 1'b1;
                default     : head_last = 1'b0;
            endcase
        end
    end

    // The 257th bit fails the block; a run start needing a label with all 64
    // in use fails it too, both checked in the bit's first cycle.
    assign over_bits   = slot_first && (bits_seen == 9'(MAX_BITS));
    assign over_labels = head_valid && (slot == SLOT_START) && !look_valid && all_in_use;
    assign failing     = over_bits || over_labels;

    // The head stays in a start cycle, and in a check cycle that finds a
    // merge.  The steps below take the merge decision last, because it comes
    // from the equivalence lookup near the end of the cycle.
    logic         head_waits;
    logic         head_checks;
    logic         head_busy;
    logic         step_ready;

    assign head_waits  = head_valid && (slot == SLOT_START);
    assign head_checks = head_valid && ((slot == SLOT_SECOND) || (slot == SLOT_NEXT));
    assign head_busy   = head_waits || (head_checks && merge_found);
    assign step_ready  = running && !failing && !head_waits;

    assign head_free = !head_busy;
    assign advance   = step_ready && row_active && pending_valid && !(head_checks && merge_found);
    assign row_end   = running && !failing
                       && (!row_active || (!pending_valid && !head_waits && !(head_checks && merge_found)));
    assign load_row  = row_end && front_valid;
    assign finish    = row_end && !front_valid && !rows_left;

    assign run_continues = pending_valid && pending_follows;
    assign run_end       = !failing && head_last && !run_continues;

    assign next_search = lowest_set({128'b0, current_bits & columns_after(pending_column)});
    assign next_column = next_search[6:0];

    // The next bit follows the pending one exactly when it is column p+1.
    // The compare replaces a 128-way select on pending_column, whose fan
    // sets the pace of the search.
    assign next_follows = next_search[8] && (next_column == pending_column + 7'd1);

    // ------------------------------------------------------------------------
    // Equivalence table
    // ------------------------------------------------------------------------

    logic         create;
    logic         merge;

    assign create = head_valid && (slot == SLOT_SECOND) && run_new;
    assign merge  = head_valid && (slot == SLOT_MERGE);

    fbc_equiv_table u_equiv_table (
        .clk          (clk),
        .rst_n        (rst_n),
        .lookup_label (look_label),
        .lookup_copy  (~look_label_inverse),
        .lookup_valid (look_label_valid),
        .lookup_root  (lookup_root),
        .lookup_match (lookup_match),
        .match_root   (~check_root_inverse),
        .compare_root (~victim_root_inverse),
        .create       (create),
        .create_label (run_root),
        .merge        (merge),
        .merge_root   (run_root)
    );

    // ------------------------------------------------------------------------
    // Cluster SRAM access
    // ------------------------------------------------------------------------

    // A run reads its root in its second start cycle and each absorbed root
    // in the merge cycle.  Writes take any cycle without a read.
    logic         read_root;
    logic         read_now;
    logic [5:0]   read_address;
    logic         write_now;
    logic         hit_writeback;
    logic         hit_finish;
    logic         arrival;
    logic [38:0]  arrival_record;
    logic         arrival_finish;
    logic         arrival_active;
    logic [38:0]  finish_complete;
    logic         finish_last;
    logic [38:0]  active_base;
    logic [38:0]  active_next;

    assign read_root    = head_valid && (slot == SLOT_SECOND) && !run_new;
    assign read_now     = read_root || merge;
    assign read_address = (slot == SLOT_MERGE) ? victim_root : run_root;
    assign write_now    = writeback_valid && !read_now;

    assign cluster_en      = read_now || write_now;
    assign cluster_we      = !read_now;
    assign cluster_address = read_now ? read_address : writeback_address;
    assign cluster_wdata   = {25'b0, writeback_record};

    // A record still in the pipeline is newer than the SRAM copy.  The reader
    // takes it instead, and the pipeline copy is dropped.
    assign finish_last   = finish_valid && (finish_age == 2'd2);
    assign hit_writeback = read_now && writeback_valid && (writeback_address == read_address);
    assign hit_finish    = read_now && finish_last && (finish_address == read_address);

    assign arrival        = fetch_valid[1];
    assign arrival_record = fetch_forward[1] ? fetch_record[1] : cluster_rdata[38:0];
    assign arrival_finish = arrival && finish_valid && (finish_id == fetch_id[1]);
    assign arrival_active = arrival && !arrival_finish;

    assign finish_complete = arrival_finish ? record_union(finish_record, arrival_record) : finish_record;

    always_comb begin
        active_base = active_record;
        if (head_valid && (slot == SLOT_START)) begin
            active_base = record_of_bit(current_row, head_column);
        end else if (head_valid && (slot == SLOT_NEXT)) begin
            active_base[29:23] = (head_column > active_record[29:23]) ? head_column : active_record[29:23];
            active_base[38:30] = active_record[38:30] + 9'd1;
        end
        active_next = arrival_active ? record_union(active_base, arrival_record) : active_base;
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    logic [63:0]  root_decode;
    logic [63:0]  victim_decode;
    logic [63:0]  refs_next;
    logic         label_write;

    always_comb begin
        root_decode   = '0;
        victim_decode = '0;
        root_decode[run_root]       = 1'b1;
        victim_decode[victim_root]  = 1'b1;
    end

    assign refs_next   = (head_valid && (slot == SLOT_SECOND)) ? (current_refs | root_decode) : current_refs;
    // The pair takes the run's root in every cycle of the bit after its
    // first, which keeps the merge decision off the 384 buffer flops.  A
    // write before the last cycle can reach a pair that the next bit reads
    // only when that bit starts a run two columns on and its upper left
    // neighbour is in the pair.  That neighbour touches the head bit, so its
    // root is the run's root once the head's merge is written, and the next
    // bit's lookup returns the same root either way.
    assign label_write = head_valid && (slot != SLOT_START);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            timer         <= '0;
            finish_seen   <= 1'b0;
            done          <= 1'b0;
            fail_bits     <= 1'b0;
            fail_clusters <= 1'b0;
        end else begin
            done        <= 1'b0;
            finish_seen <= finish;
            case (state)
                STATE_IDLE : begin
                    if (start) begin
                        state         <= STATE_START;
                        timer         <= '0;
                        fail_bits     <= 1'b0;
                        fail_clusters <= 1'b0;
                    end
                end
                STATE_START : begin
                    timer <= timer + 6'd1;
                    if (timer == 6'(START_WAIT - 1)) begin
                        state <= STATE_RUN;
                        timer <= '0;
                    end
                end
                STATE_RUN : begin
                    // A finish is taken a cycle late and the drain starts one
                    // count on, so done keeps its cycle and the late merge
                    // check stays off the state.  Once reached, the finish
                    // condition holds until the state moves.
                    if (failing) begin
                        fail_bits     <= over_bits;
                        fail_clusters <= over_labels;
                        state         <= STATE_DRAIN;
                    end
                    if (finish_seen) begin
                        state <= STATE_DRAIN;
                        timer <= 6'd1;
                    end
                end
                default : begin
                    timer <= timer + 6'd1;
                    if (timer == 6'd2) begin
                        state <= STATE_IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Row requests.  The buffer registers row_read beside the SRAMs, so a row
    // arrives three cycles after it and is registered in the fourth.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_read           <= 1'b0;
            row_address        <= '0;
            groups_left            <= '0;
            current_group_rows     <= '0;
            current_group_previous <= '0;
            current_group          <= '0;
            next_group_valid       <= 1'b0;
            next_group_rows        <= '0;
            next_group_previous    <= '0;
            next_group             <= '0;
            candidate_valid        <= 1'b0;
            candidate_row          <= '0;
            candidate_adjacent     <= 1'b0;
            request_adjacent       <= 1'b0;
            outstanding_with_load  <= '0;
            arrive_valid       <= '0;
            arrive_row         <= '{default: '0};
            arrive_adjacent    <= '0;
            arrive_bits        <= '0;
            arrive_group_found <= '0;
            arrive_group_index <= '{default: '0};
        end else begin
            row_read        <= issue;
            arrive_valid    <= {arrive_valid[2:0], row_read};
            arrive_row[0]   <= row_address;
            arrive_row[1]   <= arrive_row[0];
            arrive_row[2]   <= arrive_row[1];
            arrive_row[3]   <= arrive_row[2];
            arrive_adjacent <= {arrive_adjacent[2:0], request_adjacent};
            arrive_bits     <= row_bits;
            for (int group = 0; group < 8; group++) begin
                arrive_group_found[group] <= row_group_search[group][4];
                arrive_group_index[group] <= row_group_search[group][3:0];
            end
            if (state == STATE_IDLE) begin
                groups_left        <= group_occupied;
                current_group_rows <= '0;
                next_group_valid   <= 1'b0;
                candidate_valid    <= 1'b0;
                outstanding_with_load <= '0;
            end else begin
                outstanding_with_load <= outstanding + 3'(issue);

                // candidate row
                if (take) begin
                    candidate_valid    <= row_search[4];
                    candidate_row      <= {current_group, row_search[3:0]};
                    candidate_adjacent <= |(current_group_previous & row_found);
                end

                // current group, refilled from the next one when it runs out
                if (group_move) begin
                    current_group_rows     <= next_group_valid ? next_group_rows : '0;
                    current_group_previous <= next_group_previous;
                    current_group          <= next_group;
                end else if (take) begin
                    current_group_rows <= rows_after_found;
                end

                // next group
                if (group_fill) begin
                    next_group_valid    <= group_search[4];
                    next_group_rows     <= first_rows;
                    next_group_previous <= first_previous;
                    next_group          <= group_search[3:0];
                    groups_left         <= groups_left & ~group_first;
                end
            end
            if (issue) begin
                row_address      <= candidate_row;
                request_adjacent <= candidate_adjacent;
            end
        end
    end

    // Row queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_bits     <= '{default: '0};
            queue_first    <= '{default: '0};
            queue_row      <= '{default: '0};
            queue_adjacent <= '{default: '0};
            queue_write    <= '0;
            queued_with_load <= '0;
        end else begin
            if (state == STATE_IDLE) begin
                queue_write <= '0;
                queued_with_load <= '0;
            end else begin
                if (arrive_valid[3]) begin
                    queue_bits[queue_write]     <= arrive_bits;
                    queue_first[queue_write]    <= arrive_first;
                    queue_row[queue_write]      <= arrive_row[3];
                    queue_adjacent[queue_write] <= arrive_adjacent[3];
                    queue_write                 <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
                end
                queued_with_load <= queue_count + 3'(arrive_valid[3]);
            end
        end
    end

    // The read select is one-hot and kept in several copies, each driving
    // a 32-bit slice.  Every copy rotates its own value, so the copies have
    // distinct logic and synthesis keeps them apart.  It is clocked only by a
    // row load or while idle, for the same reason as the row registers below.
    logic select_clk;

    fbc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (load_row || (state == STATE_IDLE)),
        .test_enable (test_mode),
        .gclk        (select_clk)
    );

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select <= '{default: QUEUE_DEPTH'(1)};
        end else if (state == STATE_IDLE) begin
            read_select <= '{default: QUEUE_DEPTH'(1)};
        end else begin
            for (int copy = 0; copy < SELECT_COPIES; copy++) begin
                read_select[copy] <= {read_select[copy][QUEUE_DEPTH-2:0], read_select[copy][QUEUE_DEPTH-1]};
            end
        end
    end

    // Row registers, clocked only by a row load.  The load decision comes
    // late from the merge check, so it drives one gate enable here instead of
    // the selects of 264 flops.
    logic row_clk;

    fbc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (load_row),
        .test_enable (test_mode),
        .gclk        (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
            current_row  <= '0;
            current_bits <= '0;
            above_bits   <= '0;
        end else begin
            current_row  <= front_row;
            current_bits <= front_bits;
            above_bits   <= front_adjacent ? current_bits : '0;
        end
    end

    // Pending bit, clocked only by a row load or an advance.  The two never
    // meet, so the data select comes from flops and the late merge decision
    // reaches only the gate enable.
    logic pending_clk;
    logic pending_from_row;

    assign pending_from_row = !(row_active && pending_valid);

    fbc_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (load_row || advance),
        .test_enable (test_mode),
        .gclk        (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid        <= 1'b0;
            pending_column       <= '0;
            pending_follows      <= 1'b0;
            label_column_inverse <= '1;
        end else if (pending_from_row) begin
            pending_valid        <= front_first[8];
            pending_column       <= front_first[6:0];
            pending_follows      <= 1'b0;
            label_column_inverse <= ~front_first[6:0];
        end else begin
            pending_valid        <= next_search[8];
            pending_column       <= next_column;
            pending_follows      <= next_follows;
            label_column_inverse <= ~next_column;
        end
    end

    // Head bit neighbours, clocked only by an advance or the first step of
    // a run start, for the same reason.  The step can happen only while the
    // head is in its first start cycle, which never frees the head.
    logic head_clk;
    logic start_step;

    assign start_step = head_valid && (slot == SLOT_START);

    fbc_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (advance || start_step),
        .test_enable (test_mode),
        .gclk        (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_column         <= '0;
            look_label          <= '0;
            look_label_inverse  <= '1;
            look_label_valid    <= '0;
            look_valid          <= 1'b0;
            second_label        <= '0;
            second_valid        <= 1'b0;
        end else if (start_step) begin
            look_label          <= second_label;
            look_label_inverse  <= ~second_label;
            look_label_valid    <= second_valid ? second_label : 6'd0;
            look_valid          <= second_valid;
        end else begin
            head_column         <= pending_column;
            look_label          <= pending_look_label;
            look_label_inverse  <= ~pending_look_label;
            look_label_valid    <= pending_look_valid ? pending_look_label : 6'd0;
            look_valid          <= pending_look_valid;
            second_label        <= high_label;
            second_valid        <= pending_second_valid;
        end
    end

    // Head state and run roots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_active          <= 1'b0;
            head_valid          <= 1'b0;
            slot                <= SLOT_START;
            run_root            <= '0;
            run_new             <= 1'b0;
            run_id              <= 1'b0;
            check_root_inverse  <= '1;
            victim_root         <= '0;
            victim_root_inverse <= '1;
        end else begin
            if (state == STATE_IDLE) begin
                row_active <= 1'b0;
                head_valid <= 1'b0;
            end

            // next row
            if (load_row) begin
                row_active <= 1'b1;
                head_valid <= 1'b0;
            end else if (running && row_end) begin
                row_active <= 1'b0;
                head_valid <= 1'b0;
            end

            // next bit
            if (advance) begin
                head_valid <= 1'b1;
                slot       <= pending_start ? SLOT_START : SLOT_NEXT;
            end else if (head_valid && !head_free) begin
                slot <= (slot == SLOT_START) ? SLOT_SECOND : SLOT_MERGE;
            end

            // Run root, taken in the first start cycle, which never frees the
            // head.  Its inverted copy feeds the merge check alone.
            if (head_valid && (slot == SLOT_START)) begin
                run_root           <= look_valid ? lookup_root : free_search[5:0];
                check_root_inverse <= ~(look_valid ? lookup_root : free_search[5:0]);
                run_new            <= !look_valid;
                run_id             <= !run_id;
            end

            victim_root         <= lookup_root;
            victim_root_inverse <= ~lookup_root;

            // A block fail drops the bit under processing.  head_valid then
            // implies the run state, so the bit steps leave out the wide
            // state decode.
            if (failing) begin
                head_valid <= 1'b0;
            end
        end
    end

    // Labels in use, label buffer and counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_flags     <= '0;
            current_refs   <= '0;
            above_refs     <= '0;
            pair_label     <= '{default: '0};
            bits_seen      <= '0;
            clusters       <= '0;
            load_delay     <= 1'b0;
            adjacent_delay <= 1'b0;
            labels_clear   <= 1'b0;
        end else begin
            load_delay     <= load_row;
            adjacent_delay <= front_adjacent;
            labels_clear   <= (state == STATE_IDLE) && start;

            // Cleared in the first cycle of the start wait from a flop of its
            // own, because start comes late from the engine's pass decision
            if (labels_clear) begin
                root_flags   <= '0;
                current_refs <= '0;
                above_refs   <= '0;
                bits_seen    <= '0;
                clusters     <= '0;
            end else begin
                if (create) begin
                    root_flags <= root_flags | root_decode;
                    clusters   <= clusters + 7'd1;
                end
                if (merge) begin
                    root_flags <= root_flags & ~victim_decode;
                    clusters   <= clusters - 7'd1;
                end
                if (slot_first) begin
                    bits_seen <= bits_seen + 9'd1;
                end

                // The finished row becomes the row above only when adjacent.
                // This is done in the cycle after the load, when no bit is
                // under processing, so the load decision stays off these flops.
                if (load_delay) begin
                    current_refs <= '0;
                    above_refs   <= adjacent_delay ? current_refs : '0;
                end else begin
                    current_refs <= refs_next;
                end

                // The pair is overwritten in place.  Only the next bit can
                // still need its label from the row above.
                if (label_write) begin
                    pair_label[head_column[6:1]] <= run_root;
                end
            end
        end
    end

    // Cluster records: active run, finishing run, write-back buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_record     <= '0;
            finish_valid      <= 1'b0;
            finish_id         <= 1'b0;
            finish_age        <= '0;
            finish_address    <= '0;
            finish_record     <= '0;
            writeback_valid   <= 1'b0;
            writeback_address <= '0;
            writeback_record  <= '0;
            fetch_valid       <= '0;
            fetch_id          <= '0;
            fetch_forward     <= '0;
            fetch_record      <= '{default: '0};
        end else begin
            active_record <= active_next;

            fetch_valid[0]   <= read_now;
            fetch_id[0]      <= run_id;
            fetch_forward[0] <= hit_writeback || hit_finish;
            fetch_record[0]  <= hit_writeback ? writeback_record : finish_complete;
            fetch_valid[1]   <= fetch_valid[0];
            fetch_id[1]      <= fetch_id[0];
            fetch_forward[1] <= fetch_forward[0];
            fetch_record[1]  <= fetch_record[0];

            // Only the valid flags see the idle state.  The records load
            // in every state, which keeps the wide state decode off them.
            if (state == STATE_IDLE) begin
                finish_valid    <= 1'b0;
                writeback_valid <= 1'b0;
            end else begin
                if (run_end) begin
                    finish_valid <= 1'b1;
                    finish_age   <= 2'd1;
                end else if (finish_last) begin
                    finish_valid <= 1'b0;
                end else if (finish_valid) begin
                    finish_age <= finish_age + 2'd1;
                end

                if (finish_last && !hit_finish) begin
                    writeback_valid <= 1'b1;
                end else if (write_now || hit_writeback) begin
                    writeback_valid <= 1'b0;
                end
            end

            // Runs end at least two cycles apart, so no run ends while the
            // record before it is one cycle old.  The record is therefore
            // loaded without run_end, which comes late from the merge check,
            // and is ignored while finish_valid is low.
            if (finish_valid && !finish_last) begin
                finish_record <= finish_complete;
            end else begin
                finish_id      <= run_id;
                finish_address <= run_root;
                finish_record  <= active_next;
            end

            if (finish_last && !hit_finish) begin
                writeback_address <= finish_address;
                writeback_record  <= finish_complete;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign busy          = state != STATE_IDLE;
    assign root_valid    = root_flags;
    assign cluster_count = clusters;
    assign bit_count     = bits_seen;

endmodule
