// Cubic Farrow interpolator

module rxfe_farrow (
    input  logic               clk,
    input  logic               clear,
    input  logic               beat,
    input  logic               test_enable,
    input  logic               valid_in,
    input  logic        [11:0] mu,
    input  logic signed [16:0] a1_i,
    input  logic signed [19:0] a2_i,
    input  logic signed [18:0] a3_i,
    input  logic signed [15:0] x0_i,
    input  logic signed [16:0] a1_q,
    input  logic signed [19:0] a2_q,
    input  logic signed [18:0] a3_q,
    input  logic signed [15:0] x0_q,
    output logic               valid_out,
    output logic signed [15:0] y_i,
    output logic signed [15:0] y_q
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Valid and mu ride along the nine stages. The multipliers have no clear, so
    // their contents after a clear are masked by the valid flags.
    logic [9:1]  valid;
    logic [11:0] mu_stage [1:7];

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            valid <= '0;
        end else begin
            valid <= {valid[8:1], valid_in};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            for (int s = 1; s <= 7; s++) begin
                mu_stage[s] <= '0;
            end
        end else begin
            mu_stage[1] <= mu;
            for (int s = 2; s <= 7; s++) begin
                mu_stage[s] <= mu_stage[s-1];
            end
        end
    end

    assign valid_out = valid[9];

    logic signed [16:0] a1_in [2];
    logic signed [19:0] a2_in [2];
    logic signed [18:0] a3_in [2];
    logic signed [15:0] x0_in [2];
    logic signed [15:0] y [2];

    assign a1_in[0] = a1_i;
    assign a1_in[1] = a1_q;
    assign a2_in[0] = a2_i;
    assign a2_in[1] = a2_q;
    assign a3_in[0] = a3_i;
    assign a3_in[1] = a3_q;
    assign x0_in[0] = x0_i;
    assign x0_in[1] = x0_q;
    assign y_i = y[0];
    assign y_q = y[1];

    for (genvar c = 0; c < 2; c++) begin : g_component

        logic signed [18:0] a3;
        logic signed [19:0] a2 [1:3];
        logic signed [16:0] a1 [1:6];
        logic signed [15:0] x0 [1:9];

        // Register the coefficients and delay them to their Horner step
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                a3 <= '0;
                for (int s = 1; s <= 3; s++) begin
                    a2[s] <= '0;
                end
                for (int s = 1; s <= 6; s++) begin
                    a1[s] <= '0;
                end
                for (int s = 1; s <= 9; s++) begin
                    x0[s] <= '0;
                end
            end else begin
                a3 <= a3_in[c];
                a2[1] <= a2_in[c];
                a1[1] <= a1_in[c];
                x0[1] <= x0_in[c];
                for (int s = 2; s <= 3; s++) begin
                    a2[s] <= a2[s-1];
                end
                for (int s = 2; s <= 6; s++) begin
                    a1[s] <= a1[s-1];
                end
                for (int s = 2; s <= 9; s++) begin
                    x0[s] <= x0[s-1];
                end
            end
        end

        // Multiply a3 by mu
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [31:0] product_3;
        /* verilator lint_on UNUSEDSIGNAL */

        rxfe_multiplier #(
            .A_WIDTH (19),
            .B_WIDTH (13)
        ) u_multiplier_3 (
            .clk     (gated_clk),
            .a       (a3),
            .b       ($signed({1'b0, mu_stage[1]})),
            .product (product_3)
        );

        // Add a2 to t3
        logic signed [20:0] sum_2;

        always_ff @(posedge gated_clk) begin
            if (clear) begin
                sum_2 <= '0;
            end else begin
                sum_2 <= 21'($signed(product_3[31:12])) + 21'(a2[3]);
            end
        end

        // Multiply by mu again
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [33:0] product_2;
        /* verilator lint_on UNUSEDSIGNAL */

        rxfe_multiplier #(
            .A_WIDTH (21),
            .B_WIDTH (13)
        ) u_multiplier_2 (
            .clk     (gated_clk),
            .a       (sum_2),
            .b       ($signed({1'b0, mu_stage[4]})),
            .product (product_2)
        );

        // Add a1 to t2
        logic signed [21:0] sum_1;

        always_ff @(posedge gated_clk) begin
            if (clear) begin
                sum_1 <= '0;
            end else begin
                sum_1 <= $signed(product_2[33:12]) + 22'(a1[6]);
            end
        end

        // Multiply by mu a third time
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [34:0] product_1;
        /* verilator lint_on UNUSEDSIGNAL */

        rxfe_multiplier #(
            .A_WIDTH (22),
            .B_WIDTH (13)
        ) u_multiplier_1 (
            .clk     (gated_clk),
            .a       (sum_1),
            .b       ($signed({1'b0, mu_stage[7]})),
            .product (product_1)
        );

        // Add x0 to t1 and saturate
        logic signed [22:0] total;

        assign total = 23'($signed(product_1[34:13])) + 23'(x0[9]);

        always_comb begin
            if (total > 23'sd32767) begin
                y[c] = 16'sh7FFF;
            end else if (total < -23'sd32768) begin
                y[c] = -16'sh8000;
            end else begin
                y[c] = total[15:0];
            end
        end

    end

endmodule
