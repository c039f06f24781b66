// ============================================================================
// fbc_result.sv : record fetch in block order and result port
// ============================================================================

module fbc_result #(
    parameter int NUM_ENGINES = 2
) (
    input  logic                     clk,
    input  logic                     core_rst_n,
    input  logic                     rst_n,
    input  logic                     test_mode,

    // Order queue
    input  logic                     order_push,
    input  logic                     order_engine,
    output logic                     order_full,

    // Engines
    input  logic [NUM_ENGINES-1:0]   rec_valid,
    input  logic [8*NUM_ENGINES-1:0] rec_byte,
    input  logic [NUM_ENGINES-1:0]   rec_last,
    output logic [NUM_ENGINES-1:0]   rec_pop,

    // Port
    output logic                     res_clk,
    output logic                     res_valid,
    output logic [7:0]               res_data,

    output logic                     idle
);

    // ------------------------------------------------------------------------
    // Order queue, four blocks
    // ------------------------------------------------------------------------

    logic [3:0] order_entries;
    logic [1:0] order_write;
    logic [1:0] order_read;
    logic [2:0] order_count;
    logic       order_head;
    logic       order_pop;

    assign order_full = (order_count == 3'd4);
    assign order_head = order_entries[order_read];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_entries <= 4'd0;
            order_write   <= 2'd0;
            order_read    <= 2'd0;
            order_count   <= 3'd0;
        end else begin
            if (order_push) begin
                order_entries[order_write] <= order_engine;
                order_write                <= order_write + 2'd1;
            end
            if (order_pop) begin
                order_read <= order_read + 2'd1;
            end
            order_count <= order_count + {2'd0, order_push} - {2'd0, order_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Byte fetch from the head engine
    // ------------------------------------------------------------------------

    logic       head_valid;
    logic [7:0] head_byte;
    logic       head_last;
    logic       fetch;
    logic [7:0] byte_buffer [8];
    logic [2:0] byte_write;
    logic [2:0] byte_read;
    logic [3:0] byte_count;
    logic       send;

    if (NUM_ENGINES == 1) begin : g_one
        assign head_valid = rec_valid[0];
        assign head_byte  = rec_byte[7:0];
        assign head_last  = rec_last[0];
    end else begin : g_two
        assign head_valid = rec_valid[order_head];
        assign head_byte  = rec_byte[8*order_head +: 8];
        assign head_last  = rec_last[order_head];
    end

    assign fetch     = (order_count != 3'd0) & head_valid & ~byte_count[3];
    assign order_pop = fetch & head_last;

    always_comb begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
            rec_pop[e] = fetch & (NUM_ENGINES == 1 || order_head == 1'(e));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 8; i++) begin
                byte_buffer[i] <= 8'd0;
            end
            byte_write <= 3'd0;
            byte_read  <= 3'd0;
            byte_count <= 4'd0;
        end else begin
            if (fetch) begin
                byte_buffer[byte_write] <= head_byte;
                byte_write              <= byte_write + 3'd1;
            end
            if (send) begin
                byte_read <= byte_read + 3'd1;
            end
            byte_count <= byte_count + {3'd0, fetch} - {3'd0, send};
        end
    end

    // ------------------------------------------------------------------------
    // Send slots, every second core cycle
    // ------------------------------------------------------------------------

    logic       slot;
    logic [2:0] record_position;

    // A record starts only when all six bytes are buffered, so its bytes leave back to back
    assign send = slot & ((record_position != 3'd0) | (byte_count >= 4'd6));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_position <= 3'd0;
        end else if (send) begin
            record_position <= (record_position == 3'd5) ? 3'd0 : record_position + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers on the chip reset, so res_clk runs through a datapath reset
    // ------------------------------------------------------------------------

    logic       phase;
    logic       valid_out;
    logic [7:0] data_out;
    logic       clock_out;

    assign slot = ~phase;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase     <= 1'b0;
            valid_out <= 1'b0;
            data_out  <= 8'd0;
        end else begin
            phase <= ~phase;
            if (slot) begin
                valid_out <= send;
                if (send) begin
                    data_out <= byte_buffer[byte_read];
                end
            end
        end
    end

    // Falling edge, so res_clk rises 1.5 core cycles after each data launch
    always_ff @(negedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clock_out <= 1'b0;
        end else begin
            clock_out <= ~phase;
        end
    end

    // ------------------------------------------------------------------------
    // Scan outputs
    // ------------------------------------------------------------------------

    // Scan insertion connects the chain ends here
    logic [7:0] scan_out;

    assign scan_out  = 8'd0;
    assign res_data  = test_mode ? scan_out : data_out;
    assign res_valid = valid_out;
    assign res_clk   = clock_out;
    assign idle      = (order_count == 3'd0) & (byte_count == 4'd0);

endmodule
