// Reset synchroniser

module rxfe_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic reset_sync_meta;

    // Assert and release on the domain clock
    always_ff @(posedge clk) begin
        reset_sync_meta <= ~reset_n;
        reset <= reset_sync_meta;
    end

endmodule
