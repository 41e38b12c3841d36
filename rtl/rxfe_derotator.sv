// Pilot phase de-rotation

module rxfe_derotator (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [11:0] theta_phase,
    input  logic        delayed_valid,
    input  logic [31:0] delayed_word,
    output logic        derotated_valid,
    output logic [15:0] out_i0,
    output logic [15:0] out_q0,
    output logic [15:0] out_i1,
    output logic [15:0] out_q1
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Sine and cosine of theta, sampled on the beat on which the sample leaves the delay line
    logic        sine_negative;
    logic        cosine_negative;
    logic [10:0] sine_magnitude;
    logic [10:0] cosine_magnitude;

    rxfe_sincos u_sincos (
        .clk              (gated_clk),
        .phase            (theta_phase),
        .sine_negative    (sine_negative),
        .cosine_negative  (cosine_negative),
        .sine_magnitude   (sine_magnitude),
        .cosine_magnitude (cosine_magnitude)
    );

    // Align the samples with the sine and cosine
    logic [31:0] word_delay [2];

    always_ff @(posedge gated_clk) begin
        word_delay[0] <= delayed_word;
        word_delay[1] <= word_delay[0];
    end

    // Rotate both samples
    logic [15:0] rotated_i [2];
    logic [15:0] rotated_q [2];

    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
        rxfe_pilot_rotator #(
            .SHIFT (4)
        ) u_rotator (
            .clk              (gated_clk),
            .sample_i         (word_delay[1][16*sample+7:16*sample]),
            .sample_q         (word_delay[1][16*sample+15:16*sample+8]),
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

    logic [5:0] valid_delay;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[4:0], delayed_valid};
        end
    end

    assign derotated_valid = valid_delay[5];

endmodule
