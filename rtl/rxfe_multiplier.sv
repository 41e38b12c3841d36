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

    logic signed [A_WIDTH-1:0] a_held;
    logic signed [B_WIDTH-1:0] b_held;

    // Register the operands next to the array
    always_ff @(posedge clk) begin
        a_held <= a;
        b_held <= b;
    end

    // Multiply in one full cycle, so that a single carry-propagate adder ends the array
    always_ff @(posedge clk) begin
        product <= a_held * b_held;
    end

endmodule
