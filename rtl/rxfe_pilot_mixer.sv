// Pilot mixer

module rxfe_pilot_mixer (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [31:0] word,
    input  logic [11:0] phase_even,
    input  logic [11:0] phase_odd,
    output logic        mixed_valid,
    output logic [15:0] mixed_i0,
    output logic [15:0] mixed_q0,
    output logic [15:0] mixed_i1,
    output logic [15:0] mixed_q1
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Sine and cosine of both phases
    logic        sine_negative [2];
    logic        cosine_negative [2];
    logic [10:0] sine_magnitude [2];
    logic [10:0] cosine_magnitude [2];

    rxfe_sincos u_sincos_even (
        .stage_clk        ({6{gated_clk}}),
        .phase            (phase_even),
        .sine_negative    (sine_negative[0]),
        .cosine_negative  (cosine_negative[0]),
        .sine_magnitude   (sine_magnitude[0]),
        .cosine_magnitude (cosine_magnitude[0])
    );

    rxfe_sincos u_sincos_odd (
        .stage_clk        ({6{gated_clk}}),
        .phase            (phase_odd),
        .sine_negative    (sine_negative[1]),
        .cosine_negative  (cosine_negative[1]),
        .sine_magnitude   (sine_magnitude[1]),
        .cosine_magnitude (cosine_magnitude[1])
    );

    // Hold the samples until the sine and cosine are ready
    logic [31:0] word_delay [5];

    always_ff @(posedge gated_clk) begin
        word_delay[0] <= word;
        for (int stage = 1; stage < 5; stage++) begin
            word_delay[stage] <= word_delay[stage-1];
        end
    end

    // Mix both samples
    logic [15:0] rotated_i [2];
    logic [15:0] rotated_q [2];

    for (genvar sample = 0; sample < 2; sample++) begin : g_sample
        rxfe_pilot_rotator #(
            .SHIFT (5)
        ) u_rotator (
            .stage_clk        ({4{gated_clk}}),
            .sample_i         (word_delay[4][16*sample+7:16*sample]),
            .sample_q         (word_delay[4][16*sample+15:16*sample+8]),
            .cosine_negative  (cosine_negative[sample]),
            .sine_negative    (sine_negative[sample]),
            .cosine_magnitude (cosine_magnitude[sample]),
            .sine_magnitude   (sine_magnitude[sample]),
            .rotated_i        (rotated_i[sample]),
            .rotated_q        (rotated_q[sample])
        );
    end

    assign mixed_i0 = rotated_i[0];
    assign mixed_q0 = rotated_q[0];
    assign mixed_i1 = rotated_i[1];
    assign mixed_q1 = rotated_q[1];

    // Track which stages hold samples since the clear
    logic [8:0] stage_valid;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[7:0], 1'b1};
        end
    end

    assign mixed_valid = stage_valid[8];

endmodule
