// Pilot path, delay line and de-rotation

module rxfe_pilot_path (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [31:0] word,
    input  logic [31:0] cfg_pilot_freq,
    input  logic [4:0]  cfg_pilot_kp,
    input  logic [4:0]  cfg_pilot_ki,
    input  logic [9:0]  cfg_delay,
    output logic        derotated_valid,
    output logic [15:0] out_i0,
    output logic [15:0] out_q0,
    output logic [15:0] out_i1,
    output logic [15:0] out_q1,
    output logic [31:0] status_control,
    output logic        status_filled
);

    // Oscillator
    logic        update;
    logic [31:0] update_base;
    logic [31:0] update_integral;
    logic [31:0] update_proportional;
    logic [31:0] control;
    logic [11:0] phase_even;
    logic [11:0] phase_odd;

    rxfe_pilot_nco u_nco (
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
        .phase_even          (phase_even),
        .phase_odd           (phase_odd)
    );

    // Mixer
    logic        mixed_valid;
    logic [15:0] mixed_i0;
    logic [15:0] mixed_q0;
    logic [15:0] mixed_i1;
    logic [15:0] mixed_q1;

    rxfe_pilot_mixer u_mixer (
        .clk         (clk),
        .clear       (clear),
        .beat        (beat),
        .test_enable (test_enable),
        .word        (word),
        .phase_even  (phase_even),
        .phase_odd   (phase_odd),
        .mixed_valid (mixed_valid),
        .mixed_i0    (mixed_i0),
        .mixed_q0    (mixed_q0),
        .mixed_i1    (mixed_i1),
        .mixed_q1    (mixed_q1)
    );

    // Pilot filter
    logic        comb_valid;
    logic [31:0] comb_i;
    logic [31:0] comb_q;

    rxfe_cic_filter u_cic (
        .clk         (clk),
        .clear       (clear),
        .beat        (beat),
        .test_enable (test_enable),
        .mixed_valid (mixed_valid),
        .mixed_i0    (mixed_i0),
        .mixed_q0    (mixed_q0),
        .mixed_i1    (mixed_i1),
        .mixed_q1    (mixed_q1),
        .comb_valid  (comb_valid),
        .comb_i      (comb_i),
        .comb_q      (comb_q)
    );

    logic        filtered_valid;
    logic [15:0] filtered_i;
    logic [15:0] filtered_q;
    logic [16:0] negated_i;
    logic [16:0] negated_q;

    rxfe_pilot_fir u_fir (
        .clk            (clk),
        .clear          (clear),
        .beat           (beat),
        .test_enable    (test_enable),
        .comb_valid     (comb_valid),
        .comb_i         (comb_i),
        .comb_q         (comb_q),
        .filtered_valid (filtered_valid),
        .filtered_i     (filtered_i),
        .filtered_q     (filtered_q),
        .negated_i      (negated_i),
        .negated_q      (negated_q)
    );

    // Discriminator and loop
    logic        angle_valid;
    logic        direction;
    logic [15:0] angle_up;
    logic [15:0] angle_down;
    logic [31:0] integral_up;
    logic [31:0] integral_down;
    logic [31:0] proportional_up;
    logic [31:0] proportional_down;

    rxfe_cordic u_cordic (
        .clk               (clk),
        .clear             (clear),
        .beat              (beat),
        .test_enable       (test_enable),
        .cfg_pilot_kp      (cfg_pilot_kp),
        .cfg_pilot_ki      (cfg_pilot_ki),
        .filtered_valid    (filtered_valid),
        .filtered_i        (filtered_i),
        .filtered_q        (filtered_q),
        .negated_i         (negated_i),
        .negated_q         (negated_q),
        .angle_valid       (angle_valid),
        .direction         (direction),
        .angle_up          (angle_up),
        .angle_down        (angle_down),
        .integral_up       (integral_up),
        .integral_down     (integral_down),
        .proportional_up   (proportional_up),
        .proportional_down (proportional_down)
    );

    logic [11:0] theta_phase;

    rxfe_pilot_loop u_loop (
        .clk                 (clk),
        .clear               (clear),
        .beat                (beat),
        .test_enable         (test_enable),
        .cfg_pilot_freq      (cfg_pilot_freq),
        .angle_valid         (angle_valid),
        .direction           (direction),
        .angle_up            (angle_up),
        .angle_down          (angle_down),
        .integral_up         (integral_up),
        .integral_down       (integral_down),
        .proportional_up     (proportional_up),
        .proportional_down   (proportional_down),
        .update              (update),
        .update_base         (update_base),
        .update_integral     (update_integral),
        .update_proportional (update_proportional),
        .control             (control),
        .theta_phase         (theta_phase)
    );

    assign status_control = control;

    // Delay line and de-rotation
    logic        delayed_start;
    logic [31:0] delayed_word;

    rxfe_delay_line u_delay_line (
        .clk           (clk),
        .clear         (clear),
        .beat          (beat),
        .test_enable   (test_enable),
        .word          (word),
        .cfg_delay     (cfg_delay),
        .delayed_start (delayed_start),
        .delayed_word  (delayed_word),
        .filled        (status_filled)
    );

    rxfe_derotator u_derotator (
        .clk             (clk),
        .clear           (clear),
        .test_enable     (test_enable),
        .theta_phase     (theta_phase),
        .delayed_start   (delayed_start),
        .delayed_word    (delayed_word),
        .derotated_valid (derotated_valid),
        .out_i0          (out_i0),
        .out_q0          (out_q0),
        .out_i1          (out_i1),
        .out_q1          (out_q1)
    );

endmodule
