// ============================================================================
// ring_tb.sv : register ring unit testbench
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

    logic        ring_clk = 1'b0;
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_in = 1'b0;
    logic        ring_out;
    logic        datapath_reset_command;
    logic        bist_request;
    logic        overflow = 1'b0;
    logic        closed = 1'b0;
    logic [1:0]  engine_enable;
    logic [5:0]  line_cap;
    logic [31:0] row_thresh;
    logic [31:0] col_thresh;
    logic [31:0] max_cycles = '0;
    logic [1:0]  bist_running = '0;
    logic [11:0] bist_done = '0;
    logic [11:0] bist_fail = '0;
    int          errors = 0;
    int          reset_commands = 0;

    always #20   ring_clk = ~ring_clk;
    always #3.75 clk = ~clk;

    fbc_ring #(.NUM_ENGINES(2)) dut (
        .ring_clk               (ring_clk),
        .ring_rst_n             (rst_n),
        .ring_in                (ring_in),
        .ring_out               (ring_out),
        .datapath_reset_command (datapath_reset_command),
        .bist_request           (bist_request),
        .overflow               (overflow),
        .closed                 (closed),
        .clk                    (clk),
        .core_rst_n             (rst_n),
        .engine_enable          (engine_enable),
        .line_cap               (line_cap),
        .row_thresh             (row_thresh),
        .col_thresh             (col_thresh),
        .max_cycles             (max_cycles),
        .bist_running           (bist_running),
        .bist_done              (bist_done),
        .bist_fail              (bist_fail)
    );

    always @(posedge ring_clk) begin
        if (datapath_reset_command) begin
            reset_commands++;
        end
    end

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    logic [26:0] received [$];
    int          start_cycle [$];
    int          cycle = 0;

    always @(posedge ring_clk) begin
        cycle++;
    end

    // Receiver samples on the rising edge like the next device on the ring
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
                received.push_back(frame);
            end
        end
    end

    task automatic send_frame(input logic write, input logic [7:0] address, input logic [15:0] data, input int gap);
        logic [26:0] frame;
        frame = {1'b1, write, address, data, 1'b0};
        for (int i = 26; i >= 0; i--) begin
            @(negedge ring_clk);
            ring_in = frame[i];
            if (i == 26) begin
                start_cycle.push_back(cycle);
            end
        end
        for (int i = 0; i < gap; i++) begin
            @(negedge ring_clk);
            ring_in = 1'b0;
        end
    endtask

    task automatic expect_frame(input string name, input logic ack, input logic [15:0] data, input logic [7:0] address);
        logic [26:0] frame;
        wait (received.size() > 0);
        frame = received.pop_front();
        if (frame[0] !== ack || frame[16:1] !== data || frame[24:17] !== address) begin
            $display("ERROR %s: got address %02x data %04x ack %0d, expected %02x %04x %0d", name,
                     frame[24:17], frame[16:1], frame[0], address, data, ack);
            errors++;
        end
    endtask

    task automatic read_register(input logic [7:0] address, input logic [15:0] value, input logic ack);
        send_frame(1'b0, address, 16'h5A5A, 1);
        expect_frame($sformatf("read %02x", address), ack, ack ? value : 16'h5A5A, address);
    endtask

    task automatic write_register(input logic [7:0] address, input logic [15:0] value, input logic ack);
        send_frame(1'b1, address, value, 1);
        expect_frame($sformatf("write %02x", address), ack, value, address);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int latency;

        #100;
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);

        // Latency
        fork
            send_frame(1'b0, 8'h03, 16'h0000, 1);
        join_none
        wait (received.size() > 0);
        latency = cycle - start_cycle[0] - 26;
        $display("ring latency %0d cycles", latency);
        if (latency != 4) begin
            $display("ERROR latency %0d", latency);
            errors++;
        end
        expect_frame("identifier", 1'b1, 16'hFBC2, 8'h03);
        #200;

        // Reset values
        read_register(8'h00, 16'h0003, 1'b1);
        read_register(8'h01, 16'h0020, 1'b1);
        read_register(8'h02, 16'h0000, 1'b1);
        read_register(8'h10, 16'h1020, 1'b1);
        read_register(8'h11, 16'h2040, 1'b1);
        read_register(8'h12, 16'h0000, 1'b1);
        read_register(8'h13, 16'h0000, 1'b1);
        read_register(8'h20, 16'h1020, 1'b1);
        read_register(8'h21, 16'h2040, 1'b1);
        if (engine_enable !== 2'b11 || line_cap !== 6'd32 || row_thresh !== 32'h10201020 || col_thresh !== 32'h20402040) begin
            $display("ERROR core reset values");
            errors++;
        end

        // Unknown addresses
        read_register(8'h04, 16'h0000, 1'b0);
        read_register(8'h14, 16'h0000, 1'b0);
        read_register(8'h30, 16'h0000, 1'b0);
        read_register(8'hFF, 16'h0000, 1'b0);
        write_register(8'h33, 16'hBEEF, 1'b0);

        // Writes, masks and read-only registers
        write_register(8'h10, 16'h1234, 1'b1);
        write_register(8'h21, 16'hFEDC, 1'b1);
        write_register(8'h01, 16'hFFFF, 1'b1);
        write_register(8'h02, 16'hFFFF, 1'b1);
        write_register(8'h03, 16'h0000, 1'b1);
        read_register(8'h10, 16'h1234, 1'b1);
        read_register(8'h21, 16'hFEDC, 1'b1);
        read_register(8'h01, 16'h003F, 1'b1);
        read_register(8'h02, 16'h0000, 1'b1);
        read_register(8'h03, 16'hFBC2, 1'b1);
        #1000;
        if (row_thresh[15:0] !== 16'h1234 || col_thresh[31:16] !== 16'hFEDC || line_cap !== 6'h3F) begin
            $display("ERROR settings did not reach the core: %h %h %h", row_thresh, col_thresh, line_cap);
            errors++;
        end

        // Back-to-back frames with one idle bit
        fork
            begin
                send_frame(1'b1, 8'h11, 16'h0A0B, 1);
                send_frame(1'b0, 8'h11, 16'h0000, 1);
                send_frame(1'b1, 8'h00, 16'h0001, 1);
                send_frame(1'b0, 8'h00, 16'h0000, 1);
                send_frame(1'b1, 8'h20, 16'h7777, 1);
            end
            begin
                expect_frame("back-to-back write", 1'b1, 16'h0A0B, 8'h11);
                expect_frame("back-to-back read", 1'b1, 16'h0A0B, 8'h11);
                expect_frame("back-to-back control", 1'b1, 16'h0001, 8'h00);
                expect_frame("back-to-back control read", 1'b1, 16'h0001, 8'h00);
                expect_frame("back-to-back engine 1", 1'b1, 16'h7777, 8'h20);
            end
        join
        #1000;
        if (engine_enable !== 2'b01 || col_thresh[15:0] !== 16'h0A0B || row_thresh[31:16] !== 16'h7777) begin
            $display("ERROR back-to-back settings: %b %h %h", engine_enable, col_thresh, row_thresh);
            errors++;
        end

        // Commands read back as 0
        write_register(8'h00, 16'h0103, 1'b1);
        if (reset_commands != 1) begin
            $display("ERROR datapath reset command count %0d", reset_commands);
            errors++;
        end
        read_register(8'h00, 16'h0003, 1'b1);
        write_register(8'h00, 16'h0203, 1'b1);
        read_register(8'h00, 16'h0003, 1'b1);
        if (bist_request !== 1'b1) begin
            $display("ERROR BIST request not raised");
            errors++;
        end

        // Status from the core
        max_cycles   = 32'h0456_0123;
        overflow     = 1'b1;
        closed       = 1'b1;
        bist_running = 2'b11;
        #2000;
        read_register(8'h12, 16'h0123, 1'b1);
        read_register(8'h22, 16'h0456, 1'b1);
        read_register(8'h13, 16'h8000, 1'b1);
        read_register(8'h02, 16'h0007, 1'b1);
        bist_running = 2'b00;
        bist_done    = 12'hFFF;
        bist_fail    = 12'h020;
        #2000;
        if (bist_request !== 1'b0) begin
            $display("ERROR BIST request not released after done");
            errors++;
        end
        read_register(8'h13, 16'h3F20, 1'b1);
        read_register(8'h23, 16'h3F00, 1'b1);
        read_register(8'h02, 16'h000B, 1'b1);

        // BIST result survives the engines' datapath reset
        bist_done = 12'h000;
        bist_fail = 12'h000;
        write_register(8'h00, 16'h0103, 1'b1);
        #2000;
        read_register(8'h13, 16'h3F20, 1'b1);
        read_register(8'h02, 16'h000B, 1'b1);

        // A new start clears it
        write_register(8'h00, 16'h0203, 1'b1);
        #2000;
        read_register(8'h13, 16'h0000, 1'b1);

        // A frame sent while the ring is in reset is lost
        @(negedge ring_clk);
        rst_n = 1'b0;
        send_frame(1'b1, 8'h10, 16'hAAAA, 1);
        @(negedge ring_clk);
        rst_n = 1'b1;
        repeat (40) @(posedge ring_clk);
        if (received.size() != 0) begin
            $display("ERROR frame survived reset");
            errors++;
        end
        read_register(8'h10, 16'h1020, 1'b1);
        read_register(8'h03, 16'hFBC2, 1'b1);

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
