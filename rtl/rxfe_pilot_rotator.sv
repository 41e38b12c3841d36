// Complex rotation of one sample

module rxfe_pilot_rotator #(
    parameter int SHIFT = 5
) (
    input  logic [4:1]         stage_clk,
    input  logic signed [7:0]  sample_i,
    input  logic signed [7:0]  sample_q,
    input  logic               cosine_negative,
    input  logic               sine_negative,
    input  logic [10:0]        cosine_magnitude,
    input  logic [10:0]        sine_magnitude,
    output logic signed [15:0] rotated_i,
    output logic signed [15:0] rotated_q
);

    logic signed [8:0] wide_i;
    logic signed [8:0] wide_q;
    logic signed [8:0] i_cosine;
    logic signed [8:0] q_sine;
    logic signed [8:0] q_cosine;
    logic signed [8:0] i_sine;
    logic signed [20:0] product_i_cosine;
    logic signed [20:0] product_q_sine;
    logic signed [20:0] product_q_cosine;
    logic signed [20:0] product_i_sine;
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;

    assign wide_i = 9'(sample_i);
    assign wide_q = 9'(sample_q);

    // Move the signs of sine and cosine onto the samples. This saves a negation stage
    // after the sine, and the operands take nine bits because -(-128) is 128.
    always_ff @(posedge stage_clk[1]) begin
        i_cosine <= cosine_negative ? -wide_i : wide_i;
        q_sine <= sine_negative ? -wide_q : wide_q;
        q_cosine <= cosine_negative ? -wide_q : wide_q;
        i_sine <= sine_negative ? -wide_i : wide_i;
    end

    // Multiply by the magnitudes
    rxfe_multiplier #(
        .A_WIDTH (9),
        .B_WIDTH (12)
    ) u_i_cosine (
        .row_clk     (stage_clk[2]),
        .product_clk (stage_clk[3]),
        .a           (i_cosine),
        .b           ({1'b0, cosine_magnitude}),
        .product     (product_i_cosine)
    );

    rxfe_multiplier #(
        .A_WIDTH (9),
        .B_WIDTH (12)
    ) u_q_sine (
        .row_clk     (stage_clk[2]),
        .product_clk (stage_clk[3]),
        .a           (q_sine),
        .b           ({1'b0, sine_magnitude}),
        .product     (product_q_sine)
    );

    rxfe_multiplier #(
        .A_WIDTH (9),
        .B_WIDTH (12)
    ) u_q_cosine (
        .row_clk     (stage_clk[2]),
        .product_clk (stage_clk[3]),
        .a           (q_cosine),
        .b           ({1'b0, cosine_magnitude}),
        .product     (product_q_cosine)
    );

    rxfe_multiplier #(
        .A_WIDTH (9),
        .B_WIDTH (12)
    ) u_i_sine (
        .row_clk     (stage_clk[2]),
        .product_clk (stage_clk[3]),
        .a           (i_sine),
        .b           ({1'b0, sine_magnitude}),
        .product     (product_i_sine)
    );

    // Combine and scale
    assign sum_i = 22'(product_i_cosine) + 22'(product_q_sine);
    assign sum_q = 22'(product_q_cosine) - 22'(product_i_sine);

    always_ff @(posedge stage_clk[4]) begin
        rotated_i <= 16'(sum_i >>> SHIFT);
        rotated_q <= 16'(sum_q >>> SHIFT);
    end

endmodule
