// ============================================================================
// fbc_clock_reset.sv : test clock muxes, reset synchronizers, datapath reset
// ============================================================================

module fbc_clock_reset (
    input  logic clk,
    input  logic cap_clk_in,
    input  logic ring_clk_in,
    input  logic rst_n,
    input  logic test_mode,
    input  logic datapath_reset_command,
    output logic cap_clk,
    output logic ring_clk,
    output logic core_rst_n,
    output logic cap_rst_n,
    output logic ring_rst_n,
    output logic core_datapath_rst_n,
    output logic cap_datapath_rst_n
);

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------

    fbc_clock_mux u_cap_clock_mux (
        .clk0    (cap_clk_in),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (cap_clk)
    );

    fbc_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk_in),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ring_clk)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    fbc_reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    fbc_reset_sync u_cap_reset_sync (
        .clk       (cap_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (cap_rst_n)
    );

    fbc_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // ------------------------------------------------------------------------
    // Datapath reset request, ring side
    // ------------------------------------------------------------------------

    logic datapath_request;
    logic core_acknowledge;
    logic cap_acknowledge;
    logic core_acknowledge_ring;
    logic cap_acknowledge_ring;

    fbc_sync u_sync_core_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_acknowledge),
        .q     (core_acknowledge_ring)
    );

    fbc_sync u_sync_cap_acknowledge (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cap_acknowledge),
        .q     (cap_acknowledge_ring)
    );

    // A command that arrives before the previous handshake has closed is merged into it
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            datapath_request <= 1'b0;
        end else if (datapath_request) begin
            if (core_acknowledge_ring && cap_acknowledge_ring) begin
                datapath_request <= 1'b0;
            end
        end else if (datapath_reset_command && !core_acknowledge_ring && !cap_acknowledge_ring) begin
            datapath_request <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Core datapath reset, 8 core cycles
    // ------------------------------------------------------------------------

    logic       core_request;
    logic [2:0] core_reset_count;
    logic       core_datapath_reset;

    fbc_sync u_sync_core_request (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (datapath_request),
        .q     (core_request)
    );

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_acknowledge    <= 1'b0;
            core_reset_count    <= 3'd0;
            core_datapath_reset <= 1'b0;
        end else begin
            core_acknowledge <= core_request;
            if (core_request && !core_acknowledge) begin
                core_reset_count    <= 3'd7;
                core_datapath_reset <= 1'b1;
            end else if (core_reset_count != 3'd0) begin
                core_reset_count <= core_reset_count - 3'd1;
            end else begin
                core_datapath_reset <= 1'b0;
            end
        end
    end

    // Blocked in test mode, so a shifted 1 cannot clear the chains
    assign core_datapath_rst_n = core_rst_n & (test_mode | ~core_datapath_reset);

    // ------------------------------------------------------------------------
    // Capture datapath reset, 8 capture cycles
    // ------------------------------------------------------------------------

    logic       cap_request;
    logic [2:0] cap_reset_count;
    logic       cap_datapath_reset;

    fbc_sync u_sync_cap_request (
        .clk   (cap_clk),
        .rst_n (cap_rst_n),
        .d     (datapath_request),
        .q     (cap_request)
    );

    always_ff @(posedge cap_clk or negedge cap_rst_n) begin
        if (!cap_rst_n) begin
            cap_acknowledge    <= 1'b0;
            cap_reset_count    <= 3'd0;
            cap_datapath_reset <= 1'b0;
        end else begin
            cap_acknowledge <= cap_request;
            if (cap_request && !cap_acknowledge) begin
                cap_reset_count    <= 3'd7;
                cap_datapath_reset <= 1'b1;
            end else if (cap_reset_count != 3'd0) begin
                cap_reset_count <= cap_reset_count - 3'd1;
            end else begin
                cap_datapath_reset <= 1'b0;
            end
        end
    end

    assign cap_datapath_rst_n = cap_rst_n & (test_mode | ~cap_datapath_reset);

endmodule
