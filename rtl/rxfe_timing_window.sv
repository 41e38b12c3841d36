// Interpolator sample windows

module rxfe_timing_window (
    input  logic               clk,
    input  logic               clear,
    input  logic               token,
    input  logic               test_enable,
    input  logic signed [15:0] sample_0,
    input  logic signed [15:0] sample_1,
    input  logic               late_0,
    input  logic               late_1,
    output logic signed [16:0] a1_0,
    output logic signed [19:0] a2_0,
    output logic signed [18:0] a3_0,
    output logic signed [15:0] x0_0,
    output logic signed [16:0] a1_1,
    output logic signed [19:0] a2_1,
    output logic signed [18:0] a3_1,
    output logic signed [15:0] x0_1
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (token | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // The early window is z(2j-3) .. z(2j) and the late window z(2j-2) .. z(2j+1).
    // The terms that use only the previous two beats are summed one beat ahead so
    // that the coefficient adders on the new samples stay short.
    logic signed [15:0] previous_0;
    logic signed [15:0] previous_1;
    logic signed [16:0] early_a1;
    logic signed [19:0] early_a2_part;
    logic signed [18:0] early_a3_part;
    logic signed [18:0] late_a2_part;
    logic signed [18:0] late_a3_part;

    logic signed [19:0] new_0;
    logic signed [19:0] new_1;
    logic signed [19:0] old_1;

    assign new_0 = 20'(sample_0);
    assign new_1 = 20'(sample_1);
    assign old_1 = 20'(previous_1);

    // Sum the history terms
    always_ff @(posedge gated_clk) begin
        if (clear) begin
            previous_0 <= '0;
            previous_1 <= '0;
            early_a1 <= '0;
            early_a2_part <= '0;
            early_a3_part <= '0;
            late_a2_part <= '0;
            late_a3_part <= '0;
        end else begin
            previous_0 <= sample_0;
            previous_1 <= sample_1;
            early_a1 <= 17'(new_1 - old_1);
            early_a2_part <= 20'sd2 * old_1 - 20'sd5 * new_0 + 20'sd4 * new_1;
            early_a3_part <= 19'(20'sd3 * new_0 - 20'sd3 * new_1 - old_1);
            late_a2_part <= 19'(20'sd2 * new_0 - 20'sd5 * new_1);
            late_a3_part <= 19'(20'sd3 * new_1 - new_0);
        end
    end

    // Finish both coefficient sets with the new samples
    logic signed [19:0] early_a2;
    logic signed [18:0] early_a3;
    logic signed [16:0] late_a1;
    logic signed [19:0] late_a2;
    logic signed [18:0] late_a3;

    assign early_a2 = early_a2_part - new_0;
    assign early_a3 = 19'(20'(early_a3_part) + new_0);
    assign late_a1 = 17'(new_0 - 20'(previous_0));
    assign late_a2 = 20'(late_a2_part) + 20'sd4 * new_0 - new_1;
    assign late_a3 = 19'(20'(late_a3_part) - 20'sd3 * new_0 + new_1);

    // Select each interpolant's window
    assign a1_0 = late_0 ? late_a1 : early_a1;
    assign a2_0 = late_0 ? late_a2 : early_a2;
    assign a3_0 = late_0 ? late_a3 : early_a3;
    assign x0_0 = late_0 ? previous_1 : previous_0;
    assign a1_1 = late_1 ? late_a1 : early_a1;
    assign a2_1 = late_1 ? late_a2 : early_a2;
    assign a3_1 = late_1 ? late_a3 : early_a3;
    assign x0_1 = late_1 ? previous_1 : previous_0;

endmodule
