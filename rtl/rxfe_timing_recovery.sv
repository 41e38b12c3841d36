// Timing recovery and matched filter

module rxfe_timing_recovery #(
    parameter int MF_TAPS = 13
) (
    input  logic                  clk,
    input  logic                  clear,
    input  logic                  token,
    input  logic                  test_enable,
    input  logic [15:0]           in_i0,
    input  logic [15:0]           in_q0,
    input  logic [15:0]           in_i1,
    input  logic [15:0]           in_q1,
    input  logic [17:0]           cfg_timing_rate,
    input  logic [4:0]            cfg_timing_kp,
    input  logic [4:0]            cfg_timing_ki,
    input  logic [16*MF_TAPS-1:0] cfg_mf_coef,
    output logic                  symbol_valid,
    output logic [15:0]           symbol_i,
    output logic [15:0]           symbol_q,
    output logic [17:0]           status_step
);

    // Timing NCO
    logic               late_0;
    logic [11:0]        mu_0;
    logic               late_1;
    logic [11:0]        mu_1;
    logic               second_valid;
    logic               step_updated;
    logic               update_valid;
    logic signed [31:0] update;
    logic        [17:0] update_rate;

    rxfe_timing_nco u_nco (
        .clk             (clk),
        .clear           (clear),
        .token           (token),
        .test_enable     (test_enable),
        .cfg_timing_rate (cfg_timing_rate),
        .update_valid    (update_valid),
        .update          (update),
        .update_rate     (update_rate),
        .late_0          (late_0),
        .mu_0            (mu_0),
        .late_1          (late_1),
        .mu_1            (mu_1),
        .second_valid    (second_valid),
        .step_updated    (step_updated),
        .step            (status_step)
    );

    // Sample windows
    logic signed [16:0] a1_i [2];
    logic signed [19:0] a2_i [2];
    logic signed [18:0] a3_i [2];
    logic signed [15:0] x0_i [2];
    logic signed [16:0] a1_q [2];
    logic signed [19:0] a2_q [2];
    logic signed [18:0] a3_q [2];
    logic signed [15:0] x0_q [2];

    rxfe_timing_window u_window_i (
        .clk         (clk),
        .clear       (clear),
        .token       (token),
        .test_enable (test_enable),
        .sample_0    (in_i0),
        .sample_1    (in_i1),
        .late_0      (late_0),
        .late_1      (late_1),
        .a1_0        (a1_i[0]),
        .a2_0        (a2_i[0]),
        .a3_0        (a3_i[0]),
        .x0_0        (x0_i[0]),
        .a1_1        (a1_i[1]),
        .a2_1        (a2_i[1]),
        .a3_1        (a3_i[1]),
        .x0_1        (x0_i[1])
    );

    rxfe_timing_window u_window_q (
        .clk         (clk),
        .clear       (clear),
        .token       (token),
        .test_enable (test_enable),
        .sample_0    (in_q0),
        .sample_1    (in_q1),
        .late_0      (late_0),
        .late_1      (late_1),
        .a1_0        (a1_q[0]),
        .a2_0        (a2_q[0]),
        .a3_0        (a3_q[0]),
        .x0_0        (x0_q[0]),
        .a1_1        (a1_q[1]),
        .a2_1        (a2_q[1]),
        .a3_1        (a3_q[1]),
        .x0_1        (x0_q[1])
    );

    // Farrow interpolators at r0 and r1
    logic        interpolant_valid [2];
    logic [11:0] interpolant_mu [2];
    logic        farrow_valid [2];
    logic [15:0] farrow_i [2];
    logic [15:0] farrow_q [2];

    assign interpolant_valid[0] = token;
    assign interpolant_mu[0] = mu_0;
    assign interpolant_valid[1] = token && second_valid;
    assign interpolant_mu[1] = mu_1;

    for (genvar n = 0; n < 2; n++) begin : g_farrow
        rxfe_farrow u_farrow (
            .clk         (clk),
            .clear       (clear),
            .test_enable (test_enable),
            .valid_in    (interpolant_valid[n]),
            .mu          (interpolant_mu[n]),
            .a1_i        (a1_i[n]),
            .a2_i        (a2_i[n]),
            .a3_i        (a3_i[n]),
            .x0_i        (x0_i[n]),
            .a1_q        (a1_q[n]),
            .a2_q        (a2_q[n]),
            .a3_q        (a3_q[n]),
            .x0_q        (x0_q[n]),
            .valid_out   (farrow_valid[n]),
            .y_i         (farrow_i[n]),
            .y_q         (farrow_q[n])
        );
    end

    // Pairs for the matched filter
    logic        pair_valid;
    logic [15:0] pair_a_i;
    logic [15:0] pair_a_q;
    logic [15:0] pair_b_i;
    logic [15:0] pair_b_q;

    rxfe_packer u_packer (
        .clk         (clk),
        .clear       (clear),
        .test_enable (test_enable),
        .valid_0     (farrow_valid[0]),
        .y0_i        (farrow_i[0]),
        .y0_q        (farrow_q[0]),
        .valid_1     (farrow_valid[1]),
        .y1_i        (farrow_i[1]),
        .y1_q        (farrow_q[1]),
        .pair_valid  (pair_valid),
        .a_i         (pair_a_i),
        .a_q         (pair_a_q),
        .b_i         (pair_b_i),
        .b_q         (pair_b_q)
    );

    // Matched filter
    logic        filter_valid;
    logic [15:0] ya_i;
    logic [15:0] ya_q;
    logic [15:0] yb_i;
    logic [15:0] yb_q;

    rxfe_matched_filter #(
        .MF_TAPS (MF_TAPS)
    ) u_matched_filter (
        .clk         (clk),
        .clear       (clear),
        .test_enable (test_enable),
        .cfg_mf_coef (cfg_mf_coef),
        .pair_valid  (pair_valid),
        .a_i         (pair_a_i),
        .a_q         (pair_a_q),
        .b_i         (pair_b_i),
        .b_q         (pair_b_q),
        .out_valid   (filter_valid),
        .ya_i        (ya_i),
        .ya_q        (ya_q),
        .yb_i        (yb_i),
        .yb_q        (yb_q)
    );

    assign symbol_valid = filter_valid;
    assign symbol_i = ya_i;
    assign symbol_q = ya_q;

    // Gardner detector
    logic               error_valid;
    logic signed [24:0] error;

    rxfe_gardner u_gardner (
        .clk         (clk),
        .clear       (clear),
        .test_enable (test_enable),
        .in_valid    (filter_valid),
        .ya_i        (ya_i),
        .ya_q        (ya_q),
        .yb_i        (yb_i),
        .yb_q        (yb_q),
        .error_valid (error_valid),
        .error       (error)
    );

    // Loop filter
    rxfe_timing_loop_filter u_loop_filter (
        .clk             (clk),
        .clear           (clear),
        .test_enable     (test_enable),
        .cfg_timing_kp   (cfg_timing_kp),
        .cfg_timing_ki   (cfg_timing_ki),
        .cfg_timing_rate (cfg_timing_rate),
        .error_valid     (error_valid),
        .error           (error),
        .control_valid   (update_valid),
        .control         (update),
        .control_rate    (update_rate)
    );

    // Every stage from the NCO to the loop filter's output takes one cycle, so the update of
    // the pair completed by token j leaves the filter 19 cycles after token j and is held by
    // the next edge. Token j + 19, which loads it, comes in that cycle at the earliest,
    // because at most one token enters per cycle. Check the 19 cycles for every update.
    logic        interpolant_odd;
    logic        pair_seen;
    logic [1:0]  interpolants;
    logic        pair_done;
    logic [19:1] loop_open;

    assign interpolants = 2'(token) + 2'(token && second_valid);
    assign pair_done = 2'(interpolant_odd) + interpolants >= 2'd2;

    always_ff @(posedge clk) begin
        if (clear) begin
            interpolant_odd <= 1'b0;
            pair_seen <= 1'b0;
            loop_open <= '0;
        end else begin
            interpolant_odd <= interpolant_odd ^ interpolants[0];
            pair_seen <= pair_seen || pair_done;
            loop_open <= {loop_open[18:1], pair_done && pair_seen};
        end
    end

    always @(posedge clk) begin
        if (!clear) begin
            assert (!loop_open[19] || update_valid)
            else $error("timing loop: no update 19 cycles after its pair, so the step is late");
            assert (loop_open[19] || !update_valid)
            else $error("timing loop: an update without a pair 19 cycles before it");
        end
    end

endmodule
