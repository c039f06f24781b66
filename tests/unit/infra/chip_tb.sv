// ============================================================================
// chip_tb.sv : pad ring, ring, capture and result path with a stand-in engine
// ============================================================================

`timescale 1ns/1ps

module chip_tb;

    logic        clk = 1'b0;
    logic        cap_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic        cap_valid = 1'b0;
    logic [31:0] cap_data = '0;
    logic        ring_in = 1'b0;
    wire         cap_ready;
    wire         ring_out;
    wire         res_clk;
    wire         res_valid;
    wire  [7:0]  res_data;
    int          errors = 0;

    always #3.75 clk = ~clk;
    always #5    cap_clk = ~cap_clk;
    always #20   ring_clk = ~ring_clk;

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

    // ------------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------------

    logic [26:0] ring_frames [$];

    initial begin
        logic [26:0] frame;
        forever begin
            @(posedge ring_clk);
            if (ring_out === 1'b1) begin
                frame = 27'd1;
                for (int i = 1; i < 27; i++) begin
                    @(posedge ring_clk);
                    frame = {frame[25:0], ring_out};
                end
                ring_frames.push_back(frame);
            end
        end
    end

    task automatic ring_access(input logic write, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] value);
        logic [26:0] frame;
        frame = {1'b1, write, address, data, 1'b0};
        for (int i = 26; i >= 0; i--) begin
            @(negedge ring_clk);
            ring_in = frame[i];
        end
        @(negedge ring_clk);
        ring_in = 1'b0;
        wait (ring_frames.size() > 0);
        frame = ring_frames.pop_front();
        value = frame[16:1];
        if (!frame[0]) begin
            $display("ERROR ring address %02x not acknowledged", address);
            errors++;
        end
    endtask

    task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
        logic [15:0] value;
        ring_access(1'b1, address, data, value);
    endtask

    task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected);
        logic [15:0] value;
        ring_access(1'b0, address, 16'h0000, value);
        if (value !== expected) begin
            $display("ERROR ring read %02x = %04x, expected %04x", address, value, expected);
            errors++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Capture sender, ready seen one cycle late
    // ------------------------------------------------------------------------

    int   sent = 0;
    int   blocks_to_send = 0;
    logic ready_seen = 1'b0;

    function automatic logic [31:0] word_value(input int word);
        return 32'(word) * 32'h9E37_79B9 ^ 32'h1234_5678;
    endfunction

    always @(posedge cap_clk) begin
        if (cap_valid) begin
            sent <= sent + 1;
        end
        ready_seen <= cap_ready;
        #1;
        cap_valid = (sent / 1024 < blocks_to_send) && ready_seen && !(cap_valid && (sent + 1) / 1024 >= blocks_to_send);
        cap_data  = word_value(cap_valid ? sent : 0);
    end

    // ------------------------------------------------------------------------
    // Result host, sampling on the rising res_clk edge
    // ------------------------------------------------------------------------

    logic [47:0] records [$];
    logic [47:0] assembling;
    int          byte_count = 0;
    realtime     last_change = 0;
    realtime     last_rise = 0;

    always @(res_data or res_valid) begin
        last_change = $realtime;
        if (rst_n && $realtime - last_rise < 3.0) begin
            $display("ERROR %0t result output changed %0.2f ns after res_clk rose", $time, $realtime - last_rise);
            errors++;
        end
    end

    always @(posedge res_clk) begin
        last_rise = $realtime;
        if (rst_n && $realtime - last_change < 10.0) begin
            $display("ERROR %0t result output changed %0.2f ns before res_clk rose", $time, $realtime - last_change);
            errors++;
        end
        if (res_valid) begin
            assembling = {assembling[39:0], res_data};
            byte_count++;
            if (byte_count == 6) begin
                records.push_back(assembling);
                byte_count = 0;
            end
        end else if (byte_count != 0) begin
            $display("ERROR %0t gap inside a record", $time);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Expected records of the stand-in engine
    // ------------------------------------------------------------------------

    task automatic expect_block(input int block, input int engine, input int sequence_number, input logic [15:0] config_sum);
        logic [31:0] checksum;
        logic [47:0] header;
        logic [47:0] body;
        checksum = 0;
        for (int w = 0; w < 1024; w++) begin
            checksum = checksum ^ word_value(block * 1024 + w) ^ 32'(w);
        end
        wait (records.size() >= 2);
        header = records.pop_front();
        body   = records.pop_front();
        if (header !== {4'h0, 1'(engine), 3'b000, 8'(sequence_number), 8'd1, config_sum[7:0], config_sum[15:8], 8'd0}
            || body !== {8'h10, checksum, 8'd0}) begin
            $display("ERROR block %0d: header %012x body %012x, expected engine %0d sequence %0d config %04x checksum %08x",
                     block, header, body, engine, sequence_number, config_sum, checksum);
            errors++;
        end else begin
            $display("block %0d from engine %0d, sequence %0d", block, engine, sequence_number);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        // Minimum reset of two ring cycles
        #15;
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;

        // Ring domain leaves reset on the second ring edge, first frame bit on the third
        repeat (2) @(posedge ring_clk);
        ring_expect(8'h03, 16'hFBC2);
        ring_expect(8'h00, 16'h0003);
        wait (cap_ready);

        // Two engines in turn
        blocks_to_send = 3;
        expect_block(0, 0, 0, 16'h1020 ^ 16'h2040 ^ 16'd32);
        ring_write(8'h20, 16'h0505);
        expect_block(1, 1, 1, 16'h1020 ^ 16'h2040 ^ 16'd32);
        expect_block(2, 0, 2, 16'h1020 ^ 16'h2040 ^ 16'd32);
        blocks_to_send = 4;
        expect_block(3, 1, 3, 16'h0505 ^ 16'h2040 ^ 16'd32);

        // Engine 1 disabled
        ring_write(8'h00, 16'h0001);
        blocks_to_send = 6;
        expect_block(4, 0, 4, 16'h1020 ^ 16'h2040 ^ 16'd32);
        expect_block(5, 0, 5, 16'h1020 ^ 16'h2040 ^ 16'd32);
        ring_write(8'h00, 16'h0003);
        ring_write(8'h01, 16'h0011);

        // BIST requested in mid-block closes capture at the block end
        blocks_to_send = 8;
        wait (sent == 6 * 1024 + 300);
        ring_write(8'h00, 16'h0203);
        expect_block(6, 1, 6, 16'h0505 ^ 16'h2040 ^ 16'h11);
        wait (sent >= 7 * 1024);
        repeat (40) @(posedge cap_clk);
        if (cap_ready || sent > 7 * 1024 + 4) begin
            $display("ERROR capture open after BIST request, sent %0d", sent);
            errors++;
        end
        #25us;
        ring_expect(8'h02, 16'h000A);
        ring_expect(8'h13, 16'h3F00);
        ring_expect(8'h23, 16'h3F00);

        // Datapath reset reopens at the next boundary, sequence restarts
        ring_write(8'h00, 16'h0103);
        ring_expect(8'h02, 16'h0008);
        ring_expect(8'h13, 16'h3F00);
        #2us;
        blocks_to_send = 10;
        expect_block(8, 0, 0, 16'h1020 ^ 16'h2040 ^ 16'h11);
        expect_block(9, 1, 1, 16'h0505 ^ 16'h2040 ^ 16'h11);
        ring_expect(8'h12, 16'h0400);

        // Scan output multiplexer
        test_mode = 1'b1;
        #1;
        if (res_data !== 8'd0) begin
            $display("ERROR scan outputs not selected");
            errors++;
        end
        test_mode = 1'b0;

        if (records.size() != 0) begin
            $display("ERROR %0d records left", records.size());
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
