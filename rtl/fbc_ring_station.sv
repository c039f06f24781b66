// ============================================================================
// fbc_ring_station.sv : register ring station with four registers
// ============================================================================

module fbc_ring_station #(
    parameter logic [3:0]  STATION    = 4'd0,
    parameter logic [15:0] REG0_RESET = 16'h0000,
    parameter logic [15:0] REG0_MASK  = 16'hFFFF,
    parameter logic [15:0] REG1_RESET = 16'h0000,
    parameter logic [15:0] REG1_MASK  = 16'hFFFF
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        serial_in,
    output logic        serial_out,
    input  logic [15:0] reg2_value,
    input  logic [15:0] reg3_value,
    output logic [15:0] reg0,
    output logic [15:0] reg1,
    output logic        reg0_write,
    output logic        reg1_write,
    output logic [15:0] write_data
);

    // Frame bits: 0 start, 1 write, 2-9 address, 10-25 data, 26 acknowledge
    logic [4:0]  bit_count;
    logic        write_flag;
    logic [6:0]  address;
    logic        selected;
    logic [1:0]  register_select;
    logic [15:0] data_shift;

    // ------------------------------------------------------------------------
    // Address decode on the last address bit
    // ------------------------------------------------------------------------

    logic [7:0]  full_address;
    logic        match;
    logic [15:0] read_value;

    assign full_address = {address, serial_in};
    assign match        = (full_address[7:4] == STATION) & (full_address[3:2] == 2'd0);

    always_comb begin
        case (full_address[1:0])
            2'd0:    read_value = reg0;
            2'd1:    read_value = reg1;
            2'd2:    read_value = reg2_value;
            default: read_value = reg3_value;
        endcase
    end

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    logic in_data;
    logic at_acknowledge;
    logic applying;

    assign in_data        = (bit_count >= 5'd10) & (bit_count <= 5'd25);
    assign at_acknowledge = (bit_count == 5'd26);
    assign applying       = at_acknowledge & selected & write_flag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count       <= 5'd0;
            write_flag      <= 1'b0;
            address         <= 7'd0;
            selected        <= 1'b0;
            register_select <= 2'd0;
            data_shift      <= 16'd0;
            serial_out      <= 1'b0;
        end else begin
            // Bit position
            if (bit_count == 5'd0) begin
                bit_count <= {4'd0, serial_in};
            end else if (at_acknowledge) begin
                bit_count <= 5'd0;
            end else begin
                bit_count <= bit_count + 5'd1;
            end

            // Header fields
            if (bit_count == 5'd1) begin
                write_flag <= serial_in;
            end
            if (bit_count >= 5'd2 && bit_count <= 5'd8) begin
                address <= {address[5:0], serial_in};
            end
            if (bit_count == 5'd9) begin
                selected        <= match;
                register_select <= full_address[1:0];
                data_shift      <= read_value;
            end else if (in_data) begin
                data_shift <= {data_shift[14:0], serial_in};
            end else if (at_acknowledge) begin
                selected <= 1'b0;
            end

            // Pass on, replacing read data and setting the acknowledge
            if (in_data && selected && !write_flag) begin
                serial_out <= data_shift[15];
            end else if (at_acknowledge) begin
                serial_out <= serial_in | selected;
            end else begin
                serial_out <= serial_in;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Registers, written as the acknowledge passes
    // ------------------------------------------------------------------------

    assign reg0_write = applying & (register_select == 2'd0);
    assign reg1_write = applying & (register_select == 2'd1);
    assign write_data = data_shift;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg0 <= REG0_RESET;
            reg1 <= REG1_RESET;
        end else begin
            if (reg0_write) begin
                reg0 <= data_shift & REG0_MASK;
            end
            if (reg1_write) begin
                reg1 <= data_shift & REG1_MASK;
            end
        end
    end

endmodule
