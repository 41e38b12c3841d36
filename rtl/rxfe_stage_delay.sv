// Token delay with one clock per stage

module rxfe_stage_delay #(
    parameter int WIDTH = 1,
    parameter int STAGES = 1
) (
    input  logic [STAGES:1]  stage_clk,
    input  logic             clear,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    wire [WIDTH-1:0] tap [STAGES+1];

    assign tap[0] = data_in;

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        logic [WIDTH-1:0] data;

        always_ff @(posedge stage_clk[s]) begin
            data <= clear ? '0 : tap[s-1];
        end

        assign tap[s] = data;
    end

    assign data_out = tap[STAGES];

endmodule
