// ============================================================================
// mbist_tb.sv : March C- controller on the six SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             start = 1'b0;
    logic             running;
    logic [5:0]       done;
    logic [5:0]       fail;
    logic [5:0]       bist_en;
    logic [5:0]       bist_men;
    logic [5:0]       bist_wen;
    logic [5:0]       bist_ren;
    logic [5:0][7:0]  bist_addr;
    logic [5:0][63:0] bist_din;
    logic [5:0][63:0] bist_bm;
    logic [5:0][63:0] sram_rdata;
    logic [15:0]      summary_rdata;
    int               errors = 0;

    always #3.75 clk = ~clk;

    fbc_mbist dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (start),
        .running    (running),
        .done       (done),
        .fail       (fail),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .sram_rdata (sram_rdata)
    );

    fbc_sram_256x64 u_bank0_low (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .wmask (64'd0),
        .rdata (sram_rdata[0]), .bist_en (bist_en[0]), .bist_men (bist_men[0]), .bist_wen (bist_wen[0]),
        .bist_ren (bist_ren[0]), .bist_addr (bist_addr[0]), .bist_din (bist_din[0]), .bist_bm (bist_bm[0])
    );

    fbc_sram_256x64 u_bank0_high (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .wmask (64'd0),
        .rdata (sram_rdata[1]), .bist_en (bist_en[1]), .bist_men (bist_men[1]), .bist_wen (bist_wen[1]),
        .bist_ren (bist_ren[1]), .bist_addr (bist_addr[1]), .bist_din (bist_din[1]), .bist_bm (bist_bm[1])
    );

    fbc_sram_256x64 u_bank1_low (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .wmask (64'd0),
        .rdata (sram_rdata[2]), .bist_en (bist_en[2]), .bist_men (bist_men[2]), .bist_wen (bist_wen[2]),
        .bist_ren (bist_ren[2]), .bist_addr (bist_addr[2]), .bist_din (bist_din[2]), .bist_bm (bist_bm[2])
    );

    fbc_sram_256x64 u_bank1_high (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (64'd0), .wmask (64'd0),
        .rdata (sram_rdata[3]), .bist_en (bist_en[3]), .bist_men (bist_men[3]), .bist_wen (bist_wen[3]),
        .bist_ren (bist_ren[3]), .bist_addr (bist_addr[3]), .bist_din (bist_din[3]), .bist_bm (bist_bm[3])
    );

    fbc_sram_256x16 u_summary (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (8'd0), .wdata (16'd0), .wmask (16'd0),
        .rdata (summary_rdata), .bist_en (bist_en[4]), .bist_men (bist_men[4]), .bist_wen (bist_wen[4]),
        .bist_ren (bist_ren[4]), .bist_addr (bist_addr[4]), .bist_din (bist_din[4][15:0]), .bist_bm (bist_bm[4][15:0])
    );

    // Upper bits of the summary slot carry junk, which the compare must ignore
    assign sram_rdata[4] = {48'hDEAD_BEEF_0000, summary_rdata};

    fbc_sram_64x64 u_cluster (
        .clk (clk), .rst_n (rst_n), .en (1'b0), .we (1'b0), .addr (6'd0), .wdata (64'd0), .wmask (64'd0),
        .rdata (sram_rdata[5]), .bist_en (bist_en[5]), .bist_men (bist_men[5]), .bist_wen (bist_wen[5]),
        .bist_ren (bist_ren[5]), .bist_addr (bist_addr[5][5:0]), .bist_din (bist_din[5]), .bist_bm (bist_bm[5])
    );

    // ------------------------------------------------------------------------
    // One run
    // ------------------------------------------------------------------------

    task automatic run(input string name, input logic [5:0] expected_fail);
        int cycles;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        while (running) begin
            @(negedge clk);
            cycles++;
        end
        $display("%s: %0d cycles, done %02x fail %02x", name, cycles, done, fail);
        if (done !== 6'h3F || fail !== expected_fail) begin
            $display("ERROR %s: expected fail %02x", name, expected_fail);
            errors++;
        end
    endtask

    task automatic clear_faults;
        u_bank0_low.u_macro.u_model.fault_address  = -1;
        u_bank0_high.u_macro.u_model.fault_address = -1;
        u_bank1_low.u_macro.u_model.fault_address  = -1;
        u_bank1_high.u_macro.u_model.fault_address = -1;
        u_summary.u_macro.u_model.fault_address    = -1;
        u_cluster.u_macro.u_model.fault_address    = -1;
    endtask

    initial begin
        #20;
        rst_n = 1'b1;
        #20;

        run("clean", 6'h00);

        u_bank0_low.u_macro.u_model.fault_address = 0;
        u_bank0_low.u_macro.u_model.fault_bit     = 0;
        u_bank0_low.u_macro.u_model.stuck_value   = 1'b1;
        run("bank 0 low, address 0 bit 0 stuck at 1", 6'h01);
        clear_faults();

        u_bank0_high.u_macro.u_model.fault_address = 255;
        u_bank0_high.u_macro.u_model.fault_bit     = 63;
        u_bank0_high.u_macro.u_model.stuck_value   = 1'b0;
        run("bank 0 high, address 255 bit 63 stuck at 0", 6'h02);
        clear_faults();

        u_bank1_low.u_macro.u_model.fault_address = 100;
        u_bank1_low.u_macro.u_model.fault_bit     = 17;
        u_bank1_low.u_macro.u_model.stuck_value   = 1'b0;
        run("bank 1 low, address 100 bit 17 stuck at 0", 6'h04);
        clear_faults();

        u_bank1_high.u_macro.u_model.fault_address = 7;
        u_bank1_high.u_macro.u_model.fault_bit     = 40;
        u_bank1_high.u_macro.u_model.stuck_value   = 1'b1;
        run("bank 1 high, address 7 bit 40 stuck at 1", 6'h08);
        clear_faults();

        u_summary.u_macro.u_model.fault_address = 200;
        u_summary.u_macro.u_model.fault_bit     = 15;
        u_summary.u_macro.u_model.stuck_value   = 1'b1;
        run("summary, address 200 bit 15 stuck at 1", 6'h10);
        clear_faults();

        u_cluster.u_macro.u_model.fault_address = 63;
        u_cluster.u_macro.u_model.fault_bit     = 5;
        u_cluster.u_macro.u_model.stuck_value   = 1'b0;
        run("cluster, address 63 bit 5 stuck at 0", 6'h20);
        clear_faults();

        run("clean again", 6'h00);

        // Reset in mid-run stops it and clears the flags
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (500) @(negedge clk);
        rst_n = 1'b0;
        #20;
        rst_n = 1'b1;
        @(negedge clk);
        if (running || done != 6'd0 || bist_en != 6'd0) begin
            $display("ERROR reset did not stop the BIST");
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
        #1ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
