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
    logic signed [31:0] shifted_step;
    logic               shifted_round;
    logic signed [31:0] shifted_proportional;
    logic signed [31:0] limit_min;
    logic signed [31:0] limit_max;
    logic signed [31:0] rounded_step;

    assign error_wide = 32'(error);
    assign shifted_step = error_wide >>> cfg_timing_ki;
    assign shifted_round = cfg_timing_ki != 5'd0 && error_wide[cfg_timing_ki-5'd1];
    assign shifted_proportional = error_wide >>> cfg_timing_kp;
    assign limit_min = 32'sh14000 - $signed({14'd0, cfg_timing_rate});
    assign limit_max = 32'sh1C000 - $signed({14'd0, cfg_timing_rate});
    assign rounded_step = shifted_step + 32'(shifted_round);

    // Form every term that does not need the integral here, so that the next stage has one
    // adder and one comparison side by side. The integral leaves its range exactly when it
    // lies below min - step or above max - step, which equals comparing the sum with the limits.
    logic signed [31:0] integral_step;
    logic signed [31:0] control_step;
    logic signed [31:0] integral_min;
    logic signed [31:0] integral_max;
    logic signed [31:0] control_min;
    logic signed [31:0] control_max;
    logic signed [33:0] lower_bound;
    logic signed [33:0] upper_bound;
    logic        [17:0] scaled_rate;

    always_ff @(posedge scale_clk) begin
        if (clear) begin
            integral_step <= '0;
            control_step <= '0;
            integral_min <= '0;
            integral_max <= '0;
            control_min <= '0;
            control_max <= '0;
            lower_bound <= '0;
            upper_bound <= '0;
            scaled_rate <= '0;
        end else begin
            integral_step <= rounded_step;
            control_step <= rounded_step + shifted_proportional;
            integral_min <= limit_min;
            integral_max <= limit_max;
            control_min <= limit_min + shifted_proportional;
            control_max <= limit_max + shifted_proportional;
            lower_bound <= 34'(limit_min) - 34'(shifted_step) - 34'($signed({1'b0, shifted_round}));
            upper_bound <= 34'(limit_max) - 34'(shifted_step) - 34'($signed({1'b0, shifted_round}));
            scaled_rate <= cfg_timing_rate;
        end
    end

    // Keep the integral where R + integ stays within 1.25 to 1.75
    logic signed [31:0] integral;
    logic               below_min;
    logic               above_max;

    assign below_min = 34'(integral) < lower_bound;
    assign above_max = 34'(integral) > upper_bound;

    // Integrate and add the proportional term
    always_ff @(posedge sum_clk) begin
        if (clear) begin
            integral <= '0;
            control <= '0;
            control_rate <= '0;
        end else if (scaled_valid) begin
            if (below_min) begin
                integral <= integral_min;
                control <= control_min;
            end else if (above_max) begin
                integral <= integral_max;
                control <= control_max;
            end else begin
                integral <= integral + integral_step;
                control <= integral + control_step;
            end
            control_rate <= scaled_rate;
        end
    end

endmodule
