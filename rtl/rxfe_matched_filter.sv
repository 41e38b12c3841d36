// Matched filter

module rxfe_matched_filter #(
    parameter int MF_TAPS = 13
) (
    input  logic                      clk,
    input  logic                      clear,
    input  logic                      test_enable,
    input  logic [16*MF_TAPS-1:0]     cfg_mf_coef,
    input  logic                      pair_valid,
    input  logic signed [15:0]        a_i,
    input  logic signed [15:0]        a_q,
    input  logic signed [15:0]        b_i,
    input  logic signed [15:0]        b_q,
    output logic                      out_valid,
    output logic signed [15:0]        ya_i,
    output logic signed [15:0]        ya_q,
    output logic signed [15:0]        yb_i,
    output logic signed [15:0]        yb_q
);

    localparam int HISTORY = MF_TAPS - 1;
    localparam int SUM_WIDTH = 37;

    // Carry-save rows left after each level of 3:2 compression
    function automatic int rows_after(input int level);
        int rows;
        rows = MF_TAPS;
        for (int i = 0; i < level; i++) begin
            rows = (rows / 3) * 2 + rows % 3;
        end
        return rows;
    endfunction

    function automatic int tree_levels();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = tree_levels();

    // Move each pair one stage per cycle, and clock a stage only when a pair enters it.
    // The first stage holds the history and the products' rows, the second the products,
    // the third the carry-save sums and the fourth the results.
    logic [4:0] valid;
    logic       history_clk;
    logic       product_clk;
    logic       sum_clk;
    logic       result_clk;

    assign valid[0] = pair_valid;

    always_ff @(posedge clk) begin
        if (clear) begin
            valid[4:1] <= '0;
        end else begin
            valid[4:1] <= valid[3:0];
        end
    end

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (valid[0] | clear),
        .test_enable (test_enable),
        .gated_clk   (history_clk)
    );

    rxfe_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (valid[1] | clear),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    rxfe_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (valid[2] | clear),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    rxfe_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (valid[3] | clear),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    assign out_valid = valid[4];

    logic signed [15:0] pair_a [2];
    logic signed [15:0] pair_b [2];
    logic signed [15:0] result [4];

    assign pair_a[0] = a_i;
    assign pair_a[1] = a_q;
    assign pair_b[0] = b_i;
    assign pair_b[1] = b_q;
    assign ya_i = result[0];
    assign ya_q = result[1];
    assign yb_i = result[2];
    assign yb_q = result[3];

    // Interpolant history per component, newest first
    logic signed [15:0] window [2][MF_TAPS+1];

    for (genvar c = 0; c < 2; c++) begin : g_component
        logic signed [15:0] history [HISTORY];

        always_ff @(posedge history_clk) begin
            if (clear) begin
                for (int k = 0; k < HISTORY; k++) begin
                    history[k] <= '0;
                end
            end else if (pair_valid) begin
                history[0] <= pair_b[c];
                history[1] <= pair_a[c];
                for (int k = 2; k < HISTORY; k++) begin
                    history[k] <= history[k-2];
                end
            end
        end

        assign window[c][0] = pair_b[c];
        assign window[c][1] = pair_a[c];
        for (genvar k = 0; k < HISTORY; k++) begin : g_window
            assign window[c][k+2] = history[k];
        end
    end

    // Output o is ya for o < 2 and yb otherwise, on component o % 2
    for (genvar o = 0; o < 4; o++) begin : g_output

        localparam int C = o % 2;
        localparam int LAG = (o < 2) ? 1 : 0;

        // Multiply every tap
        logic [SUM_WIDTH-1:0] rows [LEVELS+1][MF_TAPS] /* verilator split_var */;

        for (genvar k = 0; k < MF_TAPS; k++) begin : g_tap
            logic signed [31:0] product;

            rxfe_multiplier #(
                .A_WIDTH (16),
                .B_WIDTH (16)
            ) u_multiplier (
                .row_clk     (history_clk),
                .product_clk (product_clk),
                .a           (window[C][k+LAG]),
                .b           (cfg_mf_coef[16*k +: 16]),
                .product     (product)
            );

            assign rows[0][k] = SUM_WIDTH'(product);
        end

        // Compress the products to two rows
        for (genvar level = 0; level < LEVELS; level++) begin : g_level
            localparam int INPUTS = rows_after(level);
            localparam int GROUPS = INPUTS / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : g_adder
                logic [SUM_WIDTH-1:0] x;
                logic [SUM_WIDTH-1:0] y;
                logic [SUM_WIDTH-1:0] z;

                assign x = rows[level][3*g];
                assign y = rows[level][3*g+1];
                assign z = rows[level][3*g+2];
                assign rows[level+1][2*g] = x ^ y ^ z;
                assign rows[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
                assign rows[level+1][2*GROUPS+r] = rows[level][3*GROUPS+r];
            end
        end

        // Register the carry-save sum
        logic [SUM_WIDTH-1:0] sum_row;
        logic [SUM_WIDTH-1:0] carry_row;

        always_ff @(posedge sum_clk) begin
            if (clear) begin
                sum_row <= '0;
                carry_row <= '0;
            end else begin
                sum_row <= rows[LEVELS][0];
                carry_row <= rows[LEVELS][1];
            end
        end

        // Add, scale and saturate
        /* verilator lint_off UNUSEDSIGNAL */
        logic [SUM_WIDTH-1:0] total;
        /* verilator lint_on UNUSEDSIGNAL */
        logic signed [SUM_WIDTH-16:0] scaled;

        assign total = sum_row + carry_row;
        assign scaled = $signed(total[SUM_WIDTH-1:15]);

        always_ff @(posedge result_clk) begin
            if (clear) begin
                result[o] <= '0;
            end else if (scaled > 22'sd32767) begin
                result[o] <= 16'sh7FFF;
            end else if (scaled < -22'sd32768) begin
                result[o] <= -16'sh8000;
            end else begin
                result[o] <= scaled[15:0];
            end
        end

    end

endmodule
