// Parabolic sine and cosine

module rxfe_sincos (
    input  logic [6:1]  stage_clk,
    input  logic [11:0] phase,
    output logic        sine_negative,
    output logic        cosine_negative,
    output logic [10:0] sine_magnitude,
    output logic [10:0] cosine_magnitude
);

    // Lane 0 gives the sine, lane 1 the cosine
    logic [11:0] angle [2];
    logic        negative [2];
    logic [10:0] magnitude [2];

    // Advance the phase by a quarter turn for the cosine
    assign angle[0] = phase;
    assign angle[1] = {phase[11] ^ phase[10], ~phase[10], phase[9:0]};

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        logic [10:0] half;
        logic [11:0] rest;
        logic [24:0] parabola;
        logic [11:0] level;
        logic [19:0] scaled;
        logic [11:0] level_hold;
        logic [10:0] slope;
        logic [24:0] product;

        // Split the half turn
        always_ff @(posedge stage_clk[1]) begin
            half <= angle[lane][10:0];
            rest <= 12'd2048 - {1'b0, angle[lane][10:0]};
        end

        // Form h * (2048 - h)
        rxfe_multiplier #(
            .A_WIDTH (12),
            .B_WIDTH (13)
        ) u_parabola (
            .row_clk     (stage_clk[2]),
            .product_clk (stage_clk[3]),
            .a           ({1'b0, half}),
            .b           ({1'b0, rest}),
            .product     (parabola)
        );

        // Apply the correction slope 1586 + 461 y / 2048
        assign level = 12'(parabola >> 9);
        assign scaled = ({8'd0, level} << 9) - ({8'd0, level} << 6) + ({8'd0, level} << 4)
                      - ({8'd0, level} << 2) + {8'd0, level};

        always_ff @(posedge stage_clk[4]) begin
            level_hold <= level;
            slope <= 11'd1586 + 11'(scaled >> 11);
        end

        // Scale the parabola
        rxfe_multiplier #(
            .A_WIDTH (13),
            .B_WIDTH (12)
        ) u_scale (
            .row_clk     (stage_clk[5]),
            .product_clk (stage_clk[6]),
            .a           ({1'b0, level_hold}),
            .b           ({1'b0, slope}),
            .product     (product)
        );

        assign magnitude[lane] = 11'(product >> 11);

        // Delay the sign to one stage ahead of the magnitude
        rxfe_stage_delay #(
            .WIDTH  (1),
            .STAGES (5)
        ) u_sign_delay (
            .stage_clk (stage_clk[5:1]),
            .clear     (1'b0),
            .data_in   (angle[lane][11]),
            .data_out  (negative[lane])
        );
    end

    assign sine_negative = negative[0];
    assign cosine_negative = negative[1];
    assign sine_magnitude = magnitude[0];
    assign cosine_magnitude = magnitude[1];

endmodule
