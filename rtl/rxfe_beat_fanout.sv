// Beat enable replicas

module rxfe_beat_fanout #(
    parameter int FRONT_COPIES = 4
) (
    input  logic                    clk,
    input  logic                    beat_early,
    output logic [FRONT_COPIES-1:0] beat_front
);

    // Register one copy for each unit so that no single net drives every clock gate
    (* keep *) logic [FRONT_COPIES-1:0] front_copy;

    always_ff @(posedge clk) begin
        front_copy <= {FRONT_COPIES{beat_early}};
    end

    assign beat_front = front_copy;

endmodule
