// ============================================================================
// fbc_sram_64x64.sv : 64x64 single-port SRAM with read register
// ============================================================================

module fbc_sram_64x64 (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              en,
    input  logic              we,
    input  logic [5:0]        addr,
    input  logic [63:0]       wdata,
    input  logic [63:0]       wmask,
    output logic [63:0]       rdata,
    input  logic              bist_en,
    input  logic              bist_men,
    input  logic              bist_wen,
    input  logic              bist_ren,
    input  logic [5:0]        bist_addr,
    input  logic [63:0]       bist_din,
    input  logic [63:0]       bist_bm
);

    logic [63:0] sram_dout;
    logic        read_pending;

    // Macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (en & we),
        .A_REN       (en & ~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_dout),
        .A_BM        (wmask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // Read register, loaded only in the cycle after a read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= bist_en ? (bist_men & bist_ren) : (en & ~we);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= '0;
        end else if (read_pending) begin
            rdata <= sram_dout;
        end
    end

endmodule
