// Pilot loop filter and correction phase

module rxfe_pilot_loop (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [31:0] cfg_pilot_freq,
    input  logic        angle_valid,
    input  logic        direction,
    input  logic [15:0] angle_up,
    input  logic [15:0] angle_down,
    input  logic [31:0] integral_up,
    input  logic [31:0] integral_down,
    input  logic [31:0] proportional_up,
    input  logic [31:0] proportional_down,
    output logic        update,
    output logic [31:0] update_base,
    output logic [31:0] update_integral,
    output logic [31:0] update_proportional,
    output logic [31:0] control,
    output logic [11:0] theta_phase
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Select the terms for the last rotation
    logic [15:0] angle_new;

    assign update = angle_valid;
    assign angle_new = direction ? angle_up : angle_down;
    assign update_integral = direction ? integral_up : integral_down;
    assign update_proportional = direction ? proportional_up : proportional_down;

    // Apply the loop filter on the update beat. The update comes 24 beats after the word
    // of the last beat of block k enters the mixer, so C and theta take effect on beat
    // 32k + 56. Any stage added between the mixer and this point moves that beat.
    logic [31:0] integral;
    logic [31:0] frequency_base;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            integral <= '0;
            control <= '0;
        end else if (update) begin
            integral <= integral + update_integral;
            control <= integral + update_integral + update_proportional;
        end
    end

    // Keep PILOT_FREQ + integ ready for the NCO. Load it in every cycle, as the NCO's other
    // PILOT_FREQ terms are, so that a commit made in a pause reaches an update beat and the
    // beat before it alike.
    always_ff @(posedge clk) begin
        if (clear) begin
            frequency_base <= cfg_pilot_freq;
        end else begin
            frequency_base <= cfg_pilot_freq + integral;
        end
    end

    assign update_base = frequency_base;

    // Advance psi and sample it on the first beat of each block
    logic [4:0]  position;
    logic [31:0] psi;
    logic [15:0] psi_history [6];

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            position <= '0;
            psi <= '0;
            for (int block = 0; block < 6; block++) begin
                psi_history[block] <= '0;
            end
        end else begin
            position <= position + 5'd1;
            psi <= psi + (control << 1);
            if (position == 5'd0) begin
                psi_history[0] <= psi[31:16];
                for (int block = 1; block < 6; block++) begin
                    psi_history[block] <= psi_history[block-1];
                end
            end
        end
    end

    // Update theta together with C. The oldest entry is psi of block k - 4, because
    // block k + 1 has already started when block k updates the loop. Only the bits that
    // reach the de-rotation are kept.
    always_ff @(posedge gated_clk) begin
        if (clear) begin
            theta_phase <= '0;
        end else if (update) begin
            theta_phase <= 12'((psi_history[5] + angle_new) >> 4);
        end
    end

endmodule
