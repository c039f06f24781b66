// ============================================================================
// tb_column_accumulators.sv : column count, bridged run and line bench
// ============================================================================

`timescale 1ns/1ps

module tb_column_accumulators;

    localparam int PASSES = 60;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         clear_next = 1'b0;
    logic         fail_valid = 1'b0;
    logic         fail_row_masked = 1'b0;
    logic [127:0] fail_bits = '0;
    logic [7:0]   count_threshold;
    logic [7:0]   run_threshold;
    logic [127:0] column_line;
    logic [7:0]   column_line_count;

    always #3.75 clk = ~clk;

    fbc_column_accumulators dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_mode              (1'b0),
        .clear_next             (clear_next),
        .fail_valid             (fail_valid),
        .fail_row_masked        (fail_row_masked),
        .fail_bits              (fail_bits),
        .column_count_threshold (count_threshold),
        .column_run_threshold   (run_threshold),
        .column_line            (column_line),
        .column_line_count      (column_line_count)
    );

    logic [127:0] rows [256];
    bit           masked [256];
    int           errors = 0;
    int           lines = 0;

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (3) @(posedge clk);

        for (int pass = 0; pass < PASSES; pass++) begin
            logic [127:0] expected;
            int           expected_count;
            int           mask_rate;

            // Pass 0 and 1: full columns to reach saturation, thresholds 255 and 254
            count_threshold = (pass == 0) ? 8'd255 : (pass == 1) ? 8'd254 : 8'($urandom_range(0, 200));
            run_threshold   = (pass == 0) ? 8'd255 : (pass == 1) ? 8'd254 : 8'($urandom_range(0, 120));
            mask_rate       = (pass < 2) ? 0 : $urandom_range(0, 3) * 10;
            for (int r = 0; r < 256; r++) begin
                masked[r] = ($urandom_range(99) < mask_rate);
                for (int c = 0; c < 128; c++) begin
                    int density;
                    density = (pass < 2) ? 100 : ((c * 7 + pass) % 101);
                    rows[r][c] = !masked[r] && ($urandom_range(99) < density);
                end
            end

            // Reference
            expected = '0;
            for (int c = 0; c < 128; c++) begin
                int count;
                int best;
                int start;
                bit open;
                count = 0;
                best = 0;
                start = 0;
                open = 0;
                for (int r = 0; r < 256; r++) begin
                    if (masked[r]) continue;
                    if (rows[r][c]) begin
                        count += 1;
                        if (!open) begin
                            start = r;
                            open = 1;
                        end
                        if (r - start + 1 > best) best = r - start + 1;
                    end else begin
                        open = 0;
                    end
                end
                if (count > 255) count = 255;
                if (best > 255) best = 255;
                expected[c] = (count > int'(count_threshold)) || (best > int'(run_threshold));
            end
            expected_count = 0;
            for (int c = 0; c < 128; c++) expected_count += int'(expected[c]);

            // One pass, with idle gaps that the clock gate must hold through.
            // Inputs change on the falling edge, as a flop-driven enable would
            // be settled there, to keep the gated clock free of races.
            // The clear comes a cycle after clear_next, and the first row
            // follows it
            @(negedge clk);
            clear_next <= 1'b1;
            @(negedge clk);
            clear_next <= 1'b0;
            @(negedge clk);
            for (int r = 0; r < 256; r++) begin
                if ($urandom_range(15) == 0) begin
                    @(negedge clk);
                end
                fail_valid      <= 1'b1;
                fail_row_masked <= masked[r];
                fail_bits       <= rows[r];
                @(negedge clk);
                fail_valid <= 1'b0;
            end
            repeat (3) @(negedge clk);

            if (column_line !== expected || int'(column_line_count) != expected_count) begin
                errors += 1;
                $display("ERROR pass %0d lines %h (%0d) expected %h (%0d)", pass, column_line, column_line_count, expected, expected_count);
            end
            lines += expected_count;
        end

        if (errors == 0) begin
            $display("PASS tb_column_accumulators: %0d passes, %0d column lines", PASSES, lines);
            $finish;
        end else begin
            $fatal(1, "FAIL tb_column_accumulators: %0d errors", errors);
        end
    end

endmodule
