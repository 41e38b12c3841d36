// Frame buffer bank model

module fakeram7_256x32 (
    output logic [31:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [31:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [31:0] memory [256];

    // Overwrite on write, since the kit's model ORs into the old word
    always_ff @(posedge clk) begin
        if (ce_in && we_in) begin
            memory[addr_in] <= wd_in;
        end
    end

    // Return the old word, hold while disabled
    always_ff @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
        end
    end

endmodule
