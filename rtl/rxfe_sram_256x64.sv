// Delay line bank wrapper

module rxfe_sram_256x64 (
    input  logic        clk,
    input  logic        access_clk,
    input  logic        chip_enable,
    input  logic        write_enable,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    logic        chip_enable_hold;
    logic        write_enable_hold;
    logic [7:0]  address_hold;
    logic [63:0] write_data_hold;

    // Drive every macro input from a flop for hold margin at the pins
    always_ff @(posedge clk) begin
        chip_enable_hold <= chip_enable;
        write_enable_hold <= write_enable;
        address_hold <= address;
        write_data_hold <= write_data;
    end

    // Clock the macro only in the cycle after a request, which completes a read without
    // waiting for the next beat
    fakeram_256x64 u_macro (
        .clk     (access_clk),
        .ce_in   (chip_enable_hold),
        .we_in   (write_enable_hold),
        .addr_in (address_hold),
        .wd_in   (write_data_hold),
        .rd_out  (read_data)
    );

endmodule
