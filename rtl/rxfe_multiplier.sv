// Signed multiplier in two pipeline stages

module rxfe_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int LOW_WIDTH = B_WIDTH / 2;
    localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

    logic signed [HIGH_WIDTH-1:0] b_high;
    logic        [LOW_WIDTH-1:0]  b_low;
    logic signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
    logic signed [A_WIDTH+LOW_WIDTH:0]    partial_low;

    assign b_high = b[B_WIDTH-1:LOW_WIDTH];
    assign b_low = b[LOW_WIDTH-1:0];

    // Split the multiplier operand so that each stage holds one partial product
    always_ff @(posedge clk) begin
        partial_high <= a * b_high;
        partial_low <= a * $signed({1'b0, b_low});
    end

    always_ff @(posedge clk) begin
        product <= (A_WIDTH+B_WIDTH)'(partial_high) * (2 ** LOW_WIDTH) + (A_WIDTH+B_WIDTH)'(partial_low);
    end

endmodule
