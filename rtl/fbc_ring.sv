// ============================================================================
// fbc_ring.sv : register ring, settings and status transfer
// ============================================================================

module fbc_ring #(
    parameter int NUM_ENGINES = 2
) (
    // Ring domain
    input  logic                      ring_clk,
    input  logic                      ring_rst_n,
    input  logic                      ring_in,
    output logic                      ring_out,
    output logic                      datapath_reset_command,
    output logic                      bist_request,
    input  logic                      overflow,
    input  logic                      closed,

    // Core domain
    input  logic                      clk,
    input  logic                      core_rst_n,
    output logic [1:0]                engine_enable,
    output logic [5:0]                line_cap,
    output logic [16*NUM_ENGINES-1:0] row_thresh,
    output logic [16*NUM_ENGINES-1:0] col_thresh,
    input  logic [16*NUM_ENGINES-1:0] max_cycles,
    input  logic [NUM_ENGINES-1:0]    bist_running,
    input  logic [6*NUM_ENGINES-1:0]  bist_done,
    input  logic [6*NUM_ENGINES-1:0]  bist_fail
);

    localparam int STATIONS      = NUM_ENGINES + 1;
    localparam int SETTING_BITS  = 8 + 32 * NUM_ENGINES;
    localparam int STATUS_BITS   = 32 * NUM_ENGINES;
    localparam logic [15:0] CHIP_ID = 16'hFBC0 | 16'(NUM_ENGINES);

    // ------------------------------------------------------------------------
    // Stations
    // ------------------------------------------------------------------------

    logic        ring_in_register;
    logic [STATIONS:0] chain;
    logic [15:0] reg0 [STATIONS];
    logic [15:0] reg1 [STATIONS];
    logic [15:0] reg2 [STATIONS];
    logic [15:0] reg3 [STATIONS];
    logic [STATIONS-1:0] reg0_write;
    logic [STATIONS-1:0] reg1_write;
    logic [15:0] write_data [STATIONS];

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_in_register <= 1'b0;
        end else begin
            ring_in_register <= ring_in;
        end
    end

    assign chain[0] = ring_in_register;
    assign ring_out = chain[STATIONS];

    // Control, line cap, status, identifier
    fbc_ring_station #(
        .STATION    (4'd0),
        .REG0_RESET (16'h0003),
        .REG0_MASK  (16'h0003),
        .REG1_RESET (16'h0020),
        .REG1_MASK  (16'h003F)
    ) u_station_global (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .serial_in  (chain[0]),
        .serial_out (chain[1]),
        .reg2_value (reg2[0]),
        .reg3_value (reg3[0]),
        .reg0       (reg0[0]),
        .reg1       (reg1[0]),
        .reg0_write (reg0_write[0]),
        .reg1_write (reg1_write[0]),
        .write_data (write_data[0])
    );

    // Thresholds, longest analysis, BIST result
    for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
        fbc_ring_station #(
            .STATION    (4'(e + 1)),
            .REG0_RESET (16'h1020),
            .REG0_MASK  (16'hFFFF),
            .REG1_RESET (16'h2040),
            .REG1_MASK  (16'hFFFF)
        ) u_station (
            .clk        (ring_clk),
            .rst_n      (ring_rst_n),
            .serial_in  (chain[e+1]),
            .serial_out (chain[e+2]),
            .reg2_value (reg2[e+1]),
            .reg3_value (reg3[e+1]),
            .reg0       (reg0[e+1]),
            .reg1       (reg1[e+1]),
            .reg0_write (reg0_write[e+1]),
            .reg1_write (reg1_write[e+1]),
            .write_data (write_data[e+1])
        );
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    logic bist_start_command;

    assign datapath_reset_command = reg0_write[0] & write_data[0][8];
    assign bist_start_command     = reg0_write[0] & write_data[0][9];

    // ------------------------------------------------------------------------
    // Settings to the core, request and acknowledge
    // ------------------------------------------------------------------------

    logic [SETTING_BITS-1:0] setting_values;
    logic [SETTING_BITS-1:0] setting_bus;
    logic                    setting_request;
    logic                    setting_dirty;
    logic                    setting_acknowledge;
    logic                    setting_acknowledge_ring;
    logic                    setting_load;

    always_comb begin
        setting_values[1:0] = reg0[0][1:0];
        setting_values[7:2] = reg1[0][5:0];
        for (int e = 0; e < NUM_ENGINES; e++) begin
            setting_values[8 + 32*e +: 16]  = reg0[e+1];
            setting_values[24 + 32*e +: 16] = reg1[e+1];
        end
    end

    fbc_sync u_sync_setting_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (setting_acknowledge),
        .q     (setting_acknowledge_ring)
    );

    assign setting_load = setting_dirty & ~setting_request & ~setting_acknowledge_ring;

    // The bus holds still from the request until the core has acknowledged and released it
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            setting_bus     <= '0;
            setting_request <= 1'b0;
            setting_dirty   <= 1'b0;
        end else begin
            setting_dirty <= (setting_dirty & ~setting_load) | (|reg0_write) | (|reg1_write);
            if (setting_load) begin
                setting_bus     <= setting_values;
                setting_request <= 1'b1;
            end else if (setting_acknowledge_ring) begin
                setting_request <= 1'b0;
            end
        end
    end

    // Core copies
    logic setting_request_core;

    fbc_sync u_sync_setting_request (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (setting_request),
        .q     (setting_request_core)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            setting_acknowledge <= 1'b0;
            engine_enable       <= 2'b11;
            line_cap            <= 6'd32;
            for (int e = 0; e < NUM_ENGINES; e++) begin
                row_thresh[16*e +: 16] <= 16'h1020;
                col_thresh[16*e +: 16] <= 16'h2040;
            end
        end else begin
            setting_acknowledge <= setting_request_core;
            if (setting_request_core && !setting_acknowledge) begin
                engine_enable <= setting_bus[1:0];
                line_cap      <= setting_bus[7:2];
                for (int e = 0; e < NUM_ENGINES; e++) begin
                    row_thresh[16*e +: 16] <= setting_bus[8 + 32*e +: 16];
                    col_thresh[16*e +: 16] <= setting_bus[24 + 32*e +: 16];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Engine status to the ring, request and acknowledge
    // ------------------------------------------------------------------------

    logic [STATUS_BITS-1:0] status_bus;
    logic                   status_request;
    logic                   status_acknowledge;
    logic                   status_acknowledge_core;
    logic                   status_request_ring;
    logic                   status_update;

    fbc_sync u_sync_status_acknowledge (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_core)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_bus     <= '0;
            status_request <= 1'b0;
        end else if (!status_request && !status_acknowledge_core) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                status_bus[32*e +: 16]      <= max_cycles[16*e +: 16];
                status_bus[32*e + 16 +: 16] <= {bist_running[e], 1'b0, bist_done[6*e +: 6], 2'b00, bist_fail[6*e +: 6]};
            end
            status_request <= 1'b1;
        end else if (status_request && status_acknowledge_core) begin
            status_request <= 1'b0;
        end
    end

    fbc_sync u_sync_status_request (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_ring)
    );

    assign status_update = status_request_ring & ~status_acknowledge;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_request_ring;
        end
    end

    // ------------------------------------------------------------------------
    // Longest analysis and BIST result registers
    // ------------------------------------------------------------------------

    logic [15:0]            longest [NUM_ENGINES];
    logic [15:0]            bist_result [NUM_ENGINES];
    logic [NUM_ENGINES-1:0] bist_armed;
    logic [NUM_ENGINES-1:0] bist_finishing;

    // An engine's BIST flags are cleared by a datapath reset, so the ring keeps its own copy until the next start
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                longest[e]     <= 16'd0;
                bist_result[e] <= 16'd0;
            end
            bist_armed <= '0;
        end else begin
            for (int e = 0; e < NUM_ENGINES; e++) begin
                if (status_update) begin
                    longest[e] <= status_bus[32*e +: 16];
                end
                // A start while a BIST is requested keeps it armed, so that the end of the
                // BIST that runs is still taken
                if (bist_start_command) begin
                    bist_result[e] <= 16'd0;
                    bist_armed[e]  <= bist_armed[e] & bist_request;
                end else if (datapath_reset_command) begin
                    bist_result[e][15] <= 1'b0;
                    bist_armed[e]      <= 1'b0;
                end else if (status_update && (status_bus[32*e + 31] || bist_armed[e])) begin
                    bist_result[e] <= status_bus[32*e + 16 +: 16];
                    bist_armed[e]  <= status_bus[32*e + 31];
                end
            end
        end
    end

    always_comb begin
        for (int e = 0; e < NUM_ENGINES; e++) begin
            bist_finishing[e] = status_update & bist_armed[e] & ~status_bus[32*e + 31];
        end
    end

    // Capture is closed from the BIST request until a datapath reset
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            bist_request <= 1'b0;
        end else if (bist_start_command) begin
            bist_request <= 1'b1;
        end else if (datapath_reset_command || (|bist_finishing)) begin
            bist_request <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Status and identifier
    // ------------------------------------------------------------------------

    logic overflow_ring;
    logic closed_ring;
    logic bist_running_any;
    logic bist_done_all;

    fbc_sync u_sync_overflow (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (overflow),
        .q     (overflow_ring)
    );

    fbc_sync u_sync_closed (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (closed),
        .q     (closed_ring)
    );

    always_comb begin
        bist_running_any = 1'b0;
        bist_done_all    = 1'b1;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            bist_running_any = bist_running_any | bist_result[e][15];
            bist_done_all    = bist_done_all & (bist_result[e][13:8] == 6'h3F);
        end
    end

    always_comb begin
        reg2[0] = {12'd0, bist_done_all, bist_running_any, closed_ring, overflow_ring};
        reg3[0] = CHIP_ID;
        for (int e = 0; e < NUM_ENGINES; e++) begin
            reg2[e+1] = longest[e];
            reg3[e+1] = bist_result[e];
        end
    end

endmodule
