// Timing NCO

module rxfe_timing_nco (
    input  logic               clk,
    input  logic               clear,
    input  logic               beat,
    input  logic               test_enable,
    input  logic        [17:0] cfg_timing_rate,
    input  logic               control_valid,
    input  logic signed [31:0] control,
    output logic               late_0,
    output logic        [11:0] mu_0,
    output logic               late_1,
    output logic        [11:0] mu_1,
    output logic               second_valid,
    output logic               step_updated,
    output logic        [17:0] step
);

    localparam logic signed [19:0] TWO = 20'sh20000;
    localparam logic        [17:0] STEP_MIN = 18'h14000;
    localparam logic        [17:0] STEP_MAX = 18'h1C000;

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic signed [19:0] position;
    logic signed [19:0] position_1;
    logic        [17:0] step_register;
    logic signed [19:0] step_wide;
    logic signed [19:0] position_skip;
    logic signed [19:0] position_next;

    // Use the configured rate until the loop has set the step once
    assign step = step_updated ? step_register : cfg_timing_rate;
    assign step_wide = $signed({2'b00, step});

    // Form r1 = r - 2 + W and the position after two steps
    assign position_1 = position - TWO + step_wide;
    assign position_skip = position - TWO + (step_wide <<< 1);
    assign second_valid = position_1[19];

    // Take the window and mu of r0 straight from r, since subtracting 2.0 leaves
    // bits 16:0 unchanged and keeps the adder out of this path
    assign late_0 = position[16];
    assign mu_0 = position[15:4];
    assign late_1 = position_1[16];
    assign mu_1 = position_1[15:4];

    // Advance by one or two steps
    assign position_next = second_valid ? position_skip : position_1;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            position <= '0;
        end else begin
            position <= position_next;
        end
    end

    // Clamp the new step
    logic signed [33:0] control_wide;
    logic               below_min;
    logic               above_max;
    logic        [17:0] step_sum;
    logic        [17:0] step_clamped;

    assign control_wide = 34'(control);
    assign below_min = control_wide + $signed({16'b0, cfg_timing_rate}) - $signed({16'b0, STEP_MIN}) < 34'sd0;
    assign above_max = $signed({16'b0, STEP_MAX}) - $signed({16'b0, cfg_timing_rate}) - control_wide < 34'sd0;
    assign step_sum = cfg_timing_rate + control[17:0];

    always_comb begin
        if (below_min) begin
            step_clamped = STEP_MIN;
        end else if (above_max) begin
            step_clamped = STEP_MAX;
        end else begin
            step_clamped = step_sum;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            step_register <= '0;
            step_updated <= 1'b0;
        end else if (control_valid) begin
            step_register <= step_clamped;
            step_updated <= 1'b1;
        end
    end

endmodule
