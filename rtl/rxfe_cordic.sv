// Vectoring CORDIC phase discriminator

module rxfe_cordic (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [4:0]  cfg_pilot_kp,
    input  logic [4:0]  cfg_pilot_ki,
    input  logic        filtered_valid,
    input  logic [15:0] filtered_i,
    input  logic [15:0] filtered_q,
    input  logic [16:0] negated_i,
    input  logic [16:0] negated_q,
    output logic        angle_valid,
    output logic        direction,
    output logic [15:0] angle_up,
    output logic [15:0] angle_down,
    output logic [31:0] integral_up,
    output logic [31:0] integral_down,
    output logic [31:0] proportional_up,
    output logic [31:0] proportional_down
);

    localparam logic [15:0] ANGLE [14] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
        16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
    };

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic [12:0] stage_valid;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[11:0], filtered_valid};
        end
    end

    assign angle_valid = stage_valid[12];

    // Vector after rotation i is held in x[i], y[i], z[i]
    logic signed [18:0] x [1:12];
    logic signed [18:0] y [1:12];
    logic        [15:0] z [1:12];

    // Rotate into the right half plane, then take rotation 0
    logic               left;
    logic signed [18:0] x_start;
    logic signed [18:0] y_start;
    logic        [15:0] z_start;

    assign left = filtered_i[15];
    assign x_start = left ? 19'(signed'(negated_i)) : 19'(signed'(filtered_i));
    assign y_start = left ? 19'(signed'(negated_q)) : 19'(signed'(filtered_q));
    assign z_start = left ? 16'h8000 : 16'h0000;

    always_ff @(posedge gated_clk) begin
        if (!y_start[18]) begin
            x[1] <= x_start + y_start;
            y[1] <= y_start - x_start;
            z[1] <= z_start + ANGLE[0];
        end else begin
            x[1] <= x_start - y_start;
            y[1] <= y_start + x_start;
            z[1] <= z_start - ANGLE[0];
        end
    end

    // Take rotations 1 to 11, one per stage
    for (genvar i = 1; i < 12; i++) begin : g_rotation
        always_ff @(posedge gated_clk) begin
            if (!y[i][18]) begin
                x[i+1] <= x[i] + (y[i] >>> i);
                y[i+1] <= y[i] - (x[i] >>> i);
                z[i+1] <= z[i] + ANGLE[i];
            end else begin
                x[i+1] <= x[i] - (y[i] >>> i);
                y[i+1] <= y[i] + (x[i] >>> i);
                z[i+1] <= z[i] - ANGLE[i];
            end
        end
    end

    // Take rotation 12 for the sign of y only, and form z for both signs of rotation 13.
    // Both candidates are scaled by the loop gains here, so that the loop only selects
    // and adds in its update cycle.
    logic        [15:0] candidate_up;
    logic        [15:0] candidate_down;

    assign candidate_up = z[12] + (y[12][18] ? 16'hfffe : 16'd4);
    assign candidate_down = z[12] + (y[12][18] ? 16'hfffc : 16'd2);

    // Round the integral term to nearest by adding the last bit shifted out. Below a
    // ki_shift of 17 that bit is 0, since the low 16 bits of the scaled angle are 0.
    logic        [31:0] scaled_up;
    logic        [31:0] scaled_down;
    logic               round_up;
    logic               round_down;

    assign scaled_up = $signed({candidate_up, 16'd0}) >>> cfg_pilot_ki;
    assign scaled_down = $signed({candidate_down, 16'd0}) >>> cfg_pilot_ki;
    assign round_up = cfg_pilot_ki > 5'd16 && candidate_up[4'(cfg_pilot_ki - 5'd17)];
    assign round_down = cfg_pilot_ki > 5'd16 && candidate_down[4'(cfg_pilot_ki - 5'd17)];

    always_ff @(posedge gated_clk) begin
        direction <= (y[12][18] ? y[12] + (x[12] >>> 12) : y[12] - (x[12] >>> 12)) >= 0;
        angle_up <= candidate_up;
        angle_down <= candidate_down;
        integral_up <= scaled_up + 32'(round_up);
        integral_down <= scaled_down + 32'(round_down);
        proportional_up <= $signed({candidate_up, 16'd0}) >>> cfg_pilot_kp;
        proportional_down <= $signed({candidate_down, 16'd0}) >>> cfg_pilot_kp;
    end

endmodule
