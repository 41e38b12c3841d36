// Timing loop filter

module rxfe_timing_loop_filter (
    input  logic               clk,
    input  logic               clear,
    input  logic               test_enable,
    input  logic        [4:0]  cfg_timing_kp,
    input  logic        [4:0]  cfg_timing_ki,
    input  logic        [17:0] cfg_timing_rate,
    input  logic               error_valid,
    input  logic signed [24:0] error,
    output logic               control_valid,
    output logic signed [31:0] control,
    output logic        [17:0] control_rate
);

    // Move each error one stage per cycle, and clock a stage only when an error enters it
    logic scaled_valid;
    logic scale_clk;
    logic sum_clk;

    always_ff @(posedge clk) begin
        if (clear) begin
            scaled_valid <= 1'b0;
            control_valid <= 1'b0;
        end else begin
            scaled_valid <= error_valid;
            control_valid <= scaled_valid;
        end
    end

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (error_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (scale_clk)
    );

    rxfe_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (scaled_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    // Scale the error for both paths, rounding the integral step to nearest: the bit below
    // the shift is the carry of (G + 2^(ki-1)) >> ki. The gains and the rate are read here
    // alone, so a commit reaches every part of one update together.
    logic signed [31:0] error_wide;
    logic signed [31:0] integral_step;
    logic               integral_round;
    logic signed [31:0] proportional;
    logic signed [31:0] integral_min;
    logic signed [31:0] integral_max;
    logic        [17:0] scaled_rate;

    assign error_wide = 32'(error);

    always_ff @(posedge scale_clk) begin
        if (clear) begin
            integral_step <= '0;
            integral_round <= 1'b0;
            proportional <= '0;
            integral_min <= '0;
            integral_max <= '0;
            scaled_rate <= '0;
        end else begin
            integral_step <= error_wide >>> cfg_timing_ki;
            integral_round <= cfg_timing_ki != 5'd0 && error_wide[cfg_timing_ki-5'd1];
            proportional <= error_wide >>> cfg_timing_kp;
            integral_min <= 32'sh14000 - $signed({14'd0, cfg_timing_rate});
            integral_max <= 32'sh1C000 - $signed({14'd0, cfg_timing_rate});
            scaled_rate <= cfg_timing_rate;
        end
    end

    // Keep the integral where R + integ stays within 1.25 to 1.75. The limits are compared
    // with the unclamped sum and every candidate control word is summed beside them, so
    // the clamp adds only a select to the sum.
    logic signed [31:0] integral;
    logic signed [33:0] integral_wide;
    logic signed [33:0] below_margin;
    logic signed [33:0] above_margin;
    logic               below_min;
    logic               above_max;
    logic signed [31:0] integral_sum;
    logic signed [31:0] control_sum;

    assign integral_wide = 34'(integral) + 34'(integral_step) + 34'($signed({1'b0, integral_round}));
    assign below_margin = integral_wide - 34'(integral_min);
    assign above_margin = 34'(integral_max) - integral_wide;
    assign below_min = below_margin[33];
    assign above_max = above_margin[33];
    assign integral_sum = integral + integral_step + 32'(integral_round);
    assign control_sum = integral + integral_step + proportional + 32'(integral_round);

    // Integrate and add the proportional term
    always_ff @(posedge sum_clk) begin
        if (clear) begin
            integral <= '0;
            control <= '0;
            control_rate <= '0;
        end else if (scaled_valid) begin
            if (below_min) begin
                integral <= integral_min;
                control <= integral_min + proportional;
            end else if (above_max) begin
                integral <= integral_max;
                control <= integral_max + proportional;
            end else begin
                integral <= integral_sum;
                control <= control_sum;
            end
            control_rate <= scaled_rate;
        end
    end

endmodule
