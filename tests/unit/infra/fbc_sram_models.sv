// ============================================================================
// fbc_sram_models.sv : SRAM macro models with a stuck-at fault injector
// ============================================================================

// Functional and BIST ports as in the kit model; fault_address and fault_bit,
// set from the testbench, hold one cell at stuck_value
module fbc_sram_model #(
    parameter int WORDS = 256,
    parameter int WIDTH = 64
) (
    input  logic                     A_CLK,
    input  logic                     A_MEN,
    input  logic                     A_WEN,
    input  logic                     A_REN,
    input  logic [$clog2(WORDS)-1:0] A_ADDR,
    input  logic [WIDTH-1:0]         A_DIN,
    input  logic                     A_DLY,
    output logic [WIDTH-1:0]         A_DOUT,
    input  logic [WIDTH-1:0]         A_BM,
    input  logic                     A_BIST_CLK,
    input  logic                     A_BIST_EN,
    input  logic                     A_BIST_MEN,
    input  logic                     A_BIST_WEN,
    input  logic                     A_BIST_REN,
    input  logic [$clog2(WORDS)-1:0] A_BIST_ADDR,
    input  logic [WIDTH-1:0]         A_BIST_DIN,
    input  logic [WIDTH-1:0]         A_BIST_BM
);
    logic [WIDTH-1:0] memory [WORDS];
    int               fault_address = -1;
    int               fault_bit     = 0;
    logic             stuck_value   = 1'b0;

    logic                     men;
    logic                     wen;
    logic                     ren;
    logic [$clog2(WORDS)-1:0] address;
    logic [WIDTH-1:0]         din;
    logic [WIDTH-1:0]         mask;
    logic [WIDTH-1:0]         merged;

    assign men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
    assign wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
    assign ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
    assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
    assign mask    = A_BIST_EN ? A_BIST_BM   : A_BM;

    always_comb begin
        merged = (memory[address] & ~mask) | (din & mask);
        if (fault_address == int'(address)) begin
            merged[fault_bit] = stuck_value;
        end
    end

    always @(posedge A_CLK) begin
        if (men && wen) begin
            memory[address] <= merged;
            if (ren) begin
                A_DOUT <= merged;
            end
        end else if (men && ren) begin
            A_DOUT <= memory[address];
        end
    end
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  logic        A_CLK, A_MEN, A_WEN, A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);
    fbc_sram_model #(.WORDS(256), .WIDTH(64)) u_model (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input  logic        A_CLK, A_MEN, A_WEN, A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [15:0] A_DIN,
    input  logic        A_DLY,
    output logic [15:0] A_DOUT,
    input  logic [15:0] A_BM,
    input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [15:0] A_BIST_DIN,
    input  logic [15:0] A_BIST_BM
);
    fbc_sram_model #(.WORDS(256), .WIDTH(16)) u_model (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK, A_MEN, A_WEN, A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);
    fbc_sram_model #(.WORDS(64), .WIDTH(64)) u_model (.*);
endmodule
