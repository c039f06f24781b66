// ============================================================================
// fbc_chip.sv : pad ring and core of the fbc chip
// ============================================================================

module fbc_chip (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         cap_clk,
    input  wire         cap_valid,
    input  wire  [31:0] cap_data,
    output wire         cap_ready,
    input  wire         ring_clk,
    input  wire         ring_in,
    output wire         ring_out,
    output wire         res_clk,
    output wire         res_valid,
    output wire  [7:0]  res_data
);

    // Core side of the pads
    logic        clk_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        cap_clk_core;
    logic        cap_valid_core;
    logic [31:0] cap_data_core;
    logic        cap_ready_core;
    logic        ring_clk_core;
    logic        ring_in_core;
    logic        ring_out_core;
    logic        res_clk_core;
    logic        res_valid_core;
    logic [7:0]  res_data_core;

    // ------------------------------------------------------------------------
    // Input pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    // Kept for scan insertion, which is the only user of scan_en
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    sg13g2_IOPadIn u_pad_cap_clk (
        .pad (cap_clk),
        .p2c (cap_clk_core)
    );

    sg13g2_IOPadIn u_pad_cap_valid (
        .pad (cap_valid),
        .p2c (cap_valid_core)
    );

    sg13g2_IOPadIn u_pad_cap_data_0 (
        .pad (cap_data[0]),
        .p2c (cap_data_core[0])
    );

    sg13g2_IOPadIn u_pad_cap_data_1 (
        .pad (cap_data[1]),
        .p2c (cap_data_core[1])
    );

    sg13g2_IOPadIn u_pad_cap_data_2 (
        .pad (cap_data[2]),
        .p2c (cap_data_core[2])
    );

    sg13g2_IOPadIn u_pad_cap_data_3 (
        .pad (cap_data[3]),
        .p2c (cap_data_core[3])
    );

    sg13g2_IOPadIn u_pad_cap_data_4 (
        .pad (cap_data[4]),
        .p2c (cap_data_core[4])
    );

    sg13g2_IOPadIn u_pad_cap_data_5 (
        .pad (cap_data[5]),
        .p2c (cap_data_core[5])
    );

    sg13g2_IOPadIn u_pad_cap_data_6 (
        .pad (cap_data[6]),
        .p2c (cap_data_core[6])
    );

    sg13g2_IOPadIn u_pad_cap_data_7 (
        .pad (cap_data[7]),
        .p2c (cap_data_core[7])
    );

    sg13g2_IOPadIn u_pad_cap_data_8 (
        .pad (cap_data[8]),
        .p2c (cap_data_core[8])
    );

    sg13g2_IOPadIn u_pad_cap_data_9 (
        .pad (cap_data[9]),
        .p2c (cap_data_core[9])
    );

    sg13g2_IOPadIn u_pad_cap_data_10 (
        .pad (cap_data[10]),
        .p2c (cap_data_core[10])
    );

    sg13g2_IOPadIn u_pad_cap_data_11 (
        .pad (cap_data[11]),
        .p2c (cap_data_core[11])
    );

    sg13g2_IOPadIn u_pad_cap_data_12 (
        .pad (cap_data[12]),
        .p2c (cap_data_core[12])
    );

    sg13g2_IOPadIn u_pad_cap_data_13 (
        .pad (cap_data[13]),
        .p2c (cap_data_core[13])
    );

    sg13g2_IOPadIn u_pad_cap_data_14 (
        .pad (cap_data[14]),
        .p2c (cap_data_core[14])
    );

    sg13g2_IOPadIn u_pad_cap_data_15 (
        .pad (cap_data[15]),
        .p2c (cap_data_core[15])
    );

    sg13g2_IOPadIn u_pad_cap_data_16 (
        .pad (cap_data[16]),
        .p2c (cap_data_core[16])
    );

    sg13g2_IOPadIn u_pad_cap_data_17 (
        .pad (cap_data[17]),
        .p2c (cap_data_core[17])
    );

    sg13g2_IOPadIn u_pad_cap_data_18 (
        .pad (cap_data[18]),
        .p2c (cap_data_core[18])
    );

    sg13g2_IOPadIn u_pad_cap_data_19 (
        .pad (cap_data[19]),
        .p2c (cap_data_core[19])
    );

    sg13g2_IOPadIn u_pad_cap_data_20 (
        .pad (cap_data[20]),
        .p2c (cap_data_core[20])
    );

    sg13g2_IOPadIn u_pad_cap_data_21 (
        .pad (cap_data[21]),
        .p2c (cap_data_core[21])
    );

    sg13g2_IOPadIn u_pad_cap_data_22 (
        .pad (cap_data[22]),
        .p2c (cap_data_core[22])
    );

    sg13g2_IOPadIn u_pad_cap_data_23 (
        .pad (cap_data[23]),
        .p2c (cap_data_core[23])
    );

    sg13g2_IOPadIn u_pad_cap_data_24 (
        .pad (cap_data[24]),
        .p2c (cap_data_core[24])
    );

    sg13g2_IOPadIn u_pad_cap_data_25 (
        .pad (cap_data[25]),
        .p2c (cap_data_core[25])
    );

    sg13g2_IOPadIn u_pad_cap_data_26 (
        .pad (cap_data[26]),
        .p2c (cap_data_core[26])
    );

    sg13g2_IOPadIn u_pad_cap_data_27 (
        .pad (cap_data[27]),
        .p2c (cap_data_core[27])
    );

    sg13g2_IOPadIn u_pad_cap_data_28 (
        .pad (cap_data[28]),
        .p2c (cap_data_core[28])
    );

    sg13g2_IOPadIn u_pad_cap_data_29 (
        .pad (cap_data[29]),
        .p2c (cap_data_core[29])
    );

    sg13g2_IOPadIn u_pad_cap_data_30 (
        .pad (cap_data[30]),
        .p2c (cap_data_core[30])
    );

    sg13g2_IOPadIn u_pad_cap_data_31 (
        .pad (cap_data[31]),
        .p2c (cap_data_core[31])
    );

    sg13g2_IOPadIn u_pad_ring_clk (
        .pad (ring_clk),
        .p2c (ring_clk_core)
    );

    sg13g2_IOPadIn u_pad_ring_in (
        .pad (ring_in),
        .p2c (ring_in_core)
    );

    // ------------------------------------------------------------------------
    // Output pads
    // ------------------------------------------------------------------------

    // 16 mA drive: at 10 pF and the slow corner about 4.3 ns with 3.8 ns edges,
    // inside every port budget, and res_clk matches res_data so their delays cancel

    sg13g2_IOPadOut16mA u_pad_cap_ready (
        .pad (cap_ready),
        .c2p (cap_ready_core)
    );

    sg13g2_IOPadOut16mA u_pad_ring_out (
        .pad (ring_out),
        .c2p (ring_out_core)
    );

    sg13g2_IOPadOut16mA u_pad_res_clk (
        .pad (res_clk),
        .c2p (res_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_res_valid (
        .pad (res_valid),
        .c2p (res_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_res_data_0 (
        .pad (res_data[0]),
        .c2p (res_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_1 (
        .pad (res_data[1]),
        .c2p (res_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_2 (
        .pad (res_data[2]),
        .c2p (res_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_3 (
        .pad (res_data[3]),
        .c2p (res_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_4 (
        .pad (res_data[4]),
        .c2p (res_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_5 (
        .pad (res_data[5]),
        .c2p (res_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_6 (
        .pad (res_data[6]),
        .c2p (res_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_res_data_7 (
        .pad (res_data[7]),
        .c2p (res_data_core[7])
    );

    // ------------------------------------------------------------------------
    // Supply pads
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    fbc_core #(.NUM_ENGINES(2)) u_core (
        .clk       (clk_core),
        .rst_n     (rst_n_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core),
        .cap_clk   (cap_clk_core),
        .cap_valid (cap_valid_core),
        .cap_data  (cap_data_core),
        .cap_ready (cap_ready_core),
        .ring_clk  (ring_clk_core),
        .ring_in   (ring_in_core),
        .ring_out  (ring_out_core),
        .res_clk   (res_clk_core),
        .res_valid (res_valid_core),
        .res_data  (res_data_core)
    );

endmodule
