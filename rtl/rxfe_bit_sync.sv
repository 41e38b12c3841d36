// Bit synchroniser

module rxfe_bit_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic data_in,
    output logic data_out
);

    logic [STAGES-1:0] sync_stage;

    // Shift through the synchroniser flops
    always_ff @(posedge clk) begin
        sync_stage <= {sync_stage[STAGES-2:0], data_in};
    end

    assign data_out = sync_stage[STAGES-1];

endmodule
