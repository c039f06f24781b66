// ============================================================================
// fbc_engine.sv : one analysis engine with its banks and memories
// ============================================================================

module fbc_engine #(
    parameter int ENGINE_ID = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // Words from dispatch
    input  logic        wr_valid,
    input  logic [9:0]  wr_index,
    input  logic [31:0] wr_data,
    input  logic        wr_config_valid,
    input  logic [15:0] wr_row_thresh,
    input  logic [15:0] wr_col_thresh,
    input  logic [5:0]  wr_line_cap,
    input  logic [7:0]  wr_sequence,
    output logic        bank_free,
    output logic        idle,

    // Records to the result unit
    input  logic        rec_pop,
    output logic        rec_valid,
    output logic [7:0]  rec_byte,
    output logic        rec_last,

    // Status
    output logic [15:0] max_cycles,

    // Memory BIST
    input  logic        bist_start,
    output logic        bist_running,
    output logic [5:0]  bist_done,
    output logic [5:0]  bist_fail
);

    // ------------------------------------------------------------------------
    // Bank fill state
    // ------------------------------------------------------------------------

    // fill_bank is the bank of the open or last block, so the first block
    // after reset goes to bank 0. A block closes on its word 1023, or on the
    // next index-0 word if that word was lost, so that every dispatched block
    // gets its records and the order queue never waits on a missing header.
    logic       fill_bank;
    logic       fill_open;
    logic [1:0] bank_held;
    logic       write_bank;
    logic       write_valid;
    logic       write_last;
    logic       bank_release;
    logic       analysis_bank;

    assign write_bank  = wr_config_valid ? ~fill_bank : fill_bank;
    assign write_valid = wr_valid & (wr_config_valid | fill_open);
    assign write_last  = write_valid & (wr_index == 10'h3FF);
    assign bank_free   = ~bank_held[~fill_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_bank <= 1'b1;
            fill_open <= 1'b0;
            bank_held <= '0;
        end else begin
            if (wr_config_valid) begin
                fill_bank <= ~fill_bank;
                fill_open <= 1'b1;
                if (fill_open) begin
                    bank_held[fill_bank] <= 1'b1;
                end
            end

            if (write_last) begin
                bank_held[write_bank] <= 1'b1;
                fill_open             <= 1'b0;
            end

            if (bank_release) begin
                bank_held[analysis_bank] <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block configuration per bank
    // ------------------------------------------------------------------------

    logic [1:0][15:0] bank_row_thresh;
    logic [1:0][15:0] bank_col_thresh;
    logic [1:0][5:0]  bank_line_cap;
    logic [1:0][7:0]  bank_sequence;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_row_thresh <= '0;
            bank_col_thresh <= '0;
            bank_line_cap   <= '0;
            bank_sequence   <= '0;
        end else if (wr_config_valid) begin
            bank_row_thresh[write_bank] <= wr_row_thresh;
            bank_col_thresh[write_bank] <= wr_col_thresh;
            bank_line_cap[write_bank]   <= wr_line_cap;
            bank_sequence[write_bank]   <= wr_sequence;
        end
    end

    // ------------------------------------------------------------------------
    // Analysis sequence
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_PROJECT,
        STATE_LABEL_WAIT,
        STATE_LABEL,
        STATE_FINISH
    } analysis_state_t;

    analysis_state_t state;

    logic        analysis_start;
    logic        pass_done;
    logic        pass_line_fail;
    logic [2:0]  passes;
    logic [8:0]  lines_found;
    logic        label_start;
    logic        label_done;
    logic        label_fail_bits;
    logic        label_fail_clusters;
    logic        rule_busy;
    logic        rule_table_ready;
    logic        capture;
    logic        block_labeled;
    logic        fail_lines;
    logic        fail_bits;
    logic        fail_clusters;

    logic [15:0] active_row_thresh;
    logic [15:0] active_col_thresh;
    logic [5:0]  active_line_cap;
    logic [7:0]  active_sequence;

    // The start is registered, as it fans out to the pass control in the band
    logic start_ready;

    assign start_ready = (state == STATE_IDLE) & bank_held[analysis_bank];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_start <= 1'b0;
        end else begin
            analysis_start <= start_ready & ~analysis_start;
        end
    end

    // Labeling needs the cluster SRAM, held by the rule unit until the
    // previous block's records are out
    assign label_start = ((state == STATE_PROJECT) & pass_done & ~pass_line_fail & ~rule_busy)
                       | ((state == STATE_LABEL_WAIT) & ~rule_busy);

    assign bank_release = ((state == STATE_PROJECT) & pass_done & pass_line_fail)
                        | ((state == STATE_LABEL) & label_done);

    // The row-line table is filled during labeling and must be complete
    assign capture = (state == STATE_FINISH) & ~rule_busy & (rule_table_ready | ~block_labeled);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            analysis_bank     <= 1'b0;
            block_labeled     <= 1'b0;
            fail_lines        <= 1'b0;
            fail_bits         <= 1'b0;
            fail_clusters     <= 1'b0;
            active_row_thresh <= '0;
            active_col_thresh <= '0;
            active_line_cap   <= '0;
            active_sequence   <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (analysis_start) begin
                        state             <= STATE_PROJECT;
                        block_labeled     <= 1'b0;
                        fail_lines        <= 1'b0;
                        fail_bits         <= 1'b0;
                        fail_clusters     <= 1'b0;
                        active_row_thresh <= bank_row_thresh[analysis_bank];
                        active_col_thresh <= bank_col_thresh[analysis_bank];
                        active_line_cap   <= bank_line_cap[analysis_bank];
                        active_sequence   <= bank_sequence[analysis_bank];
                    end
                end

                STATE_PROJECT: begin
                    if (pass_done) begin
                        if (pass_line_fail) begin
                            state      <= STATE_FINISH;
                            fail_lines <= 1'b1;
                        end else if (label_start) begin
                            state <= STATE_LABEL;
                        end else begin
                            state <= STATE_LABEL_WAIT;
                        end
                    end
                end

                STATE_LABEL_WAIT: begin
                    if (label_start) begin
                        state <= STATE_LABEL;
                    end
                end

                STATE_LABEL: begin
                    block_labeled <= 1'b1;
                    if (label_done) begin
                        state         <= STATE_FINISH;
                        fail_bits     <= label_fail_bits;
                        fail_clusters <= label_fail_clusters;
                    end
                end

                STATE_FINISH: begin
                    if (capture) begin
                        state         <= STATE_IDLE;
                        analysis_bank <= ~analysis_bank;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Analysis cycle counter
    // ------------------------------------------------------------------------

    // Counts every projection cycle, the cycle that starts labeling and the
    // labeling cycles up to done. Cycles spent waiting for the rule unit are
    // left out, so a block without block fail reads 264 P + labeling + 1 + K_LABEL.
    logic        count_enable;
    logic [15:0] analysis_cycles;

    assign count_enable = ((state == STATE_PROJECT) & ~pass_done)
                        | ((state == STATE_PROJECT) & pass_done & pass_line_fail)
                        | label_start
                        | (state == STATE_LABEL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            analysis_cycles <= '0;
        end else if (analysis_start) begin
            analysis_cycles <= '0;
        end else if (count_enable && analysis_cycles != 16'hFFFF) begin
            analysis_cycles <= analysis_cycles + 16'd1;
        end
    end

    // The longest count is taken in the cycle after capture, when the
    // counter still holds the block's value, so capture reaches one flop
    logic captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured   <= 1'b0;
            max_cycles <= '0;
        end else begin
            captured <= capture;
            if (captured && analysis_cycles > max_cycles) begin
                max_cycles <= analysis_cycles;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    assign idle = (state == STATE_IDLE) & ~fill_open & ~bank_held[0] & ~bank_held[1] & ~rule_busy & ~rec_valid;

    // ------------------------------------------------------------------------
    // Memory BIST
    // ------------------------------------------------------------------------

    logic [5:0]       bist_en;
    logic [5:0]       bist_men;
    logic [5:0]       bist_wen;
    logic [5:0]       bist_ren;
    logic [5:0][7:0]  bist_addr;
    logic [5:0][63:0] bist_din;
    logic [5:0][63:0] bist_bm;
    logic [5:0][63:0] sram_rdata;

    fbc_mbist u_mbist (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (bist_start),
        .running    (bist_running),
        .done       (bist_done),
        .fail       (bist_fail),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .sram_rdata (sram_rdata)
    );

    // ------------------------------------------------------------------------
    // Bitmap buffer
    // ------------------------------------------------------------------------

    logic         pass_read_request;
    logic [7:0]   pass_request_address;
    logic         pass_read_valid;
    logic         label_row_read;
    logic [7:0]   label_row_address;
    logic         bank_read_request;
    logic [7:0]   bank_request_address;
    logic [127:0] bank_read_data;

    // Projection and labeling never read in the same cycle
    assign bank_read_request    = pass_read_request | label_row_read;
    assign bank_request_address = pass_read_request ? pass_request_address : label_row_address;

    fbc_bitmap_buffer u_bitmap_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .write_valid  (write_valid),
        .write_bank   (write_bank),
        .write_index  (wr_index),
        .write_data   (wr_data),
        .read_request (bank_read_request),
        .read_bank    (analysis_bank),
        .read_address (bank_request_address),
        .read_data    (bank_read_data),
        .bist_en      (bist_en[3:0]),
        .bist_men     (bist_men[3:0]),
        .bist_wen     (bist_wen[3:0]),
        .bist_ren     (bist_ren[3:0]),
        .bist_addr    (bist_addr[3:0]),
        .bist_din     (bist_din[3:0]),
        .bist_bm      (bist_bm[3:0]),
        .sram_rdata   (sram_rdata[3:0])
    );

    // ------------------------------------------------------------------------
    // Projection passes
    // ------------------------------------------------------------------------

    logic         row_valid;
    logic [7:0]   row_index;
    logic         row_masked;
    logic         result_valid;
    logic [7:0]   result_index;
    logic         result_line;
    logic         result_occupied;
    logic         accumulator_clear_next;
    logic [127:0] column_line;
    logic [7:0]   column_line_count;
    logic [255:0] row_mask;
    logic [127:0] col_mask;
    logic [255:0] occupancy;
    logic         fail_valid;
    logic         fail_row_masked;
    logic [127:0] fail_row;
    logic         row_summary_write;
    logic [7:0]   row_summary_address;
    logic [15:0]  row_summary_wdata;

    fbc_pass_control u_pass_control (
        .clk                  (clk),
        .rst_n                (rst_n),
        .start                (analysis_start),
        .line_cap             (active_line_cap),
        .done                 (pass_done),
        .line_fail            (pass_line_fail),
        .passes               (passes),
        .lines_found          (lines_found),
        .read_request         (pass_read_request),
        .read_request_address (pass_request_address),
        .read_valid           (pass_read_valid),
        .read_address         (),
        .row_valid            (row_valid),
        .row_index            (row_index),
        .row_masked           (row_masked),
        .result_valid         (result_valid),
        .result_index         (result_index),
        .result_line          (result_line),
        .result_occupied      (result_occupied),
        .accumulator_clear_next (accumulator_clear_next),
        .column_line          (column_line),
        .column_line_count    (column_line_count),
        .row_mask             (row_mask),
        .col_mask             (col_mask),
        .occupancy            (occupancy)
    );

    fbc_row_unit u_row_unit (
        .clk                 (clk),
        .rst_n               (rst_n),
        .row_valid           (row_valid),
        .row_index           (row_index),
        .row_masked          (row_masked),
        .row_data            (bank_read_data),
        .col_mask            (col_mask),
        .row_count_threshold (active_row_thresh[7:0]),
        .row_run_threshold   (active_row_thresh[15:8]),
        .fail_valid          (fail_valid),
        .fail_row_masked     (fail_row_masked),
        .fail_bits           (fail_row),
        .summary_write       (row_summary_write),
        .summary_address     (row_summary_address),
        .summary_wdata       (row_summary_wdata),
        .result_valid        (result_valid),
        .result_index        (result_index),
        .result_line         (result_line),
        .result_occupied     (result_occupied)
    );

    fbc_column_accumulators u_column_accumulators (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .clear_next             (accumulator_clear_next),
        .fail_valid             (fail_valid),
        .fail_row_masked        (fail_row_masked),
        .fail_bits              (fail_row),
        .column_count_threshold (active_col_thresh[7:0]),
        .column_run_threshold   (active_col_thresh[15:8]),
        .column_line            (column_line),
        .column_line_count      (column_line_count)
    );

    // ------------------------------------------------------------------------
    // Row summary SRAM
    // ------------------------------------------------------------------------

    // Written by the row unit during projection, read by the rule unit
    // during labeling. The two never overlap.
    logic        rule_summary_read;
    logic [7:0]  rule_summary_address;
    logic        summary_enable;
    logic [7:0]  summary_address;
    logic [15:0] summary_rdata;

    assign summary_enable  = row_summary_write | rule_summary_read;
    assign summary_address = row_summary_write ? row_summary_address : rule_summary_address;

    fbc_sram_256x16 u_summary_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .en        (summary_enable),
        .we        (row_summary_write),
        .addr      (summary_address),
        .wdata     (row_summary_wdata),
        .wmask     ({16{1'b1}}),
        .rdata     (summary_rdata),
        .bist_en   (bist_en[4]),
        .bist_men  (bist_men[4]),
        .bist_wen  (bist_wen[4]),
        .bist_ren  (bist_ren[4]),
        .bist_addr (bist_addr[4]),
        .bist_din  (bist_din[4][15:0]),
        .bist_bm   (bist_bm[4][15:0])
    );

    assign sram_rdata[4] = {48'h0, summary_rdata};

    // ------------------------------------------------------------------------
    // Cluster SRAM
    // ------------------------------------------------------------------------

    // The labeler owns it while labeling, the rule unit while its records wait
    logic        label_cluster_enable;
    logic        label_cluster_write;
    logic [5:0]  label_cluster_address;
    logic [63:0] label_cluster_wdata;
    logic        rule_cluster_read;
    logic [5:0]  rule_cluster_address;
    logic        cluster_enable;
    logic        cluster_write;
    logic [5:0]  cluster_address;
    logic [63:0] cluster_rdata;

    assign cluster_enable  = label_cluster_enable | rule_cluster_read;
    assign cluster_write   = label_cluster_enable & label_cluster_write;
    assign cluster_address = label_cluster_enable ? label_cluster_address : rule_cluster_address;

    fbc_sram_64x64 u_cluster_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .en        (cluster_enable),
        .we        (cluster_write),
        .addr      (cluster_address),
        .wdata     (label_cluster_wdata),
        .wmask     ({64{1'b1}}),
        .rdata     (cluster_rdata),
        .bist_en   (bist_en[5]),
        .bist_men  (bist_men[5]),
        .bist_wen  (bist_wen[5]),
        .bist_ren  (bist_ren[5]),
        .bist_addr (bist_addr[5][5:0]),
        .bist_din  (bist_din[5]),
        .bist_bm   (bist_bm[5])
    );

    assign sram_rdata[5] = cluster_rdata;

    // ------------------------------------------------------------------------
    // Labeler
    // ------------------------------------------------------------------------

    logic [63:0] label_root_valid;

    fbc_labeler u_labeler (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .start           (label_start),
        .row_mask        (row_mask),
        .col_mask        (col_mask),
        .occupancy       (occupancy),
        .row_data        (bank_read_data),
        .cluster_rdata   (cluster_rdata),
        .row_read        (label_row_read),
        .row_address     (label_row_address),
        .cluster_en      (label_cluster_enable),
        .cluster_we      (label_cluster_write),
        .cluster_address (label_cluster_address),
        .cluster_wdata   (label_cluster_wdata),
        .done            (label_done),
        .busy            (),
        .root_valid      (label_root_valid),
        .cluster_count   (),
        .bit_count       (),
        .fail_bits       (label_fail_bits),
        .fail_clusters   (label_fail_clusters)
    );

    // ------------------------------------------------------------------------
    // Rule unit
    // ------------------------------------------------------------------------

    logic [7:0]  lines_found_byte;
    logic [2:0]  fail_reason;
    logic [63:0] root_valid;

    assign lines_found_byte = (lines_found > 9'd255) ? 8'hFF : lines_found[7:0];
    assign fail_reason      = {fail_lines, fail_clusters, fail_bits};

    // A line fail skips labeling, so the labeler's roots belong to an older block
    assign root_valid = block_labeled ? label_root_valid : '0;

    fbc_rule_unit u_rule_unit (
        .clk             (clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .start_lines     (label_start),
        .row_mask        (row_mask),
        .col_mask        (col_mask),
        .capture         (capture),
        .root_valid      (root_valid),
        .engine          (1'(ENGINE_ID)),
        .passes          (passes),
        .sequence_number (active_sequence),
        .lines_found     (lines_found_byte),
        .cycles          (analysis_cycles),
        .fail_reason     (fail_reason),
        .summary_rdata   (summary_rdata),
        .cluster_rdata   (cluster_rdata),
        .rec_pop         (rec_pop),
        .summary_read    (rule_summary_read),
        .summary_address (rule_summary_address),
        .cluster_read    (rule_cluster_read),
        .cluster_address (rule_cluster_address),
        .busy            (rule_busy),
        .rec_valid       (rec_valid),
        .rec_byte        (rec_byte),
        .rec_last        (rec_last),
        .table_ready     (rule_table_ready)
    );

endmodule
