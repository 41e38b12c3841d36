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

    // Scale the error for both paths. The gains and the rate are read here alone, so a
    // commit reaches every part of one update together.
    logic signed [31:0] error_wide;
    logic signed [31:0] integral_step;
    logic signed [31:0] proportional;
    logic        [17:0] scaled_rate;

    assign error_wide = 32'(error);

    always_ff @(posedge scale_clk) begin
        if (clear) begin
            integral_step <= '0;
            proportional <= '0;
            scaled_rate <= '0;
        end else begin
            integral_step <= error_wide >>> cfg_timing_ki;
            proportional <= error_wide >>> cfg_timing_kp;
            scaled_rate <= cfg_timing_rate;
        end
    end

    // Integrate and add the proportional term
    logic signed [31:0] integral;

    always_ff @(posedge sum_clk) begin
        if (clear) begin
            integral <= '0;
            control <= '0;
            control_rate <= '0;
        end else if (scaled_valid) begin
            integral <= integral + integral_step;
            control <= integral + integral_step + proportional;
            control_rate <= scaled_rate;
        end
    end

endmodule
