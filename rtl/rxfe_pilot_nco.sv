// Pilot numerically controlled oscillator

module rxfe_pilot_nco (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [31:0] cfg_pilot_freq,
    input  logic [31:0] control,
    input  logic        update,
    input  logic [31:0] update_base,
    input  logic [31:0] update_integral,
    input  logic [31:0] update_proportional,
    output logic [11:0] phase_even,
    output logic [11:0] phase_odd
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Phase of the even sample, phase of the odd sample, F in use, F for the next beat
    logic [31:0] phase;
    logic [11:0] phase_odd_high;
    logic [31:0] frequency;
    logic [31:0] frequency_next;

    // Select the terms of the next frequency
    logic [31:0] term_base;
    logic [31:0] term_integral;
    logic [31:0] term_proportional;
    logic [31:0] frequency_sum;

    assign term_base = update ? update_base : frequency_next;
    assign term_integral = update ? update_integral : '0;
    assign term_proportional = update ? update_proportional : '0;
    assign frequency_sum = term_base + term_integral + term_proportional;

    // Form the odd phase P + F from the next P and the next F, so that it leaves a
    // register like the even phase. On a loop update the new F is summed from its terms
    // in the same cycle. Between updates F follows PILOT_FREQ + C one beat late, so a
    // new PILOT_FREQ committed during traffic reaches the phase on the second beat.
    always_ff @(posedge gated_clk) begin
        if (clear) begin
            phase <= '0;
        end else begin
            phase <= phase + (frequency << 1);
        end
    end

    // Track PILOT_FREQ + C in every cycle without a beat, so that a commit made while
    // no samples flow (after a clear, before the first beat) is in use from the next beat
    logic [31:0] frequency_idle;

    assign frequency_idle = cfg_pilot_freq + control;

    always_ff @(posedge clk) begin
        if (clear) begin
            phase_odd_high <= cfg_pilot_freq[31:20];
            frequency <= cfg_pilot_freq;
            frequency_next <= cfg_pilot_freq;
        end else if (beat) begin
            phase_odd_high <= 12'((phase + (frequency << 1) + frequency_sum) >> 20);
            frequency <= frequency_sum;
            frequency_next <= update ? frequency_sum : frequency_idle;
        end else begin
            phase_odd_high <= 12'((phase + frequency_idle) >> 20);
            frequency <= frequency_idle;
            frequency_next <= frequency_idle;
        end
    end

    assign phase_even = phase[31:20];
    assign phase_odd = phase_odd_high;

endmodule
