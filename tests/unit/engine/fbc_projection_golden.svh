// ============================================================================
// fbc_projection_golden.svh : reference projection and labeling cost
// ============================================================================

typedef logic [127:0] bitmap_t [256];

typedef struct {
    int           passes;
    int           lines;
    bit           line_fail;
    logic [255:0] row_mask;
    logic [127:0] col_mask;
    logic [255:0] occupancy;
    logic [15:0]  summary [256];
    bit           summary_written [256];
    int           label_cost;
} projection_t;

// Longest run of a row, masked columns bridging between two fails
function automatic int row_run(input logic [127:0] fails, input logic [127:0] col_mask);
    int best;
    int start;
    bit open;
    best = 0;
    start = 0;
    open = 0;
    for (int c = 0; c < 128; c++) begin
        if (fails[c]) begin
            if (!open) begin
                start = c;
                open  = 1;
            end
            if (c - start + 1 > best) begin
                best = c - start + 1;
            end
        end else if (!col_mask[c]) begin
            open = 0;
        end
    end
    return best;
endfunction

function automatic int count_ones(input logic [255:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 256; i++) begin
        total += int'(value[i]);
    end
    return total;
endfunction

// Union-find over provisional labels, only to count merges
function automatic int find_root(ref int parent [1024], input int label);
    while (parent[label] != label) begin
        label = parent[label];
    end
    return label;
endfunction

// SUM over visited rows of 1 + bits + runs + merges
function automatic int label_cost(const ref bitmap_t bitmap, input logic [255:0] row_mask,
                                  input logic [127:0] col_mask, input logic [255:0] occupancy);
    int parent [1024];
    int above  [128];
    int current [128];
    int labels;
    int cost;
    int previous_row;
    bit have_above;
    logic [127:0] remaining;

    labels = 0;
    cost = 0;
    previous_row = -2;
    for (int c = 0; c < 128; c++) begin
        above[c] = -1;
    end

    for (int r = 0; r < 256; r++) begin
        if (!occupancy[r]) begin
            continue;
        end
        have_above = (previous_row == r - 1);
        remaining = row_mask[r] ? '0 : (bitmap[r] & ~col_mask);
        for (int c = 0; c < 128; c++) begin
            current[c] = -1;
        end
        cost += 1;
        for (int c = 0; c < 128; c++) begin
            int root;
            if (!remaining[c]) begin
                continue;
            end
            cost += 1;
            if (c == 0 || !remaining[c-1]) begin
                // Run start
                cost += 1;
                root = -1;
                for (int d = -1; d <= 1; d++) begin
                    int n;
                    n = c + d;
                    if (have_above && n >= 0 && n < 128 && above[n] >= 0) begin
                        int other;
                        other = find_root(parent, above[n]);
                        if (root < 0) begin
                            root = other;
                        end else if (other != root) begin
                            parent[other] = root;
                            cost += 1;
                        end
                    end
                end
                if (root < 0) begin
                    root = labels;
                    parent[labels] = labels;
                    labels += 1;
                end
            end else begin
                root = find_root(parent, current[c-1]);
                if (have_above && c + 1 < 128 && above[c+1] >= 0) begin
                    int other;
                    other = find_root(parent, above[c+1]);
                    if (other != root) begin
                        parent[other] = root;
                        cost += 1;
                    end
                end
            end
            current[c] = root;
        end
        above = current;
        previous_row = r;
    end
    return cost;
endfunction

function automatic void project(const ref bitmap_t bitmap, input logic [15:0] row_thresh,
                                input logic [15:0] col_thresh, input logic [5:0] line_cap,
                                ref projection_t result);
    int cap;
    cap = (line_cap > 32) ? 32 : int'(line_cap);
    result.row_mask  = '0;
    result.col_mask  = '0;
    result.occupancy = '0;
    result.lines     = 0;
    result.line_fail = 0;
    result.passes    = 0;
    for (int r = 0; r < 256; r++) begin
        result.summary[r] = '0;
        result.summary_written[r] = 0;
    end

    for (int pass = 1; pass <= 4; pass++) begin
        logic [255:0] new_rows;
        logic [127:0] new_cols;
        new_rows = '0;
        new_cols = '0;
        result.passes = pass;

        // Rows
        for (int r = 0; r < 256; r++) begin
            logic [127:0] fails;
            int count;
            int run;
            result.occupancy[r] = 1'b0;
            if (result.row_mask[r]) begin
                continue;
            end
            fails = bitmap[r] & ~result.col_mask;
            count = count_ones({128'h0, fails});
            run   = row_run(fails, result.col_mask);
            result.summary[r] = {8'(run), 8'(count)};
            result.summary_written[r] = 1;
            if (count > int'(row_thresh[7:0]) || run > int'(row_thresh[15:8])) begin
                new_rows[r] = 1'b1;
            end else begin
                result.occupancy[r] = (count != 0);
            end
        end

        // Columns
        for (int c = 0; c < 128; c++) begin
            int count;
            int best;
            int start;
            bit open;
            if (result.col_mask[c]) begin
                continue;
            end
            count = 0;
            best = 0;
            start = 0;
            open = 0;
            for (int r = 0; r < 256; r++) begin
                if (result.row_mask[r]) begin
                    continue;
                end
                if (bitmap[r][c]) begin
                    count += 1;
                    if (!open) begin
                        start = r;
                        open  = 1;
                    end
                    if (r - start + 1 > best) begin
                        best = r - start + 1;
                    end
                end else begin
                    open = 0;
                end
            end
            if (count > 255) count = 255;
            if (best > 255) best = 255;
            if (count > int'(col_thresh[7:0]) || best > int'(col_thresh[15:8])) begin
                new_cols[c] = 1'b1;
            end
        end

        result.row_mask |= new_rows;
        result.col_mask |= new_cols;
        result.lines += count_ones(new_rows) + count_ones({128'h0, new_cols});
        if (result.lines > cap) begin
            result.line_fail = 1;
            break;
        end
        if (new_rows == '0 && new_cols == '0) begin
            break;
        end
    end

    result.label_cost = result.line_fail ? 0 : label_cost(bitmap, result.row_mask, result.col_mask, result.occupancy);
endfunction
