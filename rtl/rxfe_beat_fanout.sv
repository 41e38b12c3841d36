// Beat enable replicas

module rxfe_beat_fanout #(
    parameter int FRONT_COPIES = 4,
    parameter int BACK_COPIES = 4
) (
    input  logic                    clk,
    input  logic                    beat_early,
    input  logic                    derotated_valid,
    output logic [FRONT_COPIES-1:0] beat_front,
    output logic [BACK_COPIES-1:0]  beat_back
);

    // Register one copy for each unit so that no single net drives every clock gate
    (* keep *) logic [FRONT_COPIES-1:0] front_copy;
    (* keep *) logic [BACK_COPIES-1:0]  back_copy;

    always_ff @(posedge clk) begin
        front_copy <= {FRONT_COPIES{beat_early}};
        back_copy <= {BACK_COPIES{beat_early}};
    end

    assign beat_front = front_copy;

    // Hold the back half until the delay line delivers its first beat
    assign beat_back = back_copy & {BACK_COPIES{derotated_valid}};

endmodule
