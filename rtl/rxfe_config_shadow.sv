// Configuration shadow registers

module rxfe_config_shadow #(
    parameter int MF_TAPS = 13
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  commit,
    input  logic [31:0]           pilot_freq,
    input  logic [4:0]            pilot_kp,
    input  logic [4:0]            pilot_ki,
    input  logic [9:0]            delay,
    input  logic [4:0]            timing_kp,
    input  logic [4:0]            timing_ki,
    input  logic [17:0]           timing_rate,
    input  logic [5:0]            sync_threshold,
    input  logic [2:0]            sync_miss_limit,
    input  logic [16*MF_TAPS-1:0] mf_coef,
    output logic [31:0]           cfg_pilot_freq,
    output logic [4:0]            cfg_pilot_kp,
    output logic [4:0]            cfg_pilot_ki,
    output logic [9:0]            cfg_delay,
    output logic [4:0]            cfg_timing_kp,
    output logic [4:0]            cfg_timing_ki,
    output logic [17:0]           cfg_timing_rate,
    output logic [5:0]            cfg_sync_threshold,
    output logic [2:0]            cfg_sync_miss_limit,
    output logic [16*MF_TAPS-1:0] cfg_mf_coef
);

    logic commit_registered;
    logic commit_previous;
    logic reset_previous;
    logic load;
    logic unused_delay_bit;

    assign unused_delay_bit = delay[0];

    // Find the commit edge and the reset exit
    always_ff @(posedge clk) begin
        commit_registered <= commit;
        commit_previous <= commit_registered;
        reset_previous <= reset;
    end

    // Loading also throughout the reset keeps the shadows defined before the
    // first commit. The exit load then picks up any write made during the reset.
    assign load = reset || reset_previous || (commit_registered && !commit_previous);

    // Copy every register at one edge
    always_ff @(posedge clk) begin
        if (load) begin
            cfg_pilot_freq <= pilot_freq;
            cfg_pilot_kp <= pilot_kp;
            cfg_pilot_ki <= pilot_ki;
            cfg_timing_kp <= timing_kp;
            cfg_timing_ki <= timing_ki;
            cfg_timing_rate <= timing_rate;
            cfg_sync_threshold <= sync_threshold;
            cfg_mf_coef <= mf_coef;

            // Apply the documented aliases
            if (delay[9:1] == 9'd0) begin
                cfg_delay <= 10'd2;
            end else begin
                cfg_delay <= {delay[9:1], 1'b0};
            end
            if (sync_miss_limit == 3'd0) begin
                cfg_sync_miss_limit <= 3'd1;
            end else begin
                cfg_sync_miss_limit <= sync_miss_limit;
            end
        end
    end

endmodule
