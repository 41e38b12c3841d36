// Delay line macro model with enable record

package delay_ram_monitor;

    int unsigned enables = 0;
    int unsigned overlaps = 0;
    realtime last_enable = -1.0;

endpackage

module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [256];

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

    // Count enabled edges, and those that another instance shares
    // Both delay-line macros run on one gated clock, so a shared edge has one time.
    always @(posedge clk) begin
        if (ce_in) begin
            if (delay_ram_monitor::last_enable == $realtime)
                delay_ram_monitor::overlaps++;
            delay_ram_monitor::last_enable = $realtime;
            delay_ram_monitor::enables++;
        end
    end

endmodule
