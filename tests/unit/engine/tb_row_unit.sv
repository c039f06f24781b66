// ============================================================================
// tb_row_unit.sv : row count, bridged run and line decision bench
// ============================================================================

`timescale 1ns/1ps

module tb_row_unit;

    `include "fbc_projection_golden.svh"

    localparam int ROWS    = 20000;
    localparam int LATENCY = 5;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         row_valid = 1'b0;
    logic [7:0]   row_index = '0;
    logic         row_masked = 1'b0;
    logic [127:0] row_data = '0;
    logic [127:0] col_mask = '0;
    logic [7:0]   count_threshold = 8'd32;
    logic [7:0]   run_threshold = 8'd16;
    logic         fail_valid;
    logic         fail_row_masked;
    logic [127:0] fail_bits;
    logic         summary_write;
    logic [7:0]   summary_address;
    logic [15:0]  summary_wdata;
    logic         result_valid;
    logic [7:0]   result_index;
    logic         result_line;
    logic         result_occupied;

    always #3.75 clk = ~clk;

    fbc_row_unit dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .row_valid           (row_valid),
        .row_index           (row_index),
        .row_masked          (row_masked),
        .row_data            (row_data),
        .col_mask            (col_mask),
        .row_count_threshold (count_threshold),
        .row_run_threshold   (run_threshold),
        .fail_valid          (fail_valid),
        .fail_row_masked     (fail_row_masked),
        .fail_bits           (fail_bits),
        .summary_write       (summary_write),
        .summary_address     (summary_address),
        .summary_wdata       (summary_wdata),
        .result_valid        (result_valid),
        .result_index        (result_index),
        .result_line         (result_line),
        .result_occupied     (result_occupied)
    );

    typedef struct {
        logic [7:0]  index;
        bit          masked;
        logic [15:0] summary;
        bit          line;
    } row_expected_t;

    row_expected_t expected [$];
    int errors = 0;
    int checked = 0;
    int lines = 0;
    int issued = 0;

    // Column mask is held over a pass, so it changes only with the pipeline empty
    always @(posedge clk) begin
        if (result_valid) begin
            row_expected_t e;
            e = expected.pop_front();
            checked += 1;
            if (result_index != e.index) begin
                errors += 1;
                $display("ERROR row %0d returned as %0d", e.index, result_index);
            end
            if (summary_write != !e.masked) begin
                errors += 1;
                $display("ERROR row %0d summary write %0d masked %0d", e.index, summary_write, e.masked);
            end
            if (!e.masked && summary_wdata != e.summary) begin
                errors += 1;
                $display("ERROR row %0d summary %h expected %h", e.index, summary_wdata, e.summary);
            end
            if (result_line != e.line || result_occupied != (e.summary[7:0] != 0)) begin
                errors += 1;
                $display("ERROR row %0d line %0d occupied %0d expected %0d %0d", e.index, result_line, result_occupied, e.line, e.summary[7:0] != 0);
            end
            if (e.line) lines += 1;
        end
    end

    task automatic issue(input logic [127:0] data, input bit masked);
        row_expected_t e;
        logic [127:0] fails;
        int count;
        int run;
        fails = masked ? '0 : (data & ~col_mask);
        count = count_ones({128'h0, fails});
        run = row_run(fails, col_mask);
        e.index = 8'(issued);
        e.masked = masked;
        e.summary = {8'(run), 8'(count)};
        e.line = (count > int'(count_threshold)) || (run > int'(run_threshold));
        expected.push_back(e);
        row_valid  <= 1'b1;
        row_index  <= 8'(issued);
        row_masked <= masked;
        row_data   <= data;
        issued += 1;
        @(posedge clk);
        row_valid <= 1'b0;
    endtask

    function automatic logic [127:0] random_row(input int density);
        logic [127:0] value;
        for (int c = 0; c < 128; c++) begin
            value[c] = ($urandom_range(99) < density);
        end
        return value;
    endfunction

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        // Eight masked columns between fails only in masked columns
        col_mask = '0;
        col_mask[47:40] = '1;
        issue({80'h0, 8'hFF, 40'h0}, 0);
        issue(128'h0000_0000_0001_0100_0000_0000_0000_0000, 0);
        issue({79'h0, 1'b1, 8'hFF, 1'b1, 39'h0}, 0);

        // Masked column joining two segments of 10
        repeat (LATENCY + 1) @(posedge clk);
        col_mask = '0;
        col_mask[50] = 1'b1;
        issue({67'h0, 10'h3FF, 1'b1, 10'h3FF, 40'h0}, 0);
        issue({67'h0, 10'h3FF, 1'b0, 10'h3FF, 40'h0}, 0);

        // Whole row, masked edges, masked row
        repeat (LATENCY + 1) @(posedge clk);
        col_mask = '0;
        col_mask[0] = 1'b1;
        col_mask[127] = 1'b1;
        issue('1, 0);
        issue('1, 1);
        issue({1'b1, 126'h0, 1'b1}, 0);
        issue({1'b0, 1'b1, 124'h0, 1'b1, 1'b0}, 0);

        // Random rows, masks and thresholds
        for (int block = 0; block < ROWS / 100; block++) begin
            repeat (LATENCY + 1) @(posedge clk);
            col_mask        = random_row($urandom_range(0, 3) * 12);
            count_threshold = 8'($urandom_range(0, 130));
            run_threshold   = 8'($urandom_range(0, 130));
            for (int i = 0; i < 100; i++) begin
                issue(random_row($urandom_range(0, 100)), ($urandom_range(9) == 0));
            end
        end

        repeat (LATENCY + 2) @(posedge clk);
        if (errors == 0 && expected.size() == 0 && checked == issued) begin
            $display("PASS tb_row_unit: %0d rows, %0d lines", checked, lines);
            $finish;
        end else begin
            $fatal(1, "FAIL tb_row_unit: %0d errors, %0d of %0d rows checked", errors, checked, issued);
        end
    end

endmodule
