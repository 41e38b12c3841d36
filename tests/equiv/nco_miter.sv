// Pilot NCO against its reference

module nco_miter (
    input logic        clk,
    input logic        clear,
    input logic        beat,
    input logic        test_enable,
    input logic [31:0] cfg_pilot_freq,
    input logic [31:0] control,
    input logic        update,
    input logic [31:0] update_base,
    input logic [31:0] update_integral,
    input logic [31:0] update_proportional
);

    logic [11:0] reference_even;
    logic [11:0] reference_odd;
    logic [11:0] revised_even;
    logic [11:0] revised_odd;

    rxfe_pilot_nco_reference u_reference (
        .clk                 (clk),
        .clear               (clear),
        .beat                (beat),
        .test_enable         (test_enable),
        .cfg_pilot_freq      (cfg_pilot_freq),
        .control             (control),
        .update              (update),
        .update_base         (update_base),
        .update_integral     (update_integral),
        .update_proportional (update_proportional),
        .phase_even          (reference_even),
        .phase_odd           (reference_odd)
    );

    rxfe_pilot_nco u_revised (
        .clk                 (clk),
        .clear               (clear),
        .beat                (beat),
        .test_enable         (test_enable),
        .cfg_pilot_freq      (cfg_pilot_freq),
        .control             (control),
        .update              (update),
        .update_base         (update_base),
        .update_integral     (update_integral),
        .update_proportional (update_proportional),
        .phase_even          (revised_even),
        .phase_odd           (revised_odd)
    );

    // Compare the outputs
    always_comb begin
        assert (revised_even == reference_even);
        assert (revised_odd == reference_odd);
    end

    // Relate the state
    always_comb begin
        assert (u_revised.phase == u_reference.phase);
        assert (u_revised.phase_odd_high == u_reference.phase_odd_high);
        assert (u_revised.frequency_next == u_reference.frequency_next);
        assert (u_revised.phase_ahead == u_reference.phase + (u_reference.frequency << 1));
    end

endmodule
