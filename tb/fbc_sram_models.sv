// ============================================================================
// fbc_sram_models.sv : SRAM macro models with stuck-at injection
// ============================================================================

// A fault is named on the command line as
//   +sram_fault=PATTERN@ADDRESS:BIT:VALUE[,PATTERN@ADDRESS:BIT:VALUE...]
// PATTERN is matched against the macro's instance path (%m), with * and ? as
// wildcards. ADDRESS and BIT are decimal. +sram_list prints every macro path.

`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Fault lookup
// ----------------------------------------------------------------------------

module fbc_sram_fault_lookup #(
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS    = 64
) (
    output logic                    fault_enable,
    output logic [ADDRESS_BITS-1:0] fault_address,
    output logic [DATA_BITS-1:0]    fault_mask,
    output logic [DATA_BITS-1:0]    fault_value
);

    function automatic bit wildcard_match(string pattern, string text);
        int p;
        int t;
        int star;
        int resume;
        p = 0;
        t = 0;
        star = -1;
        resume = 0;
        while (t < text.len()) begin
            if (p < pattern.len() && (pattern[p] == "?" || pattern[p] == text[t])) begin
                p++;
                t++;
            end else if (p < pattern.len() && pattern[p] == "*") begin
                star = p;
                resume = t;
                p++;
            end else if (star >= 0) begin
                p = star + 1;
                resume++;
                t = resume;
            end else begin
                return 0;
            end
        end
        while (p < pattern.len() && pattern[p] == "*")
            p++;
        return p == pattern.len();
    endfunction

    function automatic int decimal(string text);
        int value;
        value = 0;
        for (int i = 0; i < text.len(); i++)
            if (text[i] >= "0" && text[i] <= "9")
                value = value * 10 + int'(text[i] - "0");
        return value;
    endfunction

    string path;
    string list;
    string item;
    int    cut;

    initial begin
        fault_enable  = 1'b0;
        fault_address = '0;
        fault_mask    = '0;
        fault_value   = '0;

        // The lookup sits two levels inside the macro model
        path = $sformatf("%m");
        for (int level = 0; level < 2; level++)
            for (int i = path.len() - 1; i > 0; i--)
                if (path[i] == ".") begin
                    path = path.substr(0, i - 1);
                    break;
                end

        if ($test$plusargs("sram_list"))
            $display("sram macro %s", path);

        if ($value$plusargs("sram_fault=%s", list)) begin
            while (list.len() > 0) begin
                cut = list.len();
                for (int i = 0; i < list.len(); i++)
                    if (list[i] == ",") begin
                        cut = i;
                        break;
                    end
                item = list.substr(0, cut - 1);
                list = (cut + 1 < list.len()) ? list.substr(cut + 1, list.len() - 1) : "";
                apply_item(item);
            end
        end
    end

    task automatic apply_item(string text);
        int at;
        int first_colon;
        int second_colon;
        int bit_index;
        at = -1;
        first_colon = -1;
        second_colon = -1;
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == "@")
                at = i;
            else if (text[i] == ":" && at >= 0 && first_colon < 0)
                first_colon = i;
            else if (text[i] == ":" && first_colon >= 0)
                second_colon = i;
        end
        if (at <= 0 || first_colon < 0 || second_colon < 0) begin
            $display("sram fault item '%s' is not PATTERN@ADDRESS:BIT:VALUE", text);
            return;
        end
        if (!wildcard_match(text.substr(0, at - 1), path))
            return;
        bit_index = decimal(text.substr(first_colon + 1, second_colon - 1));
        if (bit_index >= DATA_BITS) begin
            $display("sram fault item '%s' names bit %0d of a %0d-bit macro", text, bit_index, DATA_BITS);
            return;
        end
        fault_enable  = 1'b1;
        fault_address = ADDRESS_BITS'(decimal(text.substr(at + 1, first_colon - 1)));
        fault_mask    = '0;
        fault_mask[bit_index] = 1'b1;
        fault_value   = '0;
        fault_value[bit_index] = (text[text.len() - 1] == "1");
        $display("sram fault %s address %0d bit %0d stuck at %0d", path, fault_address, bit_index,
                 fault_value[bit_index]);
    endtask

endmodule

// ----------------------------------------------------------------------------
// Single-port array with BIST port, as the kit's behavioural model
// ----------------------------------------------------------------------------

module fbc_sram_array #(
    parameter int ADDRESS_BITS = 8,
    parameter int DATA_BITS    = 64
) (
    input  wire                    A_CLK,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire [ADDRESS_BITS-1:0] A_ADDR,
    input  wire [DATA_BITS-1:0]    A_DIN,
    input  wire                    A_DLY,
    output wire [DATA_BITS-1:0]    A_DOUT,
    input  wire [DATA_BITS-1:0]    A_BM,
    input  wire                    A_BIST_CLK,
    input  wire                    A_BIST_EN,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  wire [DATA_BITS-1:0]    A_BIST_DIN,
    input  wire [DATA_BITS-1:0]    A_BIST_BM
);

    logic                    fault_enable;
    logic [ADDRESS_BITS-1:0] fault_address;
    logic [DATA_BITS-1:0]    fault_mask;
    logic [DATA_BITS-1:0]    fault_value;

    fbc_sram_fault_lookup #(
        .ADDRESS_BITS (ADDRESS_BITS),
        .DATA_BITS    (DATA_BITS)
    ) u_fault (
        .fault_enable  (fault_enable),
        .fault_address (fault_address),
        .fault_mask    (fault_mask),
        .fault_value   (fault_value)
    );

    logic [DATA_BITS-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
    logic [DATA_BITS-1:0] read_register;
    logic [DATA_BITS-1:0] stored;
    logic [DATA_BITS-1:0] written;

    // Port select
    wire                    select_bist = A_BIST_EN;
    wire                    clock       = select_bist ? A_BIST_CLK  : A_CLK;
    wire                    enable      = select_bist ? A_BIST_MEN  : A_MEN;
    wire                    write       = select_bist ? A_BIST_WEN  : A_WEN;
    wire                    read        = select_bist ? A_BIST_REN  : A_REN;
    wire [ADDRESS_BITS-1:0] address     = select_bist ? A_BIST_ADDR : A_ADDR;
    wire [DATA_BITS-1:0]    data        = select_bist ? A_BIST_DIN  : A_DIN;
    wire [DATA_BITS-1:0]    mask        = select_bist ? A_BIST_BM   : A_BM;

    // The stuck cell holds its value through every write
    function automatic logic [DATA_BITS-1:0] cell_view(logic [ADDRESS_BITS-1:0] where, logic [DATA_BITS-1:0] word);
        if (fault_enable && where == fault_address)
            return (word & ~fault_mask) | (fault_value & fault_mask);
        return word;
    endfunction

    always @(posedge clock) begin
        if (enable && write) begin
            stored  = cell_view(address, memory[address]);
            written = cell_view(address, (stored & ~mask) | (data & mask));
            memory[address] <= written;
            if (read)
                read_register <= written;
        end else if (enable && read) begin
            read_register <= cell_view(address, memory[address]);
        end
    end

    assign A_DOUT = read_register;

endmodule

// ----------------------------------------------------------------------------
// Kit macro names
// ----------------------------------------------------------------------------

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);
    fbc_sram_array #(.ADDRESS_BITS(8), .DATA_BITS(64)) u_array (.*);
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM
);
    fbc_sram_array #(.ADDRESS_BITS(8), .DATA_BITS(16)) u_array (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [5:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [5:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);
    fbc_sram_array #(.ADDRESS_BITS(6), .DATA_BITS(64)) u_array (.*);
endmodule
