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

    // Phase of the even sample, P + 2F for the next beat, phase of the odd sample, F for
    // the next beat
    logic [31:0] phase;
    logic [31:0] phase_ahead;
    logic [11:0] phase_odd_high;
    logic [31:0] frequency_next;

    // Sum the terms of a new frequency
    logic [31:0] frequency_update;
    logic [31:0] frequency_idle;

    assign frequency_update = update_base + update_integral + update_proportional;
    assign frequency_idle = cfg_pilot_freq + control;

    // Advance the even phase by the sum formed on the last edge
    always_ff @(posedge gated_clk) begin
        if (clear) begin
            phase <= '0;
        end else begin
            phase <= phase_ahead;
        end
    end

    // Form P + 2F for the next beat in every cycle. Without a beat the even phase still
    // advances in test mode, because the clock gate is open then.
    logic [31:0] phase_idle;

    assign phase_idle = test_enable ? phase_ahead : phase;

    always_ff @(posedge clk) begin
        if (clear) begin
            phase_ahead <= cfg_pilot_freq << 1;
        end else if (beat && update) begin
            phase_ahead <= phase_ahead + (update_base << 1) + (update_integral << 1)
                + (update_proportional << 1);
        end else if (beat) begin
            phase_ahead <= phase_ahead + (frequency_next << 1);
        end else begin
            phase_ahead <= phase_idle + (cfg_pilot_freq << 1) + (control << 1);
        end
    end

    // Form the odd phase P + F from the next P and the next F, so that it leaves a register
    // like the even phase. On a loop update the new F is summed from its terms in the same
    // cycle. Between updates F follows PILOT_FREQ + C one beat late, so a new PILOT_FREQ
    // committed during traffic reaches the phase on the second beat. In a cycle without a
    // beat F tracks PILOT_FREQ + C, so that a commit made while no samples flow (after a
    // clear, before the first beat) is in use from the next beat.
    always_ff @(posedge clk) begin
        if (clear) begin
            phase_odd_high <= cfg_pilot_freq[31:20];
            frequency_next <= cfg_pilot_freq;
        end else if (beat && update) begin
            phase_odd_high <= 12'((phase_ahead + update_base + update_integral
                + update_proportional) >> 20);
            frequency_next <= frequency_update;
        end else if (beat) begin
            phase_odd_high <= 12'((phase_ahead + frequency_next) >> 20);
            frequency_next <= frequency_idle;
        end else begin
            phase_odd_high <= 12'((phase + cfg_pilot_freq + control) >> 20);
            frequency_next <= frequency_idle;
        end
    end

    assign phase_even = phase[31:20];
    assign phase_odd = phase_odd_high;

endmodule
