// ============================================================================
// fbc_core.sv : core of the fail-bitmap classifier
// ============================================================================

module fbc_core #(
    parameter int NUM_ENGINES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        cap_clk,
    input  logic        cap_valid,
    input  logic [31:0] cap_data,
    output logic        cap_ready,
    input  logic        ring_clk,
    input  logic        ring_in,
    output logic        ring_out,
    output logic        res_clk,
    output logic        res_valid,
    output logic [7:0]  res_data
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic cap_clock;
    logic ring_clock;
    logic core_rst_n;
    logic cap_rst_n;
    logic ring_rst_n;
    logic datapath_rst_n;
    logic cap_datapath_rst_n;
    logic datapath_reset_command;

    fbc_clock_reset u_clock_reset (
        .clk                    (clk),
        .cap_clk_in             (cap_clk),
        .ring_clk_in            (ring_clk),
        .rst_n                  (rst_n),
        .test_mode              (test_mode),
        .datapath_reset_command (datapath_reset_command),
        .cap_clk                (cap_clock),
        .ring_clk               (ring_clock),
        .core_rst_n             (core_rst_n),
        .cap_rst_n              (cap_rst_n),
        .ring_rst_n             (ring_rst_n),
        .core_datapath_rst_n    (datapath_rst_n),
        .cap_datapath_rst_n     (cap_datapath_rst_n)
    );

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    logic                      bist_request;
    logic                      overflow;
    logic                      closed;
    logic [1:0]                engine_enable;
    logic [5:0]                line_cap;
    logic [16*NUM_ENGINES-1:0] row_thresh;
    logic [16*NUM_ENGINES-1:0] col_thresh;
    logic [16*NUM_ENGINES-1:0] max_cycles;
    logic [NUM_ENGINES-1:0]    bist_running;
    logic [6*NUM_ENGINES-1:0]  bist_done;
    logic [6*NUM_ENGINES-1:0]  bist_fail;

    fbc_ring #(.NUM_ENGINES(NUM_ENGINES)) u_ring (
        .ring_clk               (ring_clock),
        .ring_rst_n             (ring_rst_n),
        .ring_in                (ring_in),
        .ring_out               (ring_out),
        .datapath_reset_command (datapath_reset_command),
        .bist_request           (bist_request),
        .overflow               (overflow),
        .closed                 (closed),
        .clk                    (clk),
        .core_rst_n             (core_rst_n),
        .engine_enable          (engine_enable),
        .line_cap               (line_cap),
        .row_thresh             (row_thresh),
        .col_thresh             (col_thresh),
        .max_cycles             (max_cycles),
        .bist_running           (bist_running),
        .bist_done              (bist_done),
        .bist_fail              (bist_fail)
    );

    // ------------------------------------------------------------------------
    // Capture FIFO
    // ------------------------------------------------------------------------

    logic        word_valid;
    logic [9:0]  word_index;
    logic        word_first;
    logic [31:0] word_data;
    logic        word_ready;
    logic        fifo_empty;

    fbc_capture_fifo u_capture_fifo (
        .cap_clk            (cap_clock),
        .cap_rst_n          (cap_rst_n),
        .cap_datapath_rst_n (cap_datapath_rst_n),
        .cap_valid          (cap_valid),
        .cap_data           (cap_data),
        .close_request      (bist_request),
        .cap_ready          (cap_ready),
        .closed             (closed),
        .overflow           (overflow),
        .clk                (clk),
        .rst_n              (datapath_rst_n),
        .test_mode          (test_mode),
        .read_valid         (word_valid),
        .read_index         (word_index),
        .read_first         (word_first),
        .read_data          (word_data),
        .read_ready         (word_ready),
        .empty              (fifo_empty)
    );

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    logic [NUM_ENGINES-1:0] bank_free;
    logic [NUM_ENGINES-1:0] wr_valid;
    logic [9:0]             wr_index;
    logic [31:0]            wr_data;
    logic [NUM_ENGINES-1:0] wr_config_valid;
    logic [15:0]            wr_row_thresh;
    logic [15:0]            wr_col_thresh;
    logic [5:0]             wr_line_cap;
    logic [7:0]             wr_sequence;
    logic                   order_push;
    logic                   order_engine;
    logic                   order_full;
    logic                   dispatch_idle;

    fbc_dispatch #(.NUM_ENGINES(NUM_ENGINES)) u_dispatch (
        .clk             (clk),
        .rst_n           (datapath_rst_n),
        .word_valid      (word_valid),
        .word_index      (word_index),
        .word_first      (word_first),
        .word_data       (word_data),
        .word_ready      (word_ready),
        .engine_enable   (engine_enable),
        .line_cap        (line_cap),
        .row_thresh      (row_thresh),
        .col_thresh      (col_thresh),
        .bank_free       (bank_free),
        .wr_valid        (wr_valid),
        .wr_index        (wr_index),
        .wr_data         (wr_data),
        .wr_config_valid (wr_config_valid),
        .wr_row_thresh   (wr_row_thresh),
        .wr_col_thresh   (wr_col_thresh),
        .wr_line_cap     (wr_line_cap),
        .wr_sequence     (wr_sequence),
        .order_push      (order_push),
        .order_engine    (order_engine),
        .order_full      (order_full),
        .idle            (dispatch_idle)
    );

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    logic [NUM_ENGINES-1:0]   engine_idle;
    logic [NUM_ENGINES-1:0]   rec_valid;
    logic [8*NUM_ENGINES-1:0] rec_byte;
    logic [NUM_ENGINES-1:0]   rec_last;
    logic [NUM_ENGINES-1:0]   rec_pop;
    logic                     bist_start;

    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
        fbc_engine #(.ENGINE_ID(e)) u_engine (
            .clk             (clk),
            .rst_n           (datapath_rst_n),
            .test_mode       (test_mode),
            .wr_valid        (wr_valid[e]),
            .wr_index        (wr_index),
            .wr_data         (wr_data),
            .wr_config_valid (wr_config_valid[e]),
            .wr_row_thresh   (wr_row_thresh),
            .wr_col_thresh   (wr_col_thresh),
            .wr_line_cap     (wr_line_cap),
            .wr_sequence     (wr_sequence),
            .rec_pop         (rec_pop[e]),
            .bist_start      (bist_start),
            .bank_free       (bank_free[e]),
            .idle            (engine_idle[e]),
            .rec_valid       (rec_valid[e]),
            .rec_byte        (rec_byte[8*e +: 8]),
            .rec_last        (rec_last[e]),
            .max_cycles      (max_cycles[16*e +: 16]),
            .bist_running    (bist_running[e]),
            .bist_done       (bist_done[6*e +: 6]),
            .bist_fail       (bist_fail[6*e +: 6])
        );
    end

    // ------------------------------------------------------------------------
    // Result port
    // ------------------------------------------------------------------------

    logic result_idle;

    fbc_result #(.NUM_ENGINES(NUM_ENGINES)) u_result (
        .clk          (clk),
        .core_rst_n   (core_rst_n),
        .rst_n        (datapath_rst_n),
        .test_mode    (test_mode),
        .order_push   (order_push),
        .order_engine (order_engine),
        .order_full   (order_full),
        .rec_valid    (rec_valid),
        .rec_byte     (rec_byte),
        .rec_last     (rec_last),
        .rec_pop      (rec_pop),
        .res_clk      (res_clk),
        .res_valid    (res_valid),
        .res_data     (res_data),
        .idle         (result_idle)
    );

    // ------------------------------------------------------------------------
    // BIST launch
    // ------------------------------------------------------------------------

    logic bist_request_core;
    logic closed_core;
    logic bist_quiet;
    logic bist_launched;

    fbc_sync u_sync_bist_request (
        .clk   (clk),
        .rst_n (datapath_rst_n),
        .d     (bist_request),
        .q     (bist_request_core)
    );

    fbc_sync u_sync_closed (
        .clk   (clk),
        .rst_n (datapath_rst_n),
        .d     (closed),
        .q     (closed_core)
    );

    // Starts once capture has closed and every block already taken has left the result port
    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            bist_quiet    <= 1'b0;
            bist_start    <= 1'b0;
            bist_launched <= 1'b0;
        end else begin
            bist_quiet <= bist_request_core & closed_core & fifo_empty & dispatch_idle & (&engine_idle) & result_idle;
            bist_start <= bist_quiet & ~bist_launched & ~bist_start;
            if (bist_start) begin
                bist_launched <= 1'b1;
            end else if (!bist_request_core) begin
                bist_launched <= 1'b0;
            end
        end
    end

endmodule
