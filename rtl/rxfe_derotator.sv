// Pilot phase de-rotation

module rxfe_derotator (
    input  logic        clk,
    input  logic        clear,
    input  logic        test_enable,
    input  logic [11:0] theta_phase,
    input  logic        delayed_start,
    input  logic [31:0] delayed_word,
    output logic        derotated_valid,
    output logic [15:0] out_i0,
    output logic [15:0] out_q0,
    output logic [15:0] out_i1,
    output logic [15:0] out_q1
);

    localparam int STAGES = 9;

    // Move each token one stage per cycle, and clock a stage only when a token enters it
    logic [STAGES:0] valid;
    logic [STAGES:1] stage_clk;

    assign valid[0] = delayed_start;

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

    assign derotated_valid = valid[STAGES];

    // Sine and cosine of the theta in effect on the beat that starts the token
    logic        sine_negative;
    logic        cosine_negative;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;

    rxfe_sincos u_sincos (
        .stage_clk        (stage_clk[6:1]),
        .phase            (theta_phase),
        .sine_negative    (sine_negative),
        .cosine_negative  (cosine_negative),
        .sine_magnitude   (sine_magnitude),
        .cosine_magnitude (cosine_magnitude)
    );

    // Align the samples with the sine and cosine. The word leaves the delay line in stage 3.
    logic [31:0] word_early;
    logic [31:0] word_late;

    always_ff @(posedge stage_clk[4]) begin
        word_early <= delayed_word;
    end

    always_ff @(posedge stage_clk[5]) begin
        word_late <= word_early;
    end

    // Rotate both samples
    logic [15:0] rotated_i [2];
    logic [15:0] rotated_q [2];

    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
        rxfe_pilot_rotator #(
            .SHIFT (4)
        ) u_rotator (
            .stage_clk        (stage_clk[9:6]),
            .sample_i         (word_late[16*sample+7:16*sample]),
            .sample_q         (word_late[16*sample+15:16*sample+8]),
            .cosine_negative  (cosine_negative),
            .sine_negative    (sine_negative),
            .cosine_magnitude (cosine_magnitude),
            .sine_magnitude   (sine_magnitude),
            .rotated_i        (rotated_i[sample]),
            .rotated_q        (rotated_q[sample])
        );
    end

    assign out_i0 = rotated_i[0];
    assign out_q0 = rotated_q[0];
    assign out_i1 = rotated_i[1];
    assign out_q1 = rotated_q[1];

endmodule
