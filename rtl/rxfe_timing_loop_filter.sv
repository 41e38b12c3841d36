// Timing loop filter

module rxfe_timing_loop_filter (
    input  logic               clk,
    input  logic               clear,
    input  logic               beat,
    input  logic               test_enable,
    input  logic        [4:0]  cfg_timing_kp,
    input  logic        [4:0]  cfg_timing_ki,
    input  logic               error_valid,
    input  logic signed [24:0] error,
    output logic               control_valid,
    output logic signed [31:0] control
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Scale the error for both paths
    logic signed [31:0] error_wide;
    logic               scaled_valid;
    logic signed [31:0] integral_step;
    logic signed [31:0] proportional;

    assign error_wide = 32'(error);

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            scaled_valid <= 1'b0;
            integral_step <= '0;
            proportional <= '0;
        end else begin
            scaled_valid <= error_valid;
            integral_step <= error_wide >>> cfg_timing_ki;
            proportional <= error_wide >>> cfg_timing_kp;
        end
    end

    // Integrate and add the proportional term
    logic signed [31:0] integral;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            integral <= '0;
            control_valid <= 1'b0;
            control <= '0;
        end else begin
            control_valid <= scaled_valid;
            if (scaled_valid) begin
                integral <= integral + integral_step;
                control <= integral + integral_step + proportional;
            end
        end
    end

endmodule
