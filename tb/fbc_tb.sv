// ============================================================================
// fbc_tb.sv : self-checking top-level testbench of fbc_chip
// ============================================================================

`timescale 1ns/1ps

module fbc_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int NUM_ENGINES  = 2;
    localparam int BLOCK_WORDS  = 1024;
    localparam int MAX_BLOCKS   = 64;
    localparam int MAX_RECORDS  = MAX_BLOCKS * 98 + 2;
    localparam int FAIL_CYCLES  = 2000;
    localparam int PREPARE_WORD = 48;
    localparam int BIST_CYCLES  = 2565;
    localparam int RESET_LENGTH_RING_CYCLES = 2;

    localparam logic [7:0] ADDRESS_CONTROL  = 8'h00;
    localparam logic [7:0] ADDRESS_LINE_CAP = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS   = 8'h02;
    localparam logic [7:0] ADDRESS_ID       = 8'h03;
    localparam int         OFFSET_ROW       = 0;
    localparam int         OFFSET_COLUMN    = 1;
    localparam int         OFFSET_CYCLES    = 2;
    localparam int         OFFSET_BIST      = 3;

    localparam logic [15:0] CONTROL_DATAPATH_RESET = 16'h0100;
    localparam logic [15:0] CONTROL_BIST_START     = 16'h0200;
    localparam logic [15:0] CHIP_ID                = 16'hFBC2;

    localparam logic [15:0] DEFAULT_ROW_THRESH  = 16'h1020;
    localparam logic [15:0] DEFAULT_COL_THRESH  = 16'h2040;
    localparam logic [5:0]  DEFAULT_LINE_CAP    = 6'd32;
    localparam logic [1:0]  DEFAULT_ENABLES     = 2'b11;

    localparam int RANDOM_ONE_PASS     = 5;
    localparam int RANDOM_RECORDS_97   = 16;
    localparam int RANDOM_LABEL_ALIAS  = 17;
    localparam int RANDOM_COLUMN_COUNT = 18;
    localparam int RANDOM_KEPT_FIRST   = 19;
    localparam int THRESHOLD_BLOCKS    = 8;

    localparam int CLASSES_FULL_FIRST  = 33;
    localparam int CLASSES_FULL_COUNT  = 3;
    localparam int CLASSES_TILES_FIRST = 36;
    localparam int CLASSES_ROWS_FIRST  = 38;
    localparam int CLASSES_ROWS_COUNT  = 4;
    localparam int BYTE_PERIODS        = 682;

    localparam int JOB_BLOCK   = 0;
    localparam int JOB_FILL    = 1;
    localparam int JOB_CONTROL = 2;

    function automatic logic [7:0] engine_address(int engine, int offset);
        return 8'(8'h10 * (engine + 1) + offset);
    endfunction

    // ========================================================================
    // Run settings
    // ========================================================================

    string test_name      = "workload";
    string case_set       = "";
    real   core_period    = 7.5;
    real   capture_period = 10.0;
    real   ring_period    = 40.0;
    real   capture_phase  = 1.3;
    real   ring_phase     = 7.1;
    int    ready_lag      = 4;
    real   timeout_us     = 0.0;
    bit    random_start   = 1'b0;
    bit    verbose        = 1'b0;

    // ========================================================================
    // Chip
    // ========================================================================

    logic        clk       = 1'b0;
    logic        rst_n     = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en   = 1'b0;
    logic        cap_clk   = 1'b0;
    logic        cap_valid = 1'b0;
    logic [31:0] cap_data  = '0;
    wire         cap_ready;
    logic        ring_clk  = 1'b0;
    logic        ring_in   = 1'b0;
    wire         ring_out;
    wire         res_clk;
    wire         res_valid;
    wire  [7:0]  res_data;

    // In test mode the ring domain runs from clk, and so does the ring driver
    wire         ring_bench_clk = test_mode ? clk : ring_clk;

    fbc_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .cap_clk   (cap_clk),
        .cap_valid (cap_valid),
        .cap_data  (cap_data),
        .cap_ready (cap_ready),
        .ring_clk  (ring_clk),
        .ring_in   (ring_in),
        .ring_out  (ring_out),
        .res_clk   (res_clk),
        .res_valid (res_valid),
        .res_data  (res_data)
    );

    // ========================================================================
    // Verdict
    // ========================================================================

    int error_count = 0;
    bit checking    = 1'b0;

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    function automatic void note(string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endfunction

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", error_count);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    task automatic run_core_clock();
        #(core_period / 2.0);
        forever begin
            clk = 1'b1;
            #(core_period / 2.0);
            clk = 1'b0;
            #(core_period / 2.0);
        end
    endtask

    task automatic run_capture_clock();
        #(capture_phase);
        forever begin
            cap_clk = 1'b1;
            #(capture_period / 2.0);
            cap_clk = 1'b0;
            #(capture_period / 2.0);
        end
    endtask

    task automatic run_ring_clock();
        #(ring_phase);
        forever begin
            ring_clk = 1'b1;
            #(ring_period / 2.0);
            ring_clk = 1'b0;
            #(ring_period / 2.0);
        end
    endtask

    function automatic real edge_distance(real time_ns, real phase, real period);
        real offset;
        offset = (time_ns - phase) - $floor((time_ns - phase) / period) * period;
        return (offset < period - offset) ? offset : period - offset;
    endfunction

    // A release clear of every clock edge, so that the count of edges after it is exact
    function automatic bit release_is_clean(real time_ns);
        return edge_distance(time_ns, core_period / 2.0, core_period) >= 0.8
            && edge_distance(time_ns, 0.0, core_period) >= 0.8
            && edge_distance(time_ns, capture_phase, capture_period) >= 1.5
            && edge_distance(time_ns, ring_phase, ring_period) >= 1.5;
    endfunction

    function automatic real clean_time_after(real time_ns);
        real candidate;
        candidate = time_ns;
        while (!release_is_clean(candidate))
            candidate += 0.1;
        return candidate;
    endfunction

    // ========================================================================
    // Case data
    // ========================================================================

    logic [31:0] block_words  [0:MAX_BLOCKS*BLOCK_WORDS-1];
    logic [63:0] block_config [0:MAX_BLOCKS-1];
    logic [63:0] record_lines [0:MAX_RECORDS-1];
    int          record_first [0:MAX_BLOCKS-1];
    int          record_count [0:MAX_BLOCKS-1];
    int          block_count = 0;
    int          plain_blocks [$];

    // Blocks with the reset configuration, which may follow a reset with no ring write
    function automatic int plain(int index);
        if (plain_blocks.size() == 0) begin
            fail("the case set has no block with the reset configuration");
            return 0;
        end
        return plain_blocks[index % plain_blocks.size()];
    endfunction

    function automatic logic [15:0] config_row(int block);
        return block_config[block][15:0];
    endfunction

    function automatic logic [15:0] config_column(int block);
        return block_config[block][31:16];
    endfunction

    function automatic logic [5:0] config_line_cap(int block);
        return block_config[block][37:32];
    endfunction

    task automatic load_cases(string name);
        string base;
        int    line;
        int    following;
        base = name;
        for (int i = 0; i < name.len(); i++)
            if (name[i] == "/")
                break;
            else if (i == name.len() - 1)
                base = {"tests/cases/", name};
        for (int i = 0; i < MAX_BLOCKS; i++) begin
            block_config[i] = '1;
            record_first[i] = 0;
            record_count[i] = 0;
        end
        for (int i = 0; i < MAX_RECORDS; i++)
            record_lines[i] = '1;
        for (int i = 0; i < MAX_BLOCKS * BLOCK_WORDS; i++)
            block_words[i] = '0;
        $readmemh({base, ".blocks.hex"}, block_words);
        $readmemh({base, ".cfg.hex"}, block_config);
        $readmemh({base, ".records.hex"}, record_lines);

        block_count = 0;
        while (block_count < MAX_BLOCKS && block_config[block_count] != '1)
            block_count++;
        line = 0;
        for (int block = 0; block < block_count; block++) begin
            if (line >= MAX_RECORDS || record_lines[line][63:48] != 0 || record_lines[line][47:44] != 4'h0) begin
                fail($sformatf("case set %s: no header for block %0d in the record file", name, block));
                return;
            end
            following = int'(record_lines[line][31:24]);
            record_first[block] = line;
            record_count[block] = following + 1;
            line += following + 1;
        end
        for (int block = 0; block < block_count; block++)
            if (config_row(block) == DEFAULT_ROW_THRESH && config_column(block) == DEFAULT_COL_THRESH
                && config_line_cap(block) == DEFAULT_LINE_CAP)
                plain_blocks.push_back(block);
        if (block_count == 0 || record_lines[line] != 64'h0000_FFFF_FFFF_FFFF)
            fail($sformatf("case set %s: %0d blocks, and the record file does not end after them", name, block_count));
        else
            note($sformatf("case set %s: %0d blocks, %0d records", name, block_count, line));
    endtask

    // ========================================================================
    // Register shadow
    // ========================================================================

    logic [1:0]  shadow_enables;
    logic [5:0]  shadow_line_cap;
    logic [15:0] shadow_row [NUM_ENGINES];
    logic [15:0] shadow_column [NUM_ENGINES];

    function automatic void shadow_defaults();
        shadow_enables  = DEFAULT_ENABLES;
        shadow_line_cap = DEFAULT_LINE_CAP;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            shadow_row[e]    = DEFAULT_ROW_THRESH;
            shadow_column[e] = DEFAULT_COL_THRESH;
        end
    endfunction

    function automatic void shadow_write(logic [7:0] address, logic [15:0] data);
        if (address == ADDRESS_CONTROL)
            shadow_enables = data[1:0];
        else if (address == ADDRESS_LINE_CAP)
            shadow_line_cap = data[5:0];
        for (int e = 0; e < NUM_ENGINES; e++) begin
            if (address == engine_address(e, OFFSET_ROW))
                shadow_row[e] = data;
            if (address == engine_address(e, OFFSET_COLUMN))
                shadow_column[e] = data;
        end
    endfunction

    // Unused bits of a register read as 0
    function automatic bit shadow_read(logic [7:0] address, output logic [15:0] data);
        data = '0;
        if (address == ADDRESS_CONTROL) begin
            data = {14'd0, shadow_enables};
            return 1'b1;
        end
        if (address == ADDRESS_LINE_CAP) begin
            data = {10'd0, shadow_line_cap};
            return 1'b1;
        end
        if (address == ADDRESS_ID) begin
            data = CHIP_ID;
            return 1'b1;
        end
        for (int e = 0; e < NUM_ENGINES; e++) begin
            if (address == engine_address(e, OFFSET_ROW)) begin
                data = shadow_row[e];
                return 1'b1;
            end
            if (address == engine_address(e, OFFSET_COLUMN)) begin
                data = shadow_column[e];
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit address_is_known(logic [7:0] address);
        if (address <= ADDRESS_ID)
            return 1'b1;
        for (int e = 0; e < NUM_ENGINES; e++)
            if (address >= engine_address(e, 0) && address <= engine_address(e, OFFSET_BIST))
                return 1'b1;
        return 1'b0;
    endfunction

    // ========================================================================
    // Register ring
    // ========================================================================

    typedef struct {
        int          serial;
        logic [26:0] frame;
        int          gap;
        longint      earliest;
        int          preamble;
    } ring_request_t;

    typedef struct {
        int          serial;
        logic [26:0] frame;
        longint      cycle;
    } ring_sent_t;

    typedef struct {
        bit          lost;
        logic [26:0] frame;
    } ring_result_t;

    ring_request_t ring_requests [$];
    ring_sent_t    ring_in_flight [$];
    ring_result_t  ring_results [int];
    int            ring_next_serial = 0;
    longint        ring_cycle = 0;
    int            ring_sync = 0;
    bit            ring_lock = 1'b0;
    bit            ring_junk = 1'b0;
    logic [26:0]   ring_shift = '0;
    int            ring_bits_left = 0;
    int            ring_gap_left = 0;
    int            ring_receive_left = 0;
    logic [26:0]   ring_receive_shift = '0;
    longint        ring_receive_cycle = 0;
    int            ring_latency_checks = 0;

    function automatic logic [26:0] ring_frame(bit write, logic [7:0] address, logic [15:0] data);
        return {1'b1, write, address, data, 1'b0};
    endfunction

    task automatic ring_driver();
        ring_request_t request;
        forever begin
            @(posedge ring_bench_clk);
            ring_cycle++;
            if (!rst_n)
                ring_sync = 0;
            else if (ring_sync < 2)
                ring_sync++;
            #(ring_period / 8.0);
            if (ring_bits_left > 0) begin
                ring_in = ring_shift[26];
                ring_shift = ring_shift << 1;
                ring_bits_left--;
            end else if (ring_gap_left > 0) begin
                ring_in = 1'b0;
                ring_gap_left--;
            end else if (ring_requests.size() > 0 && ring_requests[0].earliest > ring_cycle + 1) begin
                ring_in = (ring_requests[0].earliest - (ring_cycle + 1) <= ring_requests[0].preamble);
            end else if (ring_requests.size() > 0 && ring_requests[0].earliest == 0 && !(rst_n && ring_sync >= 2)) begin
                ring_in = 1'b0;
            end else if (ring_requests.size() > 0) begin
                request = ring_requests.pop_front();
                ring_in = 1'b1;
                ring_shift = request.frame << 1;
                ring_bits_left = 26;
                ring_gap_left = request.gap;
                ring_in_flight.push_back('{serial: request.serial, frame: request.frame, cycle: ring_cycle + 1});
            end else begin
                ring_in = ring_junk ? 1'($urandom) : 1'b0;
            end
        end
    endtask

    function automatic void ring_complete(logic [26:0] frame, longint cycle);
        ring_sent_t sent;
        if (ring_in_flight.size() == 0) begin
            if (checking)
                fail($sformatf("ring_out carried frame %07h that no sent frame explains", frame));
            return;
        end
        sent = ring_in_flight.pop_front();
        if (cycle - sent.cycle != 3)
            fail($sformatf("ring frame %07h returned %0d cycles after it entered, expected 4",
                           sent.frame, cycle - sent.cycle + 1));
        else
            ring_latency_checks++;
        if (frame[25:17] != sent.frame[25:17])
            fail($sformatf("ring frame %07h returned with write flag and address changed: %07h", sent.frame, frame));
        ring_results[sent.serial] = '{lost: 1'b0, frame: frame};
    endfunction

    task automatic ring_receiver();
        forever begin
            @(negedge ring_bench_clk);
            if (checking && $isunknown(ring_out))
                fail("ring_out is unknown");
            if (ring_receive_left == 0) begin
                if (ring_out === 1'b1) begin
                    ring_receive_shift = 27'd1;
                    ring_receive_left = 26;
                    ring_receive_cycle = ring_cycle;
                end
            end else begin
                ring_receive_shift = {ring_receive_shift[25:0], ring_out};
                ring_receive_left--;
                if (ring_receive_left == 0)
                    ring_complete(ring_receive_shift, ring_receive_cycle);
            end
        end
    endtask

    // Frames caught by a reset are lost; their callers see lost = 1
    function automatic void ring_discard();
        ring_request_t request;
        ring_sent_t    sent;
        while (ring_requests.size() > 0) begin
            request = ring_requests.pop_front();
            ring_results[request.serial] = '{lost: 1'b1, frame: '0};
        end
        while (ring_in_flight.size() > 0) begin
            sent = ring_in_flight.pop_front();
            ring_results[sent.serial] = '{lost: 1'b1, frame: '0};
        end
        ring_bits_left = 0;
        ring_gap_left = 0;
        ring_receive_left = 0;
        ring_in = 1'b0;
    endfunction

    function automatic int ring_queue(logic [26:0] frame, int gap, longint earliest, int preamble);
        int serial;
        serial = ring_next_serial++;
        ring_requests.push_back('{serial: serial, frame: frame, gap: gap, earliest: earliest, preamble: preamble});
        return serial;
    endfunction

    task automatic ring_wait(int serial, output ring_result_t result);
        int waited;
        waited = 0;
        while (!ring_results.exists(serial) && waited < 400) begin
            @(posedge ring_bench_clk);
            waited++;
        end
        if (!ring_results.exists(serial)) begin
            fail($sformatf("ring frame %0d never returned", serial));
            result = '{lost: 1'b1, frame: '0};
            return;
        end
        result = ring_results[serial];
        ring_results.delete(serial);
    endtask

    task automatic ring_acquire();
        while (ring_lock)
            @(posedge ring_bench_clk);
        ring_lock = 1'b1;
    endtask

    // One frame; the reply is checked against the register shadow where it can be
    task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                               output bit acknowledged, output logic [15:0] reply, output bit lost);
        ring_result_t result;
        int           serial;
        ring_acquire();
        serial = ring_queue(ring_frame(write, address, data), 1, 0, 0);
        ring_wait(serial, result);
        ring_lock = 1'b0;
        lost = result.lost;
        acknowledged = result.frame[0];
        reply = result.frame[16:1];
        if (!lost)
            ring_check_reply(write, address, data, result.frame);
    endtask

    function automatic void ring_check_reply(bit write, logic [7:0] address, logic [15:0] data, logic [26:0] frame);
        logic [15:0] expected;
        if (!address_is_known(address)) begin
            if (frame[0] !== 1'b0 || frame[16:1] !== data)
                fail($sformatf("ring %s of unknown address %02h: ack %0d data %04h, expected ack 0 and data %04h",
                               write ? "write" : "read", address, frame[0], frame[16:1], data));
            return;
        end
        if (frame[0] !== 1'b1)
            fail($sformatf("ring %s of address %02h was not acknowledged", write ? "write" : "read", address));
        if (write) begin
            if (frame[16:1] !== data)
                fail($sformatf("ring write of address %02h came back with data %04h, sent %04h",
                               address, frame[16:1], data));
            if (frame[0] === 1'b1)
                shadow_write(address, data);
        end else if (shadow_read(address, expected) && frame[16:1] !== expected) begin
            fail($sformatf("ring read of address %02h gave %04h, expected %04h", address, frame[16:1], expected));
        end
    endfunction

    task automatic ring_write(logic [7:0] address, logic [15:0] data);
        bit          acknowledged;
        bit          lost;
        logic [15:0] reply;
        ring_access(1'b1, address, data, acknowledged, reply, lost);
        if (lost)
            fail($sformatf("ring write of address %02h was lost", address));
    endtask

    task automatic ring_write_quiet(logic [7:0] address, logic [15:0] data);
        bit          acknowledged;
        bit          lost;
        logic [15:0] reply;
        ring_access(1'b1, address, data, acknowledged, reply, lost);
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
        bit acknowledged;
        bit lost;
        ring_access(1'b0, address, 16'h0000, acknowledged, data, lost);
        if (lost)
            fail($sformatf("ring read of address %02h was lost", address));
    endtask

    task automatic ring_expect(logic [7:0] address, logic [15:0] mask, logic [15:0] expected, string what);
        logic [15:0] data;
        ring_read(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: register %02h reads %04h, expected %04h under mask %04h", what, address, data, expected, mask));
    endtask

    // ========================================================================
    // Expected blocks and dispatch model
    // ========================================================================

    typedef struct {
        int file_block;
        int engine;
        int order;
        int epoch;
        bit complete;
        int serial;
    } expected_t;

    expected_t expected_blocks [$];
    int        epoch = 0;
    real       window_end = -1.0;
    int        dispatch_last = -1;
    int        dispatch_sequence = 0;
    bit        capture_closing = 1'b0;
    bit        capture_closed = 1'b0;
    int        blocks_dispatched = 0;
    int        blocks_discarded = 0;
    int        mid_block_changes = 0;

    function automatic int next_engine(int last, logic [1:0] enables);
        int candidate;
        for (int step = 1; step <= NUM_ENGINES; step++) begin
            candidate = (last + step + NUM_ENGINES) % NUM_ENGINES;
            if (enables[candidate])
                return candidate;
        end
        return -1;
    endfunction

    // ========================================================================
    // Capture sender
    // ========================================================================

    typedef struct {
        int          kind;
        int          serial;
        int          file_block;
        int          words;
        int          engine;
        logic [15:0] control;
        bit          prepared;
        int          generation;
    } job_t;

    job_t   jobs [$];
    int     job_position = 0;
    int     job_serial = 0;
    int     plan_last = -1;
    logic [1:0] plan_enables = DEFAULT_ENABLES;
    int     plan_generation = 0;
    bit     coordinator_on = 1'b1;

    logic [7:0] ready_history = '0;
    bit     ignore_ready = 1'b0;
    bit     capture_junk = 1'b0;
    bit     reset_junk_words = 1'b0;
    int     capture_sync = 0;
    bit     model_valid = 1'b0;
    int     word_counter = 0;
    longint capture_edges = 0;

    // What was driven for the coming edge
    int     driven_kind = -1;
    int     driven_serial = -1;
    int     driven_block = -1;
    int     driven_position = -1;
    int     driven_engine_plan = -1;
    int     capture_active_edges = 0;
    int     ready_wait_state = 0;
    real    reset_fall_time = -1.0;

    int     last_taken_serial = -1;
    int     last_taken_position = -1;
    int     last_taken_index = -1;

    longint stream_first_edge = -1;
    longint full_block_edges [$];
    longint stream_last_edge = -1;
    real    block_end_times [$];
    int     stream_blocks = 0;
    int     ready_falls = 0;
    bit     ready_previous = 1'b0;
    int     ready_low_run = 0;
    int     ready_low_longest = 0;
    int     ready_fall_index = -1;
    int     closed_words = 0;
    int     settings_writes = 0;

    function automatic void enqueue_block(int file_block);
        int engine;
        engine = next_engine(plan_last, plan_enables);
        if (engine >= 0)
            plan_last = engine;
        jobs.push_back('{kind: JOB_BLOCK, serial: job_serial++, file_block: file_block, words: BLOCK_WORDS,
                         engine: engine, control: '0, prepared: 1'b0, generation: plan_generation});
    endfunction

    function automatic void enqueue_control(logic [15:0] control);
        plan_enables = control[1:0];
        jobs.push_back('{kind: JOB_CONTROL, serial: job_serial++, file_block: -1, words: 0,
                         engine: -1, control: control, prepared: 1'b0, generation: plan_generation});
    endfunction

    function automatic void enqueue_fill(int words);
        if (words > 0)
            jobs.push_back('{kind: JOB_FILL, serial: job_serial++, file_block: -1, words: words,
                             engine: -1, control: '0, prepared: 1'b1, generation: plan_generation});
    endfunction

    // Words up to the next block boundary, as the chip counts them
    function automatic int words_to_boundary();
        return (BLOCK_WORDS - word_counter) % BLOCK_WORDS;
    endfunction

    // After a reset the queued blocks are planned again from engine 0
    function automatic void replan(bit registers_reset);
        plan_generation++;
        plan_last = -1;
        if (registers_reset)
            plan_enables = DEFAULT_ENABLES;
        for (int j = 0; j < jobs.size(); j++) begin
            if (j == 0 && job_position > 0)
                continue;
            if (jobs[j].kind == JOB_BLOCK) begin
                jobs[j].engine = next_engine(plan_last, plan_enables);
                if (jobs[j].engine >= 0)
                    plan_last = jobs[j].engine;
                jobs[j].prepared = 1'b0;
            end else if (jobs[j].kind == JOB_CONTROL) begin
                plan_enables = jobs[j].control[1:0];
                jobs[j].prepared = 1'b0;
            end
            jobs[j].generation = plan_generation;
        end
    endfunction

    function automatic void clear_jobs();
        jobs.delete();
        job_position = 0;
        plan_generation++;
    endfunction

    function automatic void block_start(int serial, int file_block, int planned);
        int engine;
        if (capture_closing) begin
            capture_closing = 1'b0;
            capture_closed = 1'b1;
        end
        if (capture_closed) begin
            blocks_discarded++;
            return;
        end
        engine = next_engine(dispatch_last, shadow_enables);
        if (engine != planned)
            fail($sformatf("bench plan: block %0d planned for engine %0d, dispatch model gives %0d",
                           file_block, planned, engine));
        if (engine < 0) begin
            blocks_discarded++;
            return;
        end
        if (shadow_row[engine] != config_row(file_block) || shadow_column[engine] != config_column(file_block)
            || shadow_line_cap != config_line_cap(file_block))
            fail($sformatf("bench plan: block %0d starts on engine %0d without its configuration", file_block, engine));
        expected_blocks.push_back('{file_block: file_block, engine: engine, order: dispatch_sequence,
                                    epoch: epoch, complete: 1'b0, serial: serial});
        dispatch_last = engine;
        dispatch_sequence = (dispatch_sequence + 1) % 256;
        blocks_dispatched++;
    endfunction

    function automatic void block_end(int serial);
        for (int i = 0; i < expected_blocks.size(); i++)
            if (expected_blocks[i].serial == serial)
                expected_blocks[i].complete = 1'b1;
        stream_blocks++;
        stream_last_edge = capture_edges;
        block_end_times.push_back($realtime);
    endfunction

    // The word driven for this edge is taken once the capture domain is out of reset
    function automatic void take_word();
        int index;
        if (!rst_n) begin
            capture_sync = 0;
            capture_active_edges = 0;
            return;
        end
        if (capture_sync < 2) begin
            capture_sync++;
            return;
        end
        capture_active_edges++;
        if (!cap_valid || !model_valid)
            return;
        index = word_counter;
        word_counter = (word_counter + 1) % BLOCK_WORDS;
        last_taken_serial = driven_serial;
        last_taken_position = driven_position;
        last_taken_index = index;
        if (driven_kind == JOB_BLOCK) begin
            if (driven_position == 0) begin
                if (index != 0)
                    fail($sformatf("bench framing: block %0d started at word index %0d", driven_block, index));
                if (stream_first_edge < 0)
                    stream_first_edge = capture_edges;
                block_start(driven_serial, driven_block, driven_engine_plan);
                if (driven_block >= CLASSES_FULL_FIRST && driven_block < CLASSES_FULL_FIRST + CLASSES_FULL_COUNT)
                    full_block_edges.push_back(capture_edges);
            end
            if (capture_closed)
                closed_words++;
            if (driven_position == BLOCK_WORDS - 1)
                block_end(driven_serial);
        end else if (driven_kind == JOB_FILL && index == 0) begin
            fail("bench framing: a filler word fell on index 0");
        end
    endfunction

    function automatic void drive_idle();
        cap_valid = 1'b0;
        cap_data = $urandom;
        driven_kind = -1;
        driven_serial = -1;
        driven_position = -1;
    endfunction

    function automatic void drive_next();
        bit allowed;
        ready_history = {ready_history[6:0], cap_ready};
        if (capture_junk) begin
            cap_valid = 1'($urandom);
            cap_data = $urandom;
            driven_kind = -1;
            return;
        end
        if (!rst_n || capture_sync < 2) begin
            drive_idle();
            if (reset_junk_words)
                cap_valid = 1'b1;
            return;
        end
        allowed = ignore_ready || (ready_lag == 0 ? cap_ready : ready_history[ready_lag]);
        if (ready_wait_state == 1 && cap_ready === 1'b0)
            ready_wait_state = 2;
        if (ready_wait_state == 2 && cap_ready === 1'b1)
            ready_wait_state = 0;
        if (ready_wait_state != 0)
            allowed = 1'b0;
        while (jobs.size() > 0 && jobs[0].kind == JOB_CONTROL && jobs[0].prepared)
            void'(jobs.pop_front());
        if (!allowed || jobs.size() == 0 || jobs[0].kind == JOB_CONTROL
            || (job_position == 0 && !jobs[0].prepared)) begin
            drive_idle();
            return;
        end
        cap_valid = 1'b1;
        driven_kind = jobs[0].kind;
        driven_serial = jobs[0].serial;
        driven_block = jobs[0].file_block;
        driven_position = job_position;
        driven_engine_plan = jobs[0].engine;
        if (jobs[0].kind == JOB_BLOCK)
            cap_data = block_words[jobs[0].file_block * BLOCK_WORDS + job_position];
        else
            cap_data = $urandom;
        job_position++;
        if (job_position == jobs[0].words) begin
            void'(jobs.pop_front());
            job_position = 0;
        end
    endfunction

    // Checks on cap_ready, as the value that the coming edge will see
    function automatic void check_ready();
        if (!checking)
            return;
        if ($isunknown(cap_ready))
            fail("cap_ready is unknown");
        if ((!rst_n || capture_active_edges == 0) && cap_ready !== 1'b0 && $realtime != reset_fall_time)
            fail($sformatf("cap_ready is 1 while the capture domain is in reset (rst_n %b, %0d capture edges since the release)",
                           rst_n, capture_sync));
        if (cap_ready === 1'b0) begin
            ready_low_run++;
            if (ready_low_run > ready_low_longest)
                ready_low_longest = ready_low_run;
            if (ready_previous && rst_n) begin
                ready_falls++;
                ready_fall_index = word_counter;
            end
        end else begin
            ready_low_run = 0;
        end
        ready_previous = cap_ready;
    endfunction

    task automatic capture_sender();
        forever begin
            @(posedge cap_clk);
            capture_edges++;
            take_word();
            #(2.0);
            check_ready();
            drive_next();
        end
    endtask

    // Ring writes that a queued job needs, done in the block ahead of it
    task automatic prepare_job(job_t job);
        logic [15:0] row;
        logic [15:0] column;
        logic [5:0]  cap;
        if (job.kind == JOB_CONTROL) begin
            ring_write_quiet(ADDRESS_CONTROL, job.control);
            return;
        end
        if (job.kind != JOB_BLOCK || job.engine < 0)
            return;
        row = config_row(job.file_block);
        column = config_column(job.file_block);
        cap = config_line_cap(job.file_block);
        if (shadow_row[job.engine] != row || shadow_column[job.engine] != column || shadow_line_cap != cap) begin
            if (job_position > 0 && jobs.size() > 0 && jobs[0].kind == JOB_BLOCK && jobs[0].engine == job.engine)
                mid_block_changes++;
        end
        if (shadow_row[job.engine] != row || shadow_column[job.engine] != column || shadow_line_cap != cap)
            settings_writes++;
        if (shadow_row[job.engine] != row)
            ring_write_quiet(engine_address(job.engine, OFFSET_ROW), row);
        if (shadow_column[job.engine] != column)
            ring_write_quiet(engine_address(job.engine, OFFSET_COLUMN), column);
        if (shadow_line_cap != cap)
            ring_write_quiet(ADDRESS_LINE_CAP, {10'd0, cap});
    endtask

    task automatic coordinator();
        job_t job;
        int   index;
        int   generation;
        bit   ready_to_prepare;
        forever begin
            @(posedge cap_clk);
            if (!coordinator_on || !rst_n || jobs.size() == 0)
                continue;
            // A job is prepared once the jobs ahead of it have either no words or a block start long taken
            index = -1;
            for (int j = 0; j < jobs.size(); j++) begin
                if (!jobs[j].prepared) begin
                    index = j;
                    break;
                end
                if (jobs[j].kind == JOB_CONTROL)
                    continue;
                if (j == 0 && job_position >= PREPARE_WORD)
                    continue;
                break;
            end
            if (index < 0 || (index == 0 && job_position > 0))
                continue;
            job = jobs[index];
            generation = plan_generation;
            prepare_job(job);
            if (generation != plan_generation)
                continue;
            for (int j = 0; j < jobs.size(); j++)
                if (jobs[j].serial == job.serial)
                    jobs[j].prepared = 1'b1;
        end
    endtask

    // ========================================================================
    // Result port
    // ========================================================================

    int          byte_count = 0;
    logic [47:0] byte_shift = '0;
    bit          receiving = 1'b0;
    bit          skipping = 1'b0;
    expected_t   current;
    logic [47:0] ordered [$];
    logic [47:0] clusters [$];
    int          remaining = 0;
    int          blocks_received = 0;
    int          records_received = 0;
    int          largest_cycles = 0;
    int          engine_largest_cycles [NUM_ENGINES];
    real         ignore_records_until = -1.0;
    real         last_output_change = -1.0;
    real         last_result_rise = -1.0;
    int          result_clock_checks = 0;
    real         record_start_time = -1.0;
    real         header_time = -1.0;
    int          full_block_spans [$];
    logic [NUM_ENGINES-1:0] tiles_engines = '0;
    int          rows_reports [NUM_ENGINES] = '{default: 0};

    // Labeling that waited for the engine's previous records starts as they leave
    bit          check_label_wait = 1'b0;
    int          label_wait_checks = 0;
    real         last_record_time = -1.0;
    int          last_block_file = -1;
    int          last_block_engine = -1;

    function automatic bit record_is_cluster(logic [47:0] record);
        return record[47:44] == 4'd1 || record[47:44] == 4'd2 || record[47:44] == 4'd6;
    endfunction

    function automatic bit block_is_fail(int file_block);
        logic [47:0] header;
        logic [47:0] signature;
        header = record_lines[record_first[file_block]][47:0];
        if (header[31:24] != 8'd1)
            return 1'b0;
        signature = record_lines[record_first[file_block] + 1][47:0];
        return signature[47:44] == 4'd6 && signature[42:40] != 3'd0;
    endfunction

    function automatic void begin_block(logic [47:0] header);
        logic [47:0] expected_header;
        int          cycles;
        int          file_block;
        cycles = int'(header[15:0]);
        skipping = 1'b0;
        remaining = int'(header[31:24]);
        receiving = (remaining != 0);
        ordered.delete();
        clusters.delete();
        blocks_received++;

        // Blocks cut by a reset may still be seen inside the reset window, never after
        while (expected_blocks.size() > 0 && expected_blocks[0].epoch < epoch && $realtime > window_end)
            void'(expected_blocks.pop_front());

        if ($realtime < ignore_records_until) begin
            skipping = 1'b1;
            return;
        end
        if (header[47:44] != 4'd0) begin
            fail($sformatf("record %012h arrived where a header was due", header));
            skipping = 1'b1;
            receiving = 1'b0;
            return;
        end
        if (expected_blocks.size() == 0) begin
            fail($sformatf("header %012h arrived with no block outstanding", header));
            skipping = 1'b1;
            return;
        end
        current = expected_blocks.pop_front();
        file_block = current.file_block;
        header_time = record_start_time;
        if (cycles > largest_cycles)
            largest_cycles = cycles;
        if (cycles > engine_largest_cycles[current.engine])
            engine_largest_cycles[current.engine] = cycles;
        if (check_label_wait && file_block == RANDOM_ONE_PASS && last_block_file == RANDOM_RECORDS_97
            && last_block_engine == current.engine)
            check_label_start(cycles - 264 * (int'(header[42:41]) + 1), $realtime - last_record_time);
        last_block_file = file_block;
        last_block_engine = current.engine;
        expected_header = record_lines[record_first[file_block]][47:0];
        expected_header[43] = 1'(current.engine);
        expected_header[39:32] = 8'(current.order);
        if (header[47:16] !== expected_header[47:16]) begin
            fail($sformatf("block %0d (file block %0d, engine %0d, order %0d): header %012h, expected %012h",
                           blocks_received - 1, file_block, current.engine, current.order, header, expected_header));
            skipping = 1'b1;
            return;
        end
        if (file_block >= CLASSES_TILES_FIRST && file_block < CLASSES_TILES_FIRST + NUM_ENGINES)
            tiles_engines[current.engine] = 1'b1;
        if (file_block >= CLASSES_ROWS_FIRST && file_block < CLASSES_ROWS_FIRST + CLASSES_ROWS_COUNT)
            rows_reports[current.engine]++;
        if (block_is_fail(file_block)) begin
            if (cycles > FAIL_CYCLES)
                fail($sformatf("file block %0d: block fail took %0d cycles, over %0d", file_block, cycles, FAIL_CYCLES));
        end else if (header[15:0] !== expected_header[15:0]) begin
            fail($sformatf("file block %0d: header cycles %0d, expected %0d", file_block, cycles,
                           int'(expected_header[15:0])));
        end
        for (int i = 1; i < record_count[file_block]; i++) begin
            if (record_is_cluster(record_lines[record_first[file_block] + i][47:0]))
                clusters.push_back(record_lines[record_first[file_block] + i][47:0]);
            else
                ordered.push_back(record_lines[record_first[file_block] + i][47:0]);
        end
        if (remaining == 0)
            receiving = 1'b0;
    endfunction

    // The header may trail the labeling by a few cycles of record making and output
    function automatic void check_label_start(int labeling, real waited);
        label_wait_checks++;
        if (waited > (labeling + 20) * core_period)
            fail($sformatf("header came %0.0f cycles after the previous records left, labeling takes %0d",
                           waited / core_period, labeling));
    endfunction

    function automatic void block_record(logic [47:0] record);
        bit found;
        remaining--;
        if (!skipping) begin
            if (ordered.size() > 0) begin
                if (record !== ordered[0])
                    fail($sformatf("file block %0d: record %012h, expected %012h (line records in order)",
                                   current.file_block, record, ordered[0]));
                void'(ordered.pop_front());
            end else begin
                found = 1'b0;
                for (int i = 0; i < clusters.size(); i++)
                    if (clusters[i] === record) begin
                        clusters.delete(i);
                        found = 1'b1;
                        break;
                    end
                if (!found)
                    fail($sformatf("file block %0d: record %012h is not among the block's records",
                                   current.file_block, record));
            end
        end
        if (remaining == 0) begin
            receiving = 1'b0;
            if (!skipping && (ordered.size() > 0 || clusters.size() > 0))
                fail($sformatf("file block %0d: %0d records missing", current.file_block,
                               ordered.size() + clusters.size()));
            if (!skipping && current.file_block >= CLASSES_FULL_FIRST
                && current.file_block < CLASSES_FULL_FIRST + CLASSES_FULL_COUNT)
                full_block_spans.push_back(int'(($realtime - header_time) / (2.0 * core_period)) + 1);
        end
    endfunction

    function automatic void record_arrived(logic [47:0] record);
        records_received++;
        if (verbose)
            note($sformatf("record %012h", record));
        if (receiving && current.epoch < epoch && $realtime > window_end && !skipping)
            receiving = 1'b0;
        if (receiving)
            block_record(record);
        else
            begin_block(record);
        last_record_time = $realtime;
    endfunction

    task automatic result_monitor();
        forever begin
            @(posedge res_clk);
            if (checking && rst_n && test_mode) begin
                if (last_result_rise >= 0 && $realtime - last_result_rise > 2.0 * core_period - 0.01
                    && $realtime - last_result_rise < 2.0 * core_period + 0.01)
                    result_clock_checks++;
            end else if (checking && rst_n) begin
                if (last_output_change >= 0 && $realtime - last_output_change < 3.0)
                    fail($sformatf("res_data or res_valid changed %0.3f ns before a rising res_clk",
                                   $realtime - last_output_change));
                if (last_result_rise >= 0 && $realtime - last_result_rise > 2.0 * core_period - 0.01
                    && $realtime - last_result_rise < 2.0 * core_period + 0.01)
                    result_clock_checks++;
                else if (last_result_rise >= 0 && $realtime - last_result_rise < 2.0 * core_period - 0.01)
                    fail($sformatf("res_clk period %0.3f ns, expected %0.3f", $realtime - last_result_rise,
                                   2.0 * core_period));
                if ($isunknown({res_valid, res_data}))
                    fail("res_valid or res_data is unknown at a rising res_clk");
                if (res_valid === 1'b1) begin
                    if (byte_count == 0)
                        record_start_time = $realtime;
                    byte_shift = {byte_shift[39:0], res_data};
                    byte_count++;
                    if (byte_count == 6) begin
                        byte_count = 0;
                        record_arrived(byte_shift);
                    end
                end else if (byte_count != 0) begin
                    if ($realtime > window_end)
                        fail($sformatf("record cut after %0d bytes", byte_count));
                    byte_count = 0;
                end
            end
            last_result_rise = $realtime;
        end
    endtask

    // The result registers launch on the core edge 1.5 cycles ahead of res_clk rising
    task automatic result_timing();
        forever begin
            @(res_valid or res_data);
            if (checking && rst_n && !test_mode && $realtime != last_output_change) begin
                if (last_output_change >= 0 && $realtime - last_output_change < 2.0 * core_period - 0.01)
                    fail($sformatf("res_data or res_valid changed twice within %0.3f ns",
                                   $realtime - last_output_change));
                if (res_clk !== 1'b1 || ($realtime - last_result_rise) < core_period / 2.0 - 0.01
                    || ($realtime - last_result_rise) > core_period / 2.0 + 0.01)
                    fail($sformatf("res_data or res_valid changed %0.3f ns after a rising res_clk, expected %0.3f",
                                   $realtime - last_result_rise, core_period / 2.0));
            end
            last_output_change = $realtime;
        end
    endtask

    task automatic result_clock_watch();
        logic previous;
        int   steady;
        int   since_release;
        previous = 1'b0;
        steady = 0;
        since_release = 0;
        forever begin
            @(posedge clk);
            if (!rst_n)
                since_release = 0;
            else if (since_release < 100)
                since_release++;
            if (checking && $isunknown(res_clk))
                fail("res_clk is unknown");
            steady = (res_clk === previous) ? steady + 1 : 0;
            previous = res_clk;
            if (checking && since_release > 10 && steady >= 2) begin
                fail("res_clk stopped toggling");
                steady = -1000;
            end
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Blocks whose words were cut lose their records; blocks already taken may still send them inside the window
    function automatic void note_reset(bit pin_reset, real window);
        epoch++;
        window_end = $realtime + window;
        for (int i = expected_blocks.size() - 1; i >= 0; i--)
            if (!expected_blocks[i].complete)
                expected_blocks.delete(i);
        dispatch_last = -1;
        dispatch_sequence = 0;
        capture_closing = 1'b0;
        capture_closed = 1'b0;
        for (int e = 0; e < NUM_ENGINES; e++)
            engine_largest_cycles[e] = 0;
        if (pin_reset) begin
            byte_count = 0;
            receiving = 1'b0;
            shadow_defaults();
            word_counter = 0;
            model_valid = 1'b1;
        end
    endfunction

    // rst_n low from start for length; the caller keeps the release clear of every clock edge.
    // A first block goes out once the sender sees cap_ready high, after junk words while the port is closed.
    // A first frame enters on the third ring edge after the release, after 1s on the two before.
    task automatic pin_reset_from(input real start_time, input real length, input int first_block,
                                  input bit with_frame, output int serial);
        real    release_time;
        longint edges_before;
        release_time = start_time + length;
        serial = -1;
        #(start_time - $realtime);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        checking = 1'b1;
        ring_discard();
        clear_jobs();
        note_reset(1'b1, length + 50.0);
        replan(1'b1);
        #(1.0);
        if ($isunknown({cap_ready, res_valid, res_clk, ring_out}))
            fail("an output is unknown in reset");
        if (cap_ready !== 1'b0 || res_valid !== 1'b0 || ring_out !== 1'b0)
            fail($sformatf("in reset cap_ready %b res_valid %b ring_out %b, expected 0", cap_ready, res_valid, ring_out));
        if (with_frame) begin
            edges_before = longint'($floor((release_time - ring_phase) / ring_period)) + 1;
            ring_acquire();
            serial = ring_queue(ring_frame(1'b0, ADDRESS_ID, 16'h0000), 1, edges_before + 3, 2);
        end
        if (first_block >= 0) begin
            enqueue_block(first_block);
            reset_junk_words = 1'b1;
        end
        #(release_time - $realtime - 0.5);
        if (cap_ready !== 1'b0 || res_valid !== 1'b0 || ring_out !== 1'b0)
            fail("an output left its reset value while rst_n was low");
        ready_history = '0;
        #(0.5);
        rst_n = 1'b1;
        window_end = $realtime;
        ready_history = '0;
        #(3.0 * capture_period);
        reset_junk_words = 1'b0;
    endtask

    task automatic pin_reset(real length, int first_block);
        real release_time;
        int  serial;
        release_time = clean_time_after($realtime + length + 1.0);
        pin_reset_from(release_time - length, length, first_block, 1'b0, serial);
    endtask

    task automatic pin_reset_with_frame(input real length, input int first_block, output int serial);
        real release_time;
        release_time = clean_time_after($realtime + length + 1.0);
        pin_reset_from(release_time - length, length, first_block, 1'b1, serial);
    endtask

    function automatic bit block_outstanding(int serial);
        foreach (expected_blocks[i])
            if (expected_blocks[i].serial == serial)
                return 1'b1;
        return receiving && current.serial == serial;
    endfunction

    task automatic datapath_reset(bit with_frame_after);
        ring_result_t result;
        int           serial;
        int           serial_after;
        logic [15:0]  control;
        real          window_start;
        ring_acquire();
        control = {14'd0, shadow_enables} | CONTROL_DATAPATH_RESET;
        ready_low_longest = 0;
        ready_low_run = 0;
        window_start = $realtime;
        serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, control), 1, 0, 0);
        if (with_frame_after)
            serial_after = ring_queue(ring_frame(1'b0, ADDRESS_ID, 16'h0000), 1, 0, 0);
        note_reset(1'b0, 40.0 * ring_period);
        replan(1'b0);
        ring_wait(serial, result);
        if (!result.lost && result.frame[0] !== 1'b1)
            fail("datapath reset write was not acknowledged");
        if (with_frame_after) begin
            ring_wait(serial_after, result);
            if (result.lost || result.frame[0] !== 1'b1 || result.frame[16:1] !== CHIP_ID)
                fail($sformatf("ring read right after the datapath reset frame gave ack %0d data %04h",
                               result.frame[0], result.frame[16:1]));
        end
        ring_lock = 1'b0;
        #(1000.0);
        note($sformatf("cap_ready fell at word index %0d and stayed low for %0d cycles", ready_fall_index,
                       ready_low_longest));
        if (ready_low_longest < 8)
            fail($sformatf("cap_ready was low for at most %0d cycles around the datapath reset, expected 8 or more",
                           ready_low_longest));
    endtask

    // ========================================================================
    // Waits
    // ========================================================================

    task automatic wait_word(int serial, int position);
        real limit;
        limit = $realtime + 200000.0;
        while (!(last_taken_serial == serial && last_taken_position >= position) && !(last_taken_serial > serial)
               && $realtime < limit)
            @(posedge cap_clk);
        if ($realtime >= limit)
            fail($sformatf("capture stalled: word %0d of job %0d not taken within 200 us", position, serial));
    endtask

    task automatic wait_sent(real limit_us);
        real limit;
        limit = $realtime + limit_us * 1000.0;
        while ((jobs.size() > 0 || cap_valid) && $realtime < limit)
            @(posedge cap_clk);
        if (jobs.size() > 0)
            fail($sformatf("%0d capture jobs still queued after %0.1f us", jobs.size(), limit_us));
    endtask

    task automatic wait_results(real limit_us);
        real limit;
        limit = $realtime + limit_us * 1000.0;
        wait_sent(limit_us);
        while ((expected_blocks.size() > 0 || receiving) && $realtime < limit)
            @(posedge res_clk);
        if (expected_blocks.size() > 0 || receiving)
            fail($sformatf("%0d blocks still without records after %0.1f us (first: file block %0d)",
                           expected_blocks.size() + receiving, limit_us,
                           expected_blocks.size() > 0 ? expected_blocks[0].file_block : current.file_block));
        #(400.0);
    endtask

    // ========================================================================
    // Common checks
    // ========================================================================

    task automatic check_registers_at_reset();
        ring_expect(ADDRESS_CONTROL, 16'hFFFF, 16'h0003, "reset value");
        ring_expect(ADDRESS_LINE_CAP, 16'hFFFF, 16'h0020, "reset value");
        ring_expect(ADDRESS_STATUS, 16'hFFFF, 16'h0000, "reset value");
        ring_expect(ADDRESS_ID, 16'hFFFF, CHIP_ID, "reset value");
        for (int e = 0; e < NUM_ENGINES; e++) begin
            ring_expect(engine_address(e, OFFSET_ROW), 16'hFFFF, DEFAULT_ROW_THRESH, "reset value");
            ring_expect(engine_address(e, OFFSET_COLUMN), 16'hFFFF, DEFAULT_COL_THRESH, "reset value");
            ring_expect(engine_address(e, OFFSET_CYCLES), 16'hFFFF, 16'(engine_largest_cycles[e]), "reset value");
            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, 16'h0000, "reset value");
        end
    endtask

    task automatic check_max_cycles();
        for (int e = 0; e < NUM_ENGINES; e++)
            ring_expect(engine_address(e, OFFSET_CYCLES), 16'hFFFF, 16'(engine_largest_cycles[e]),
                        $sformatf("E%0d_MAX_CYCLES", e));
    endtask

    task automatic restore_defaults();
        if (shadow_enables != DEFAULT_ENABLES)
            ring_write(ADDRESS_CONTROL, {14'd0, DEFAULT_ENABLES});
        plan_enables = DEFAULT_ENABLES;
    endtask

    task automatic power_on();
        if (random_start) begin
            rst_n = 1'b1;
            capture_junk = 1'b1;
            ring_junk = 1'b1;
            #(1500.0);
            capture_junk = 1'b0;
            ring_junk = 1'b0;
        end else begin
            rst_n = 1'b0;
        end
        pin_reset(RESET_LENGTH_RING_CYCLES * ring_period, -1);
        #(200.0);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // Sustained stream at full rate, every record compared
    task automatic test_workload();
        real per_block;
        power_on();
        check_registers_at_reset();
        for (int k = 0; k < block_count; k++)
            enqueue_block(k);
        wait_results(800.0);
        per_block = real'(stream_last_edge - stream_first_edge + 1) / real'(stream_blocks);
        note($sformatf("%0d blocks, %0d records, cap_ready fell %0d times", blocks_received, records_received,
                       ready_falls));
        $display("FIGURE capture_cycles_per_block %0.1f", per_block);
        $display("FIGURE engine_block_cycles %0d", largest_cycles);

        // Peak window: from the second block's last word, when both engines hold a block, to the last block's
        if (block_end_times.size() < 3)
            fail($sformatf("%0d blocks in the stream, too few for a peak window", block_end_times.size()));
        else begin
            $display("FIGURE peak_from_ns %0.0f", block_end_times[1]);
            $display("FIGURE peak_to_ns %0.0f", block_end_times[block_end_times.size() - 1]);
        end
        if (per_block > 1024.0)
            fail($sformatf("mean capture cycles per block %0.1f, over 1024", per_block));
        if (largest_cycles > FAIL_CYCLES)
            fail($sformatf("largest analysis %0d cycles, over %0d", largest_cycles, FAIL_CYCLES));
        check_max_cycles();
        ring_expect(ADDRESS_STATUS, 16'h0001, 16'h0000, "no FIFO overflow");
    endtask

    // Every class and review case, exact records and cycles
    task automatic test_classes();
        power_on();
        for (int k = 0; k < block_count; k++)
            enqueue_block(k);
        wait_results(800.0);
        check_max_cycles();
        note($sformatf("%0d blocks, %0d records", blocks_received, records_received));
        check_full_blocks();
        check_threshold_blocks();
    endtask

    // Every column and row exactly at its thresholds, and full row-line tables in two row orders, on each engine
    function automatic void check_threshold_blocks();
        logic [47:0] header;
        if (block_count < CLASSES_ROWS_FIRST + CLASSES_ROWS_COUNT) begin
            fail($sformatf("case set %s has no threshold or row-line blocks", case_set));
            return;
        end
        for (int e = 0; e < NUM_ENGINES; e++) begin
            header = record_lines[record_first[CLASSES_TILES_FIRST + e]][47:0];
            if (header[42:41] != 2'd0 || header[23:16] != 8'd0)
                fail($sformatf("file block %0d is not a one-pass block without lines", CLASSES_TILES_FIRST + e));
        end
        for (int block = CLASSES_ROWS_FIRST; block < CLASSES_ROWS_FIRST + CLASSES_ROWS_COUNT; block++) begin
            header = record_lines[record_first[block]][47:0];
            if (header[23:16] != 8'd32)
                fail($sformatf("file block %0d does not hold 32 row lines", block));
        end
        if (tiles_engines != '1)
            fail($sformatf("threshold blocks reported by engines %b, expected both", tiles_engines));
        for (int e = 0; e < NUM_ENGINES; e++)
            if (rows_reports[e] != CLASSES_ROWS_COUNT / NUM_ENGINES)
                fail($sformatf("engine %0d reported %0d row-line blocks, expected %0d", e, rows_reports[e],
                               CLASSES_ROWS_COUNT / NUM_ENGINES));
    endfunction

    // 97-record blocks back to back: each must leave within one block period of the port
    function automatic void check_full_blocks();
        int widest;
        if (block_count < CLASSES_FULL_FIRST + CLASSES_FULL_COUNT) begin
            fail($sformatf("case set %s has no stream of 97-record blocks", case_set));
            return;
        end
        if (full_block_spans.size() != CLASSES_FULL_COUNT || full_block_edges.size() != CLASSES_FULL_COUNT) begin
            fail($sformatf("%0d of %0d 97-record blocks were sent and %0d measured", full_block_edges.size(),
                           CLASSES_FULL_COUNT, full_block_spans.size()));
            return;
        end
        widest = 0;
        foreach (full_block_spans[i])
            if (full_block_spans[i] > widest)
                widest = full_block_spans[i];
        note($sformatf("97-record blocks: at most %0d of %0d byte periods from header to last byte, %0.1f capture cycles a block",
                       widest, BYTE_PERIODS,
                       real'(full_block_edges[CLASSES_FULL_COUNT - 1] - full_block_edges[0]) / real'(CLASSES_FULL_COUNT - 1)));
        if (widest > BYTE_PERIODS)
            fail($sformatf("a 97-record block took %0d byte periods, over %0d", widest, BYTE_PERIODS));
        if (full_block_edges[CLASSES_FULL_COUNT - 1] - full_block_edges[0] > (CLASSES_FULL_COUNT - 1) * BLOCK_WORDS)
            fail("the stream of 97-record blocks fell below full capture rate");
    endfunction

    // Thresholds written in the block ahead, first on both engines and then on engine 0 alone
    task automatic test_thresholds();
        int random_blocks;
        power_on();
        random_blocks = (block_count < THRESHOLD_BLOCKS) ? block_count : THRESHOLD_BLOCKS;
        for (int k = 0; k < random_blocks / 2; k++)
            enqueue_block(k);
        enqueue_control(16'h0001);
        for (int k = random_blocks / 2; k < random_blocks; k++)
            enqueue_block(k);
        enqueue_control(16'h0003);
        for (int k = 0; k < 2; k++)
            enqueue_block(k);
        wait_results(800.0);
        note($sformatf("%0d blocks, %0d records, %0d mid-block changes on the engine in use", blocks_received,
                       records_received, mid_block_changes));
        if (mid_block_changes == 0)
            fail("no threshold change was written while the same engine held a block in flight");
    endtask

    // Engine enables changed in mid-block. The label alias block goes to both engines, column count lines
    // to engine 0, and on engine 1 alone a one-pass block follows the largest record list, so its
    // labeling waits for the records.
    task automatic test_enables();
        power_on();
        if (block_count < RANDOM_COLUMN_COUNT + 1)
            fail($sformatf("case set %s has no engine hand-over blocks", case_set));
        check_label_wait = 1'b1;
        enqueue_block(RANDOM_LABEL_ALIAS);
        enqueue_block(1);
        enqueue_control(16'h0001);
        for (int i = 2; i < 4; i++) enqueue_block(i);
        enqueue_block(RANDOM_COLUMN_COUNT);
        enqueue_control(16'h0003);
        enqueue_block(RANDOM_LABEL_ALIAS);
        for (int i = 6; i < 8; i++) enqueue_block(i);
        enqueue_control(16'h0002);
        enqueue_block(RANDOM_RECORDS_97);
        enqueue_block(RANDOM_ONE_PASS);
        enqueue_control(16'h0000);
        for (int i = 10; i < 12; i++) enqueue_block(i);
        enqueue_control(16'h0003);
        for (int i = 12; i < 15; i++) enqueue_block(i);
        wait_results(800.0);
        note($sformatf("%0d blocks dispatched, %0d discarded, %0d received", blocks_dispatched, blocks_discarded,
                       blocks_received));
        if (blocks_discarded != 2)
            fail($sformatf("expected 2 blocks discarded with no engine enabled, the model counted %0d", blocks_discarded));
        if (label_wait_checks != 1)
            fail($sformatf("%0d checks of a labeling that waited for records, expected 1", label_wait_checks));
    endtask

    // Register ring: reset values, read and write, unknown addresses, read-only registers, back-to-back frames
    task automatic test_ring();
        logic [15:0]  patterns [2] = '{16'hA5A5, 16'h5A5A};
        logic [7:0]   unknown [7] = '{8'h04, 8'h0F, 8'h14, 8'h24, 8'h30, 8'h80, 8'hFF};
        logic [7:0]   read_only [6];
        logic [15:0]  held;
        logic [26:0]  frames [$];
        int           serials [$];
        ring_result_t result;
        bit           acknowledged;
        bit           lost;
        logic [15:0]  reply;
        int           serial;

        power_on();
        check_registers_at_reset();

        // Read and write
        foreach (patterns[p]) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                ring_write(engine_address(e, OFFSET_ROW), patterns[p] ^ 16'(e * 16'h0F0F));
                ring_write(engine_address(e, OFFSET_COLUMN), ~patterns[p] ^ 16'(e * 16'h3C3C));
            end
            ring_write(ADDRESS_LINE_CAP, patterns[p]);
            ring_expect(ADDRESS_LINE_CAP, 16'hFFFF, {10'd0, patterns[p][5:0]}, "LINE_CAP write");
            for (int e = 0; e < NUM_ENGINES; e++) begin
                ring_expect(engine_address(e, OFFSET_ROW), 16'hFFFF, patterns[p] ^ 16'(e * 16'h0F0F), "threshold write");
                ring_expect(engine_address(e, OFFSET_COLUMN), 16'hFFFF, ~patterns[p] ^ 16'(e * 16'h3C3C), "threshold write");
            end
        end
        for (int value = 0; value < 4; value++) begin
            ring_write(ADDRESS_CONTROL, 16'(value));
            ring_expect(ADDRESS_CONTROL, 16'hFFFF, 16'(value), "CONTROL write");
        end

        // Unknown addresses
        foreach (unknown[u]) begin
            ring_access(1'b0, unknown[u], 16'h1234 + 16'(u), acknowledged, reply, lost);
            ring_access(1'b1, unknown[u], 16'hC0DE ^ 16'(u), acknowledged, reply, lost);
        end

        // Read-only registers
        read_only[0] = ADDRESS_STATUS;
        read_only[1] = ADDRESS_ID;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            read_only[2 + 2 * e] = engine_address(e, OFFSET_CYCLES);
            read_only[3 + 2 * e] = engine_address(e, OFFSET_BIST);
        end
        foreach (read_only[r]) begin
            ring_read(read_only[r], held);
            ring_write(read_only[r], ~held);
            ring_expect(read_only[r], 16'hFFFF, held, "read-only register after a write");
        end

        // Back-to-back frames, one idle bit apart
        ring_acquire();
        frames = '{ring_frame(1'b1, engine_address(0, OFFSET_ROW), 16'h1122),
                   ring_frame(1'b0, engine_address(0, OFFSET_ROW), 16'h0000),
                   ring_frame(1'b1, engine_address(1, OFFSET_COLUMN), 16'h3344),
                   ring_frame(1'b0, 8'h55, 16'h6677),
                   ring_frame(1'b0, ADDRESS_ID, 16'h0000),
                   ring_frame(1'b1, ADDRESS_LINE_CAP, 16'h0011),
                   ring_frame(1'b0, ADDRESS_LINE_CAP, 16'h0000),
                   ring_frame(1'b0, engine_address(1, OFFSET_COLUMN), 16'h0000)};
        foreach (frames[f])
            serials.push_back(ring_queue(frames[f], 1, 0, 0));
        foreach (serials[f]) begin
            ring_wait(serials[f], result);
            if (!result.lost)
                ring_check_reply(frames[f][25], frames[f][24:17], frames[f][16:1], result.frame);
        end
        ring_lock = 1'b0;
        if (shadow_row[0] != 16'h1122 || shadow_column[1] != 16'h3344 || shadow_line_cap != 6'h11)
            fail("back-to-back writes were not all acknowledged");

        // A frame sent in reset is lost, and the ring answers on the third edge after the release
        ring_acquire();
        serial = ring_queue(ring_frame(1'b0, ADDRESS_ID, 16'h0000), 1, 0, 0);
        ring_lock = 1'b0;
        #(5.0 * ring_period);
        pin_reset_with_frame(RESET_LENGTH_RING_CYCLES * ring_period, -1, serial);
        ring_wait(serial, result);
        ring_lock = 1'b0;
        if (result.lost || result.frame[0] !== 1'b1 || result.frame[16:1] !== CHIP_ID)
            fail($sformatf("first frame after reset: lost %0d ack %0d data %04h", result.lost, result.frame[0],
                           result.frame[16:1]));
        check_registers_at_reset();

        // Settings reach the engines
        for (int k = 0; k < 2 && k < block_count; k++)
            enqueue_block(k);
        wait_results(200.0);
        note($sformatf("%0d latency checks, %0d blocks", ring_latency_checks, blocks_received));
    endtask

    // rst_n: from a random start, in mid-traffic, and swept over a FIFO transfer
    task automatic test_reset_pin();
        int           serial;
        int           first_serial;
        ring_result_t result;
        real          word_time;
        real          offset;
        real          limit;
        power_on();

        // First accesses after the release: a ring frame and a block
        pin_reset_with_frame(RESET_LENGTH_RING_CYCLES * ring_period, plain(0), serial);
        ring_wait(serial, result);
        ring_lock = 1'b0;
        if (result.lost || result.frame[0] !== 1'b1 || result.frame[16:1] !== CHIP_ID)
            fail($sformatf("first frame after reset: lost %0d ack %0d data %04h", result.lost, result.frame[0],
                           result.frame[16:1]));
        wait_results(100.0);

        // In mid-traffic, while records leave
        for (int k = 1; k < 4; k++)
            enqueue_block(plain(k));
        wait_word(jobs[1].serial, 502);
        pin_reset(RESET_LENGTH_RING_CYCLES * ring_period, plain(4));
        enqueue_block(plain(5));
        wait_results(100.0);

        // Swept over consecutive core cycles of one FIFO transfer, each followed by a first-edge block
        enqueue_block(plain(6));
        enqueue_block(plain(7));
        for (int step = 0; step < 8; step++) begin
            first_serial = jobs[0].serial;
            wait_word(first_serial, BLOCK_WORDS - 1);
            limit = $realtime + 60000.0;
            while (block_outstanding(first_serial) && $realtime < limit)
                @(posedge cap_clk);
            if (block_outstanding(first_serial))
                fail($sformatf("sweep step %0d: no records for the block sent after the reset", step));
            if (jobs.size() == 0)
                enqueue_block(plain(step + 9));
            @(posedge cap_clk);
            while (!(cap_valid && rst_n) && $realtime < limit + 20000.0)
                @(posedge cap_clk);
            word_time = $realtime;
            offset = 0.4 + step * core_period;
            while (!release_is_clean(word_time + offset + RESET_LENGTH_RING_CYCLES * ring_period))
                offset += 0.1;
            note($sformatf("sweep step %0d: rst_n %0.1f ns after a capture word", step, offset));
            pin_reset_from(word_time + offset, RESET_LENGTH_RING_CYCLES * ring_period, plain(step + 8),
                           1'b0, serial);
            enqueue_block(plain((step + 9)));
        end
        wait_results(100.0);
        note($sformatf("%0d blocks received", blocks_received));
    endtask

    // Datapath reset at several word phases, with rst_n, and first accesses after it
    task automatic test_reset_datapath();
        int phases [3] = '{20, 387, 700};
        int serial;
        ring_result_t result;
        power_on();
        for (int p = 0; p < 3; p++) begin
            for (int k = 0; k < 3; k++)
                enqueue_block(plain(3 * p + k));
            wait_word(jobs[1].serial, phases[p]);
            datapath_reset(p == 1);
            note($sformatf("datapath reset frame started at word %0d", phases[p]));
            wait_results(150.0);
        end

        // Swept over four consecutive capture words, one ring clock period, with the ring clock drifting
        for (int step = 0; step < 4; step++) begin
            enqueue_block(plain(step));
            enqueue_block(plain(step + 1));
            wait_word(jobs[0].serial, 300 + step);
            datapath_reset(1'b0);
            wait_results(100.0);
        end

        // First block word as soon as cap_ready returns
        ready_lag = 0;
        ready_wait_state = 1;
        enqueue_block(plain(1));
        enqueue_block(plain(2));
        datapath_reset(1'b0);
        wait_results(100.0);
        ready_lag = 4;

        // Datapath reset and rst_n together, rst_n at ring cycles around the write's acknowledge
        for (int step = 0; step < 5; step++) begin
            enqueue_block(plain(4));
            wait_word(jobs[0].serial, 200);
            ring_acquire();
            serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, {14'd0, shadow_enables} | CONTROL_DATAPATH_RESET),
                                1, 0, 0);
            ring_lock = 1'b0;
            #((20.0 + 3.0 * step) * ring_period);
            pin_reset(RESET_LENGTH_RING_CYCLES * ring_period, plain(5));
            wait_results(100.0);
            if (step == 4)
                check_registers_at_reset();
            else
                ring_expect(ADDRESS_STATUS, 16'hFFFF, 16'h0000, "STATUS after rst_n in a datapath reset");
        end
        note($sformatf("%0d blocks received", blocks_received));
    endtask

    task automatic wait_status(logic [15:0] mask, logic [15:0] value, real limit_us, string what);
        logic [15:0] status;
        real         limit;
        limit = $realtime + limit_us * 1000.0;
        status = ~value;
        while ((status & mask) != value && $realtime < limit)
            ring_read(ADDRESS_STATUS, status);
        if ((status & mask) != value)
            fail($sformatf("%s: STATUS %04h after %0.1f us", what, status, limit_us));
    endtask

    // BIST started at one word of a block; that block reports in full, capture stays closed
    task automatic bist_at(int phase, logic [5:0] fails [NUM_ENGINES]);
        logic [15:0] control;
        logic [15:0] data;
        int          closed_serial;
        enqueue_block(0);
        enqueue_block(1);
        wait_word(jobs[0].serial, phase);
        control = {14'd0, shadow_enables} | CONTROL_BIST_START;
        capture_closing = 1'b1;
        closed_words = 0;
        ring_write(ADDRESS_CONTROL, control);
        note($sformatf("BIST start at word %0d", phase));
        wait_status(16'h0002, 16'h0002, 60.0, "capture closed");
        wait_status(16'h0008, 16'h0008, 200.0, "BIST done");
        note($sformatf("%0d words sent after the close, sender %0d cycles late", closed_words, ready_lag));
        ring_expect(ADDRESS_STATUS, 16'h000F, 16'h000A, "BIST finished, capture closed");
        for (int e = 0; e < NUM_ENGINES; e++)
            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, {2'b00, 6'h3F, 2'b00, fails[e]},
                        $sformatf("E%0d_BIST", e));
        if (expected_blocks.size() > 0 || receiving)
            fail("BIST finished before the blocks ahead of it had reported");
        if (cap_ready !== 1'b0)
            fail("cap_ready is 1 while capture is closed");
        clear_jobs();
        datapath_reset(1'b0);
        enqueue_fill(words_to_boundary());
        enqueue_block(3);
        wait_results(100.0);
        ring_expect(ADDRESS_STATUS, 16'h0002, 16'h0000, "capture open after datapath reset");
        for (int e = 0; e < NUM_ENGINES; e++)
            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, {2'b00, 6'h3F, 2'b00, fails[e]},
                        $sformatf("E%0d_BIST kept over a datapath reset", e));
    endtask

    // BIST started in a full-rate stream. The words that follow the close begin a block that is lost
    // whole, also when the sender finishes it after the datapath reset, and the settings written
    // before BIST classify the blocks after it with no further write.
    task automatic bist_in_stream();
        int          kept [NUM_ENGINES];
        int          writes;
        real         start_time;
        if (block_count < RANDOM_KEPT_FIRST + NUM_ENGINES) begin
            fail($sformatf("case set %s has no blocks with kept settings", case_set));
            return;
        end
        for (int e = 0; e < NUM_ENGINES; e++) begin
            enqueue_block(RANDOM_KEPT_FIRST + e);
            kept[jobs[jobs.size() - 1].engine] = RANDOM_KEPT_FIRST + e;
        end
        wait_word(jobs[0].serial, 850);
        capture_closing = 1'b1;
        closed_words = 0;
        ring_write(ADDRESS_CONTROL, {14'd0, shadow_enables} | CONTROL_BIST_START);
        start_time = $realtime;
        writes = settings_writes;
        wait_status(16'h0008, 16'h0008, 100.0, "BIST done in a stream");
        note($sformatf("BIST done %0.1f us after the start, %0d words sent after the close",
                       ($realtime - start_time) / 1000.0, closed_words));
        if (closed_words == 0)
            fail("no word followed the close, so the late words were not tried");
        ring_expect(ADDRESS_STATUS, 16'h000F, 16'h000A, "BIST finished in a stream");
        for (int e = 0; e < NUM_ENGINES; e++)
            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, 16'h3F00, $sformatf("E%0d_BIST", e));
        if (expected_blocks.size() > 0 || receiving)
            fail("BIST finished before the block ahead of it had reported");

        // The sender goes on with the lost block once cap_ready rises
        datapath_reset(1'b0);
        for (int e = 0; e < NUM_ENGINES; e++)
            enqueue_block(kept[e]);
        wait_results(100.0);
        if (settings_writes != writes)
            fail("settings were written after the BIST start, so their survival was not tried");
        for (int e = 0; e < NUM_ENGINES; e++) begin
            ring_expect(engine_address(e, OFFSET_ROW), 16'hFFFF, config_row(kept[e]), "row threshold kept");
            ring_expect(engine_address(e, OFFSET_COLUMN), 16'hFFFF, config_column(kept[e]), "column threshold kept");
        end
    endtask

    // Further BIST starts at the given numbers of ring cycles after the first, with no traffic. Every
    // frame is placed on its ring cycle, so an offset is also the time between the frames leaving ring_out.
    task automatic bist_restart_at(int offsets [$]);
        logic [15:0]  control;
        logic [15:0]  status;
        ring_result_t result;
        longint       first_cycle;
        longint       closed_from;
        int           serial;
        real          limit;
        string        what;
        control = {14'd0, shadow_enables} | CONTROL_BIST_START;

        // First start
        ring_acquire();
        first_cycle = ring_cycle + 2;
        serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, control), 1, first_cycle, 0);
        ring_wait(serial, result);
        ring_lock = 1'b0;
        if (result.lost)
            fail("first BIST start was lost");
        else
            ring_check_reply(1'b1, ADDRESS_CONTROL, control, result.frame);
        ring_expect(ADDRESS_STATUS, 16'h000F, 16'h0006, "BIST running before a further start");
        closed_from = capture_edges - ready_low_run;

        foreach (offsets[i]) begin
            what = $sformatf("BIST start %0.2f us after the first", offsets[i] * ring_period / 1000.0);

            // Further start
            while (ring_cycle < first_cycle + offsets[i] - 4)
                @(posedge ring_bench_clk);
            ring_acquire();
            if (ring_cycle + 1 >= first_cycle + offsets[i])
                fail($sformatf("bench timing: %s missed its ring cycle", what));
            serial = ring_queue(ring_frame(1'b1, ADDRESS_CONTROL, control), 1, first_cycle + offsets[i], 0);
            ring_wait(serial, result);
            ring_lock = 1'b0;
            limit = $realtime + 100000.0;
            if (result.lost)
                fail($sformatf("%s was lost", what));
            else
                ring_check_reply(1'b1, ADDRESS_CONTROL, control, result.frame);

            // Running again within 1 us, where at least 2 us of BIST remain
            if (BIST_CYCLES * core_period - offsets[i] * ring_period > 2000.0) begin
                #(1000.0);
                ring_expect(ADDRESS_STATUS, 16'h000F, 16'h0006, what);
                for (int e = 0; e < NUM_ENGINES; e++)
                    ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, 16'h8000,
                                $sformatf("E%0d_BIST after the %s", e, what));
            end
        end

        // Results
        status = '0;
        while (status[3] !== 1'b1 && $realtime < limit)
            ring_read(ADDRESS_STATUS, status);
        if (status[3] !== 1'b1)
            fail($sformatf("%s: STATUS %04h after 100.0 us", what, status));
        else if (status[3:0] !== 4'hA)
            fail($sformatf("%s: STATUS %04h when BIST was done", what, status));
        for (int e = 0; e < NUM_ENGINES; e++)
            ring_expect(engine_address(e, OFFSET_BIST), 16'hFFFF, 16'h3F00,
                        $sformatf("E%0d_BIST after the %s", e, what));
        if (capture_edges - ready_low_run != closed_from)
            fail($sformatf("%s: cap_ready rose while capture was closed", what));

        datapath_reset(1'b0);
        ring_expect(ADDRESS_STATUS, 16'h0006, 16'h0000, "capture open after datapath reset");
    endtask

    // Starts early, in the middle and 1 us before the end of one BIST. Then a second start on each ring
    // cycle from 19.16 to 19.64 us after the first, around the end of BIST.
    task automatic bist_restart_sweep();
        bist_restart_at('{80, 240, 460});
        for (int offset = 479; offset <= 491; offset++)
            bist_restart_at('{offset});
    endtask

    task automatic test_mbist();
        logic [5:0] clean [NUM_ENGINES] = '{6'h00, 6'h00};
        power_on();
        ready_lag = 1;
        bist_at(600, clean);
        ready_lag = 4;
        bist_in_stream();
        bist_restart_sweep();
        note($sformatf("%0d blocks received", blocks_received));
    endtask

    // Faults in engine 1, whose enable is cleared so that blocks stay on engine 0, and one in an
    // unused bit of engine 0's cluster SRAM that only the BIST sees
    task automatic test_mbist_fault();
        logic [5:0] faults [NUM_ENGINES] = '{6'h20, 6'h06};
        power_on();
        enqueue_control(16'h0001);
        bist_at(600, faults);
        note($sformatf("%0d blocks received", blocks_received));
    endtask

    // One engine, dense blocks at full rate and a late sender: cap_ready holds the FIFO short of overflow
    task automatic test_stall();
        power_on();
        enqueue_control(16'h0001);
        for (int k = 0; k < 4 && k < block_count; k++)
            enqueue_block(k);
        wait_results(600.0);
        note($sformatf("%0d blocks, cap_ready fell %0d times", blocks_received, ready_falls));
        if (ready_falls == 0)
            fail("the stream never stalled");
        ring_expect(ADDRESS_STATUS, 16'h0001, 16'h0000, "no FIFO overflow with a late sender");

        // A sender that ignores cap_ready overflows the FIFO, and a datapath reset clears the flag
        ignore_ready = 1'b1;
        ignore_records_until = 1.0e12;
        enqueue_block(0);
        enqueue_block(1);
        enqueue_block(2);
        wait_sent(100.0);
        ignore_ready = 1'b0;
        ring_expect(ADDRESS_STATUS, 16'h0001, 16'h0001, "FIFO overflow flag");
        datapath_reset(1'b0);
        expected_blocks.delete();
        #(5000.0);
        ring_expect(ADDRESS_STATUS, 16'h0001, 16'h0000, "overflow flag after a datapath reset");
        ignore_records_until = $realtime;
        restore_defaults();
        enqueue_block(3);
        wait_results(100.0);
    endtask

    // Test mode with scan disabled: the ring runs from clk at the shift rate while ring_clk stands still.
    // res_data is not judged, because scan insertion puts the chain outputs on it.
    task automatic test_test_mode();
        test_mode = 1'b1;
        scan_en = 1'b0;
        power_on();
        check_registers_at_reset();
        for (int e = 0; e < NUM_ENGINES; e++) begin
            ring_write(engine_address(e, OFFSET_ROW), 16'h5AA5 ^ 16'(e * 16'h0F0F));
            ring_write(engine_address(e, OFFSET_COLUMN), 16'hC33C ^ 16'(e * 16'h0F0F));
        end
        ring_write(ADDRESS_LINE_CAP, 16'h0015);
        ring_write(ADDRESS_CONTROL, 16'h0002);
        for (int e = 0; e < NUM_ENGINES; e++) begin
            ring_expect(engine_address(e, OFFSET_ROW), 16'hFFFF, 16'h5AA5 ^ 16'(e * 16'h0F0F), "test mode write");
            ring_expect(engine_address(e, OFFSET_COLUMN), 16'hFFFF, 16'hC33C ^ 16'(e * 16'h0F0F), "test mode write");
        end
        ring_expect(ADDRESS_LINE_CAP, 16'hFFFF, 16'h0015, "test mode write");
        ring_expect(ADDRESS_CONTROL, 16'hFFFF, 16'h0002, "test mode write");
        ring_expect(ADDRESS_ID, 16'hFFFF, CHIP_ID, "test mode read");
        if (ring_latency_checks < 20)
            fail($sformatf("%0d ring frames came back in test mode", ring_latency_checks));
        note($sformatf("%0d ring frames in test mode", ring_latency_checks));
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        string default_set;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("ready_lag=%d", ready_lag));
        void'($value$plusargs("timeout_us=%f", timeout_us));
        void'($value$plusargs("capture_period_ns=%f", capture_period));
        void'($value$plusargs("ring_period_ns=%f", ring_period));
        if (timeout_us <= 0.0)
            case (test_name)
                "workload":       timeout_us = 600.0;
                "classes":        timeout_us = 700.0;
                "thresholds":     timeout_us = 500.0;
                "enables":        timeout_us = 400.0;
                "ring":           timeout_us = 400.0;
                "reset_pin":      timeout_us = 500.0;
                "reset_datapath": timeout_us = 1000.0;
                "mbist":          timeout_us = 1000.0;
                "mbist_fault":    timeout_us = 300.0;
                "stall":          timeout_us = 600.0;
                "test_mode":      timeout_us = 100.0;
                default:          timeout_us = 1000.0;
            endcase
        random_start = $test$plusargs("random_start");

        // Shift rate on clk; the capture and ring clocks stand still
        if (test_name == "test_mode") begin
            core_period = 40.0;
            ring_period = core_period;
        end
        verbose = $test$plusargs("verbose");
        if (ready_lag < 0 || ready_lag > 7)
            ready_lag = 4;
        shadow_defaults();
        for (int e = 0; e < NUM_ENGINES; e++)
            engine_largest_cycles[e] = 0;

        default_set = (test_name == "workload" || test_name == "stall") ? "workload"
                    : (test_name == "classes" || test_name == "reset_pin" || test_name == "reset_datapath") ? "classes"
                    : "random";
        if (!$value$plusargs("cases=%s", case_set))
            case_set = default_set;
        load_cases(case_set);

        fork
            run_core_clock();
            ring_driver();
            ring_receiver();
            capture_sender();
            coordinator();
            result_monitor();
            result_timing();
            result_clock_watch();
        join_none
        if (test_name != "test_mode")
            fork
                run_capture_clock();
                run_ring_clock();
            join_none

        fork
            begin
                #(timeout_us * 1000.0);
                fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, timeout_us));
                finish_run();
            end
        join_none

        note($sformatf("test %s, core clock %0.3f ns, sender %0d words late", test_name, core_period, ready_lag));
        if (error_count == 0) begin
            case (test_name)
                "workload":       test_workload();
                "classes":        test_classes();
                "thresholds":     test_thresholds();
                "enables":        test_enables();
                "ring":           test_ring();
                "reset_pin":      test_reset_pin();
                "reset_datapath": test_reset_datapath();
                "mbist":          test_mbist();
                "mbist_fault":    test_mbist_fault();
                "stall":          test_stall();
                "test_mode":      test_test_mode();
                default:          fail($sformatf("unknown test %s", test_name));
            endcase
        end
        if (result_clock_checks == 0 && error_count == 0)
            fail("res_clk never ran");
        note($sformatf("%0d blocks, %0d records received", blocks_received, records_received));
        finish_run();
    end

endmodule
