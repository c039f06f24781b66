// ============================================================================
// fifo_tb.sv : capture FIFO, framing and datapath reset testbench
// ============================================================================

`timescale 1ns/1ps

module fifo_tb;

    logic        clk = 1'b0;
    logic        cap_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        datapath_reset_command = 1'b0;
    logic        cap_valid = 1'b0;
    logic [31:0] cap_data = '0;
    logic        close_request = 1'b0;
    logic        cap_ready;
    logic        closed;
    logic        overflow;
    logic        read_valid;
    logic [9:0]  read_index;
    logic [31:0] read_data;
    logic        read_ready = 1'b0;
    logic        empty;
    logic        cap_clock;
    logic        ring_clock;
    logic        core_rst_n;
    logic        cap_rst_n;
    logic        ring_rst_n;
    logic        core_datapath_rst_n;
    logic        cap_datapath_rst_n;
    int          errors = 0;

    always #3.75 clk = ~clk;
    always #5    cap_clk = ~cap_clk;
    always #20   ring_clk = ~ring_clk;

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
        .core_datapath_rst_n    (core_datapath_rst_n),
        .cap_datapath_rst_n     (cap_datapath_rst_n)
    );

    fbc_capture_fifo dut (
        .cap_clk            (cap_clock),
        .cap_rst_n          (cap_rst_n),
        .cap_datapath_rst_n (cap_datapath_rst_n),
        .cap_valid          (cap_valid),
        .cap_data           (cap_data),
        .close_request      (close_request),
        .cap_ready          (cap_ready),
        .closed             (closed),
        .overflow           (overflow),
        .clk                (clk),
        .rst_n              (core_datapath_rst_n),
        .test_mode          (test_mode),
        .read_valid         (read_valid),
        .read_index         (read_index),
        .read_data          (read_data),
        .read_ready         (read_ready),
        .empty              (empty)
    );

    // ------------------------------------------------------------------------
    // Sender: ready is seen three cycles late, so up to four words follow its fall
    // ------------------------------------------------------------------------

    int   sent = 0;
    logic sending = 1'b0;
    logic obey_ready = 1'b1;
    int   send_percent = 100;
    logic [3:0] ready_history = '0;

    always @(posedge cap_clk) begin
        if (cap_valid && rst_n) begin
            sent <= sent + 1;
        end
        ready_history <= {ready_history[2:0], cap_ready};
        #1;
        cap_valid = sending && (!obey_ready || ready_history[3]) && ($urandom_range(99) < send_percent);
        cap_data  = cap_valid ? sent : 32'hDEAD_BEEF;
    end

    // ------------------------------------------------------------------------
    // Reader with stalls, checking order and framing
    // ------------------------------------------------------------------------

    int   received = 0;
    int   last_data = -1;
    logic restart = 1'b1;
    int   stall_percent = 30;
    logic lossy = 1'b0;

    always @(posedge clk) begin
        if (read_valid && read_ready) begin
            received <= received + 1;
            if (read_index !== read_data[9:0]) begin
                $display("ERROR %0t index %0d for word %0d", $time, read_index, read_data);
                errors++;
            end
            if (restart) begin
                if (read_index != 10'd0 || int'(read_data) <= last_data) begin
                    $display("ERROR %0t first word after a restart is %0d (index %0d)", $time, read_data, read_index);
                    errors++;
                end
            end else if (int'(read_data) != last_data + 1 && !lossy) begin
                $display("ERROR %0t word %0d follows %0d", $time, read_data, last_data);
                errors++;
            end
            last_data <= int'(read_data);
            restart   <= 1'b0;
        end
        #1;
        read_ready = ($urandom_range(99) >= stall_percent);
    end

    // ------------------------------------------------------------------------
    // Reset monitors
    // ------------------------------------------------------------------------

    int core_low = 0;
    int cap_low = 0;
    int core_lengths [$];
    int cap_lengths [$];

    always @(posedge clk) begin
        if (rst_n && !core_datapath_rst_n) begin
            core_low <= core_low + 1;
            restart  <= 1'b1;
        end else if (core_low != 0) begin
            core_lengths.push_back(core_low);
            core_low <= 0;
        end
    end

    always @(posedge cap_clock) begin
        if (rst_n && !cap_datapath_rst_n) begin
            cap_low <= cap_low + 1;
            if (cap_ready) begin
                $display("ERROR cap_ready high in datapath reset");
                errors++;
            end
        end else if (cap_low != 0) begin
            cap_lengths.push_back(cap_low);
            cap_low <= 0;
        end
    end

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------

    task automatic datapath_reset_at(input int phase);
        if (phase >= 0) begin
            wait (sent % 1024 == phase);
        end
        @(negedge ring_clk);
        datapath_reset_command = 1'b1;
        @(negedge ring_clk);
        datapath_reset_command = 1'b0;
        wait (core_lengths.size() > 0 && cap_lengths.size() > 0);
        if (core_lengths[0] != 8 || cap_lengths[0] != 8) begin
            $display("ERROR datapath reset lengths core %0d cap %0d", core_lengths[0], cap_lengths[0]);
            errors++;
        end
        void'(core_lengths.pop_front());
        void'(cap_lengths.pop_front());
        lossy = 1'b0;
        $display("datapath reset at word phase %0d, next word %0d", phase, received);
        if (phase >= 0) begin
            wait (restart == 1'b0);
            $display("  first word after it %0d", last_data);
        end
    endtask

    task automatic chip_reset;
        sending = 1'b0;
        repeat (3) @(posedge cap_clk);
        rst_n = 1'b0;
        #80;
        rst_n = 1'b1;
        sent      = 0;
        last_data = -1;
        wait (cap_ready);
        sending = 1'b1;
    endtask

    initial begin
        int received_before;

        #100;
        rst_n = 1'b1;
        wait (cap_ready);
        core_lengths.delete();
        cap_lengths.delete();

        // Full rate with a stalling reader
        sending = 1'b1;
        stall_percent = 40;
        wait (sent >= 3000);

        // Long stalls fill the FIFO
        stall_percent = 95;
        wait (sent >= 3400);
        stall_percent = 20;

        // Datapath reset at several word phases
        datapath_reset_at(502);
        datapath_reset_at(1023);
        datapath_reset_at(0);
        datapath_reset_at(1);
        datapath_reset_at(1020);
        stall_percent = 90;
        datapath_reset_at(300);
        stall_percent = 20;
        wait (sent % 1024 == 1000);
        if (overflow) begin
            $display("ERROR overflow with a sender that keeps to ready");
            errors++;
        end

        // Closing for BIST at the next boundary
        wait (sent % 1024 == 600);
        close_request = 1'b1;
        wait (closed);
        if (sent % 1024 > 8) begin
            $display("ERROR closed at word phase %0d", sent % 1024);
            errors++;
        end
        received_before = received;
        repeat (200) @(posedge cap_clk);
        if (cap_ready || (received - received_before) > 16 || last_data % 1024 != 1023) begin
            $display("ERROR capture still open: ready %0d last %0d", cap_ready, last_data);
            errors++;
        end
        close_request = 1'b0;
        datapath_reset_at(-1);
        wait (sent % 1024 == 200);
        if (closed) begin
            $display("ERROR datapath reset did not reopen");
            errors++;
        end

        // Overflow when the sender ignores ready
        wait (sent % 1024 == 10);
        obey_ready = 1'b0;
        lossy = 1'b1;
        stall_percent = 100;
        repeat (40) @(posedge cap_clk);
        if (!overflow) begin
            $display("ERROR no overflow");
            errors++;
        end
        obey_ready = 1'b1;
        stall_percent = 20;
        datapath_reset_at(500);
        if (overflow) begin
            $display("ERROR overflow survives datapath reset");
            errors++;
        end

        // Chip reset in mid-traffic, then a block at once
        wait (sent % 1024 == 700);
        chip_reset();
        wait (sent >= 2100);
        chip_reset();
        send_percent = 50;
        wait (sent >= 1500);

        sending = 1'b0;
        repeat (100) @(posedge clk);
        if (!empty) begin
            $display("ERROR FIFO not drained");
            errors++;
        end
        $display("words received %0d", received);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
