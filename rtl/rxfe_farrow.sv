// Cubic Farrow interpolator

module rxfe_farrow (
    input  logic               clk,
    input  logic               clear,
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

    localparam int STAGES = 9;

    // Move each interpolant one stage per cycle, and clock a stage only when one enters it.
    // The multipliers have no clear, so their contents after a clear are masked by the
    // valid flags.
    logic [STAGES:0] valid;
    logic [STAGES:1] stage_clk;

    assign valid[0] = valid_in;

    always_ff @(posedge clk) begin
        if (clear) begin
            valid[STAGES:1] <= '0;
        end else begin
            valid[STAGES:1] <= valid[STAGES-1:0];
        end
    end

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        rxfe_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (valid[s-1] | clear),
            .test_enable (test_enable),
            .gated_clk   (stage_clk[s])
        );
    end

    assign valid_out = valid[STAGES];

    // Carry mu to the three Horner steps
    logic [11:0] mu_first;
    logic [11:0] mu_second;
    logic [11:0] mu_third;

    rxfe_stage_delay #(
        .WIDTH  (12),
        .STAGES (1)
    ) u_mu_first (
        .stage_clk (stage_clk[1]),
        .clear     (clear),
        .data_in   (mu),
        .data_out  (mu_first)
    );

    rxfe_stage_delay #(
        .WIDTH  (12),
        .STAGES (3)
    ) u_mu_second (
        .stage_clk (stage_clk[4:2]),
        .clear     (clear),
        .data_in   (mu_first),
        .data_out  (mu_second)
    );

    rxfe_stage_delay #(
        .WIDTH  (12),
        .STAGES (3)
    ) u_mu_third (
        .stage_clk (stage_clk[7:5]),
        .clear     (clear),
        .data_in   (mu_second),
        .data_out  (mu_third)
    );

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
        logic signed [19:0] a2;
        logic signed [16:0] a1;
        logic signed [15:0] x0;

        // Register the coefficients and delay them to their Horner step
        rxfe_stage_delay #(
            .WIDTH  (19),
            .STAGES (1)
        ) u_a3 (
            .stage_clk (stage_clk[1]),
            .clear     (clear),
            .data_in   (a3_in[c]),
            .data_out  (a3)
        );

        rxfe_stage_delay #(
            .WIDTH  (20),
            .STAGES (3)
        ) u_a2 (
            .stage_clk (stage_clk[3:1]),
            .clear     (clear),
            .data_in   (a2_in[c]),
            .data_out  (a2)
        );

        rxfe_stage_delay #(
            .WIDTH  (17),
            .STAGES (6)
        ) u_a1 (
            .stage_clk (stage_clk[6:1]),
            .clear     (clear),
            .data_in   (a1_in[c]),
            .data_out  (a1)
        );

        rxfe_stage_delay #(
            .WIDTH  (16),
            .STAGES (9)
        ) u_x0 (
            .stage_clk (stage_clk[9:1]),
            .clear     (clear),
            .data_in   (x0_in[c]),
            .data_out  (x0)
        );

        // Multiply a3 by mu
        /* verilator lint_off UNUSEDSIGNAL */
        logic signed [31:0] product_3;
        /* verilator lint_on UNUSEDSIGNAL */

        rxfe_multiplier #(
            .A_WIDTH (19),
            .B_WIDTH (13)
        ) u_multiplier_3 (
            .row_clk     (stage_clk[2]),
            .product_clk (stage_clk[3]),
            .a           (a3),
            .b           ($signed({1'b0, mu_first})),
            .product     (product_3)
        );

        // Add a2 to t3
        logic signed [20:0] sum_2;

        always_ff @(posedge stage_clk[4]) begin
            if (clear) begin
                sum_2 <= '0;
            end else begin
                sum_2 <= 21'($signed(product_3[31:12])) + 21'(a2);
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
            .row_clk     (stage_clk[5]),
            .product_clk (stage_clk[6]),
            .a           (sum_2),
            .b           ($signed({1'b0, mu_second})),
            .product     (product_2)
        );

        // Add a1 to t2
        logic signed [21:0] sum_1;

        always_ff @(posedge stage_clk[7]) begin
            if (clear) begin
                sum_1 <= '0;
            end else begin
                sum_1 <= $signed(product_2[33:12]) + 22'(a1);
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
            .row_clk     (stage_clk[8]),
            .product_clk (stage_clk[9]),
            .a           (sum_1),
            .b           ($signed({1'b0, mu_third})),
            .product     (product_1)
        );

        // Add x0 to t1 and saturate
        logic signed [22:0] total;

        assign total = 23'($signed(product_1[34:13])) + 23'(x0);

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
