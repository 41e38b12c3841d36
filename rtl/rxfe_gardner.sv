// Gardner timing error detector

module rxfe_gardner (
    input  logic               clk,
    input  logic               clear,
    input  logic               test_enable,
    input  logic               in_valid,
    input  logic signed [15:0] ya_i,
    input  logic signed [15:0] ya_q,
    input  logic signed [15:0] yb_i,
    input  logic signed [15:0] yb_q,
    output logic               error_valid,
    output logic signed [24:0] error
);

    // Track which products belong to a pair and which close an error
    logic [2:1] product_valid;
    logic [2:1] cross_valid;
    logic       have_previous;

    always_ff @(posedge clk) begin
        if (clear) begin
            product_valid <= '0;
            cross_valid <= '0;
            error_valid <= 1'b0;
        end else begin
            product_valid <= {product_valid[1], in_valid};
            cross_valid <= {cross_valid[1], in_valid & have_previous};
            error_valid <= cross_valid[2];
        end
    end

    // Clock each stage only when a pair enters it
    logic input_clk;
    logic product_clk;
    logic error_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    rxfe_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_valid[1] | clear),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    rxfe_clock_gate u_error_gate (
        .clk         (clk),
        .enable      (product_valid[2] | clear),
        .test_enable (test_enable),
        .gated_clk   (error_clk)
    );

    // Hold the previous pair's midpoint
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;

    always_ff @(posedge input_clk) begin
        if (clear) begin
            have_previous <= 1'b0;
            held_i <= '0;
            held_q <= '0;
        end else if (in_valid) begin
            have_previous <= 1'b1;
            held_i <= yb_i;
            held_q <= yb_q;
        end
    end

    // The difference form (ya(m) - ya(m+1)) * yb(m) is expanded into
    // ya(m) * yb(m) - ya(m+1) * yb(m). The first product is formed with pair m
    // and kept for pair m+1, which takes the subtraction out of the 20-beat loop.
    logic signed [31:0] own_i;
    logic signed [31:0] own_q;
    logic signed [31:0] cross_i;
    logic signed [31:0] cross_q;

    rxfe_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_own_i (
        .row_clk     (input_clk),
        .product_clk (product_clk),
        .a           (ya_i),
        .b           (yb_i),
        .product     (own_i)
    );

    rxfe_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_own_q (
        .row_clk     (input_clk),
        .product_clk (product_clk),
        .a           (ya_q),
        .b           (yb_q),
        .product     (own_q)
    );

    rxfe_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_cross_i (
        .row_clk     (input_clk),
        .product_clk (product_clk),
        .a           (ya_i),
        .b           (held_i),
        .product     (cross_i)
    );

    rxfe_multiplier #(
        .A_WIDTH (16),
        .B_WIDTH (16)
    ) u_cross_q (
        .row_clk     (input_clk),
        .product_clk (product_clk),
        .a           (ya_q),
        .b           (held_q),
        .product     (cross_q)
    );

    // Sum the error and keep this pair's own term
    logic signed [32:0] own_sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [32:0] detector;
    /* verilator lint_on UNUSEDSIGNAL */

    assign detector = own_sum - 33'(cross_i) - 33'(cross_q);

    always_ff @(posedge error_clk) begin
        if (clear) begin
            own_sum <= '0;
            error <= '0;
        end else begin
            if (product_valid[2]) begin
                own_sum <= 33'(own_i) + 33'(own_q);
            end
            error <= detector[32:8];
        end
    end

endmodule
