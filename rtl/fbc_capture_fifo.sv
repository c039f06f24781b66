// ============================================================================
// fbc_capture_fifo.sv : capture framing and dual-clock word FIFO
// ============================================================================

module fbc_capture_fifo (
    // Capture side
    input  logic        cap_clk,
    input  logic        cap_rst_n,
    input  logic        cap_datapath_rst_n,
    input  logic        cap_valid,
    input  logic [31:0] cap_data,
    input  logic        close_request,
    output logic        cap_ready,
    output logic        closed,
    output logic        overflow,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        read_valid,
    output logic [9:0]  read_index,
    output logic        read_first,
    output logic [31:0] read_data,
    input  logic        read_ready,
    output logic        empty
);

    // ------------------------------------------------------------------------
    // Capture side
    // ------------------------------------------------------------------------

    logic        input_valid;
    logic [31:0] input_data;
    logic [9:0]  word_counter;
    logic        waiting;
    logic        write_side_active;
    logic        close_request_cap;
    logic        read_side_active_cap;
    logic [4:0]  write_pointer;
    logic [4:0]  write_gray;
    logic [4:0]  read_gray_cap;
    logic [4:0]  read_pointer_cap;
    logic [42:0] memory [16];
    logic        read_side_active;
    logic [4:0]  read_gray;

    // Port registers
    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            input_valid <= 1'b0;
            input_data  <= 32'd0;
        end else begin
            input_valid <= cap_valid;
            input_data  <= cap_data;
        end
    end

    // Port open since rst_n: set once the core side is first seen out of reset
    logic started;

    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            started <= 1'b0;
        end else if (read_side_active_cap) begin
            started <= 1'b1;
        end
    end

    // Word counter, cleared by rst_n alone so block framing survives a datapath reset.
    // Words before the port first opens are not counted, so framing starts with the
    // first word that the sender sends after seeing cap_ready high.
    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            word_counter <= 10'd0;
        end else if (input_valid && (started || read_side_active_cap)) begin
            word_counter <= word_counter + 10'd1;
        end
    end

    // Synchronizers into the capture domain
    fbc_sync u_sync_close_request (
        .clk   (cap_clk),
        .rst_n (cap_datapath_rst_n),
        .d     (close_request),
        .q     (close_request_cap)
    );

    fbc_sync u_sync_read_side_active (
        .clk   (cap_clk),
        .rst_n (cap_datapath_rst_n),
        .d     (read_side_active),
        .q     (read_side_active_cap)
    );

    fbc_sync #(.WIDTH(5)) u_sync_read_gray (
        .clk   (cap_clk),
        .rst_n (cap_datapath_rst_n),
        .d     (read_gray),
        .q     (read_gray_cap)
    );

    assign read_pointer_cap[4] = read_gray_cap[4];
    assign read_pointer_cap[3] = read_pointer_cap[4] ^ read_gray_cap[3];
    assign read_pointer_cap[2] = read_pointer_cap[3] ^ read_gray_cap[2];
    assign read_pointer_cap[1] = read_pointer_cap[2] ^ read_gray_cap[1];
    assign read_pointer_cap[0] = read_pointer_cap[1] ^ read_gray_cap[0];

    // Word classification
    logic       boundary;
    logic       closing;
    logic       accept;
    logic       full;
    logic       write_enable;
    logic [4:0] write_next;
    logic [4:0] used;
    logic [4:0] occupied;

    assign boundary     = (word_counter == 10'd0);
    assign closing      = close_request_cap & boundary;
    assign used         = write_pointer - read_pointer_cap;
    assign full         = used[4];
    assign accept       = input_valid & read_side_active_cap & ~closed & ~closing & (boundary | ~waiting);
    assign write_enable = accept & ~full;
    assign write_next   = write_pointer + 5'd1;

    // The word in the port register counts as held, so ready falls with 6 entries free
    assign occupied = used + {4'd0, input_valid};

    always_ff @(posedge cap_clk or negedge cap_datapath_rst_n) begin
        if (!cap_datapath_rst_n) begin
            write_side_active <= 1'b0;
            waiting           <= 1'b1;
            closed            <= 1'b0;
            overflow          <= 1'b0;
            cap_ready         <= 1'b0;
            write_pointer     <= 5'd0;
            write_gray        <= 5'd0;
        end else begin
            write_side_active <= 1'b1;
            cap_ready         <= read_side_active_cap & ~closed & ~closing & (occupied <= 5'd9);

            // Framing
            if (closing) begin
                closed <= 1'b1;
            end
            if (accept && boundary) begin
                waiting <= 1'b0;
            end

            // Write or drop
            if (accept && full) begin
                overflow <= 1'b1;
            end
            if (write_enable) begin
                write_pointer <= write_next;
                write_gray    <= write_next ^ (write_next >> 1);
            end
        end
    end

    // Storage
    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            for (int i = 0; i < 16; i++) begin
                memory[i] <= 43'd0;
            end
        end else if (write_enable) begin
            memory[write_pointer[3:0]] <= {boundary, word_counter, input_data};
        end
    end

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    logic       write_side_active_core;
    logic [4:0] write_gray_core;
    logic [4:0] read_pointer;
    logic [4:0] read_next;
    logic       available;
    logic       load;

    fbc_sync u_sync_write_side_active (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_side_active),
        .q     (write_side_active_core)
    );

    fbc_sync #(.WIDTH(5)) u_sync_write_gray (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (write_gray),
        .q     (write_gray_core)
    );

    assign available = write_side_active_core & (write_gray_core != read_gray);
    assign load      = available & (~read_valid | read_ready);
    assign read_next = read_pointer + 5'd1;
    assign empty     = ~available & ~read_valid;

    // Memory entries are stable once their pointer has crossed, so they are read directly.
    // The entry is picked by a one-hot copy of the read pointer, which keeps each select
    // bit to one slice of 43 gates.  Each entry carries a first-word flag from the write
    // side, so no index compare sits on the read or on the dispatch ready path.
    logic [15:0] read_slot;
    logic [42:0] read_terms [16];
    logic [42:0] read_entry;

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            read_terms[i] = read_slot[i] ? memory[i] : 43'd0;
        end
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < (8 >> level); i++) begin
                read_terms[i] = read_terms[2*i] | read_terms[2*i+1];
            end
        end
        read_entry = read_terms[0];
    end

    // Read data registers, clocked only by a load.  The load comes late from
    // the dispatch decision, so it drives one gate enable instead of the
    // selects of 43 flops.  The pointers stay on the free-running clock,
    // because they must leave reset with the core side.
    logic read_clk;

    fbc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_mode),
        .gclk        (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_index <= 10'd0;
            read_first <= 1'b0;
            read_data  <= 32'd0;
        end else begin
            read_index <= read_entry[41:32];
            read_first <= read_entry[42];
            read_data  <= read_entry[31:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_side_active <= 1'b0;
            read_pointer     <= 5'd0;
            read_slot        <= 16'd1;
            read_gray        <= 5'd0;
            read_valid       <= 1'b0;
        end else begin
            read_side_active <= 1'b1;
            if (load) begin
                read_pointer <= read_next;
                read_slot    <= {read_slot[14:0], read_slot[15]};
                read_gray    <= read_next ^ (read_next >> 1);
                read_valid   <= 1'b1;
            end else if (read_ready) begin
                read_valid <= 1'b0;
            end
        end
    end

endmodule
