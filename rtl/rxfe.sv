// Pilot-tone receive front end

module rxfe #(
    parameter int MF_TAPS = 9
) (
    // West: ADC bus
    input  logic        adc_dclk,
    input  logic        adc_rst_n,
    input  logic [31:0] adc_data,
    input  logic        adc_valid,

    // North: clocks, resets and AXI4-Lite registers
    input  logic        clk_core,
    input  logic        core_rst_n,
    input  logic        clk_cfg,
    input  logic        cfg_rst_n,
    input  logic [7:0]  s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [7:0]  s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    // East: AXI4-Stream symbols
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,

    // South: scan
    input  logic        scan_clk,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    // Select scan_clk at the root of every tree in scan mode
    logic core_clock;
    logic cfg_clock;
    logic adc_clock;

    rxfe_clock_mux u_core_clock_mux (
        .clock_functional (clk_core),
        .clock_scan       (scan_clk),
        .select           (scan_mode),
        .clock_out        (core_clock)
    );

    rxfe_clock_mux u_cfg_clock_mux (
        .clock_functional (clk_cfg),
        .clock_scan       (scan_clk),
        .select           (scan_mode),
        .clock_out        (cfg_clock)
    );

    rxfe_clock_mux u_adc_clock_mux (
        .clock_functional (adc_dclk),
        .clock_scan       (scan_clk),
        .select           (scan_mode),
        .clock_out        (adc_clock)
    );

    // Synchronise each domain's reset
    logic core_reset;
    logic cfg_reset;
    logic adc_reset;

    rxfe_reset_sync u_core_reset_sync (
        .clk     (core_clock),
        .reset_n (core_rst_n),
        .reset   (core_reset)
    );

    rxfe_reset_sync u_cfg_reset_sync (
        .clk     (cfg_clock),
        .reset_n (cfg_rst_n),
        .reset   (cfg_reset)
    );

    rxfe_reset_sync u_adc_reset_sync (
        .clk     (adc_clock),
        .reset_n (adc_rst_n),
        .reset   (adc_reset)
    );

    // Capture samples and cross into clk_core
    logic        beat_early;
    logic [31:0] word;
    logic        data_path_clear;
    logic        fifo_live;
    logic [15:0] lost_words;

    rxfe_sample_fifo u_sample_fifo (
        .adc_dclk        (adc_clock),
        .adc_reset       (adc_reset),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .clk_core        (core_clock),
        .core_reset      (core_reset),
        .beat_early      (beat_early),
        .word            (word),
        .data_path_clear (data_path_clear),
        .fifo_live       (fifo_live),
        .lost_words      (lost_words)
    );

    // Registers on clk_cfg
    logic                  commit;
    logic [31:0]           pilot_freq;
    logic [4:0]            pilot_kp;
    logic [4:0]            pilot_ki;
    logic [9:0]            delay;
    logic [4:0]            timing_kp;
    logic [4:0]            timing_ki;
    logic [17:0]           timing_rate;
    logic [5:0]            sync_threshold;
    logic [2:0]            sync_miss_limit;
    logic [16*MF_TAPS-1:0] mf_coef;

    logic        status_tracking;
    logic        status_fifo_live;
    logic        status_filled;
    logic [15:0] status_lost_words;
    logic [15:0] status_frames_sent;
    logic [15:0] status_frames_dropped;
    logic [15:0] status_midamble_misses;
    logic [31:0] status_pilot_control;
    logic [17:0] status_timing_step;

    rxfe_regfile #(
        .MF_TAPS (MF_TAPS)
    ) u_regfile (
        .clk                    (cfg_clock),
        .reset                  (cfg_reset),
        .s_axil_awaddr          (s_axil_awaddr),
        .s_axil_awvalid         (s_axil_awvalid),
        .s_axil_awready         (s_axil_awready),
        .s_axil_wdata           (s_axil_wdata),
        .s_axil_wstrb           (s_axil_wstrb),
        .s_axil_wvalid          (s_axil_wvalid),
        .s_axil_wready          (s_axil_wready),
        .s_axil_bresp           (s_axil_bresp),
        .s_axil_bvalid          (s_axil_bvalid),
        .s_axil_bready          (s_axil_bready),
        .s_axil_araddr          (s_axil_araddr),
        .s_axil_arvalid         (s_axil_arvalid),
        .s_axil_arready         (s_axil_arready),
        .s_axil_rdata           (s_axil_rdata),
        .s_axil_rresp           (s_axil_rresp),
        .s_axil_rvalid          (s_axil_rvalid),
        .s_axil_rready          (s_axil_rready),
        .status_tracking        (status_tracking),
        .status_fifo_live       (status_fifo_live),
        .status_filled          (status_filled),
        .status_lost_words      (status_lost_words),
        .status_frames_sent     (status_frames_sent),
        .status_frames_dropped  (status_frames_dropped),
        .status_midamble_misses (status_midamble_misses),
        .status_pilot_control   (status_pilot_control),
        .status_timing_step     (status_timing_step),
        .commit                 (commit),
        .pilot_freq             (pilot_freq),
        .pilot_kp               (pilot_kp),
        .pilot_ki               (pilot_ki),
        .delay                  (delay),
        .timing_kp              (timing_kp),
        .timing_ki              (timing_ki),
        .timing_rate            (timing_rate),
        .sync_threshold         (sync_threshold),
        .sync_miss_limit        (sync_miss_limit),
        .mf_coef                (mf_coef)
    );

    // Copy the configuration into clk_core shadows
    logic [31:0]           cfg_pilot_freq;
    logic [4:0]            cfg_pilot_kp;
    logic [4:0]            cfg_pilot_ki;
    logic [9:0]            cfg_delay;
    logic [4:0]            cfg_timing_kp;
    logic [4:0]            cfg_timing_ki;
    logic [17:0]           cfg_timing_rate;
    logic [5:0]            cfg_sync_threshold;
    logic [2:0]            cfg_sync_miss_limit;
    logic [16*MF_TAPS-1:0] cfg_mf_coef;

    rxfe_config_shadow #(
        .MF_TAPS (MF_TAPS)
    ) u_config_shadow (
        .clk                 (core_clock),
        .reset               (core_reset),
        .commit              (commit),
        .pilot_freq          (pilot_freq),
        .pilot_kp            (pilot_kp),
        .pilot_ki            (pilot_ki),
        .delay               (delay),
        .timing_kp           (timing_kp),
        .timing_ki           (timing_ki),
        .timing_rate         (timing_rate),
        .sync_threshold      (sync_threshold),
        .sync_miss_limit     (sync_miss_limit),
        .mf_coef             (mf_coef),
        .cfg_pilot_freq      (cfg_pilot_freq),
        .cfg_pilot_kp        (cfg_pilot_kp),
        .cfg_pilot_ki        (cfg_pilot_ki),
        .cfg_delay           (cfg_delay),
        .cfg_timing_kp       (cfg_timing_kp),
        .cfg_timing_ki       (cfg_timing_ki),
        .cfg_timing_rate     (cfg_timing_rate),
        .cfg_sync_threshold  (cfg_sync_threshold),
        .cfg_sync_miss_limit (cfg_sync_miss_limit),
        .cfg_mf_coef         (cfg_mf_coef)
    );

    // Replicate the beat enable
    logic [0:0] beat_front;

    rxfe_beat_fanout #(
        .FRONT_COPIES (1)
    ) u_beat_fanout (
        .clk        (core_clock),
        .beat_early (beat_early),
        .beat_front (beat_front)
    );

    // Track the pilot, delay and de-rotate
    logic        derotated_valid;
    logic [15:0] derotated_i0;
    logic [15:0] derotated_q0;
    logic [15:0] derotated_i1;
    logic [15:0] derotated_q1;
    logic [31:0] pilot_control;
    logic        filled;

    rxfe_pilot_path u_pilot_path (
        .clk             (core_clock),
        .clear           (data_path_clear),
        .beat            (beat_front[0]),
        .test_enable     (scan_en),
        .word            (word),
        .cfg_pilot_freq  (cfg_pilot_freq),
        .cfg_pilot_kp    (cfg_pilot_kp),
        .cfg_pilot_ki    (cfg_pilot_ki),
        .cfg_delay       (cfg_delay),
        .derotated_valid (derotated_valid),
        .out_i0          (derotated_i0),
        .out_q0          (derotated_q0),
        .out_i1          (derotated_i1),
        .out_q1          (derotated_q1),
        .status_control  (pilot_control),
        .status_filled   (filled)
    );

    // Resample, filter and steer the symbol timing
    logic        symbol_valid;
    logic [15:0] symbol_i;
    logic [15:0] symbol_q;
    logic [17:0] timing_step;

    rxfe_timing_recovery #(
        .MF_TAPS (MF_TAPS)
    ) u_timing_recovery (
        .clk             (core_clock),
        .clear           (data_path_clear),
        .token           (derotated_valid),
        .test_enable     (scan_en),
        .in_i0           (derotated_i0),
        .in_q0           (derotated_q0),
        .in_i1           (derotated_i1),
        .in_q1           (derotated_q1),
        .cfg_timing_rate (cfg_timing_rate),
        .cfg_timing_kp   (cfg_timing_kp),
        .cfg_timing_ki   (cfg_timing_ki),
        .cfg_mf_coef     (cfg_mf_coef),
        .symbol_valid    (symbol_valid),
        .symbol_i        (symbol_i),
        .symbol_q        (symbol_q),
        .status_step     (timing_step)
    );

    // Find frames, store them and send them east
    logic        tracking;
    logic [15:0] frames_sent;
    logic [15:0] frames_dropped;
    logic [15:0] midamble_misses;

    rxfe_frame_buffer u_frame_buffer (
        .clk                 (core_clock),
        .rst                 (core_reset),
        .clear               (data_path_clear),
        .test_enable         (scan_en),
        .symbol_valid        (symbol_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .cfg_sync_threshold  (cfg_sync_threshold),
        .cfg_sync_miss_limit (cfg_sync_miss_limit),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tuser        (m_axis_tuser),
        .tracking            (tracking),
        .frames_sent         (frames_sent),
        .frames_dropped      (frames_dropped),
        .midamble_misses     (midamble_misses)
    );

    // Snapshot the status for clk_cfg
    rxfe_status_snapshot u_status_snapshot (
        .clk_core               (core_clock),
        .clk_cfg                (cfg_clock),
        .cfg_reset              (cfg_reset),
        .scan_mode              (scan_mode),
        .tracking               (tracking),
        .fifo_live              (fifo_live),
        .filled                 (filled),
        .lost_words             (lost_words),
        .frames_sent            (frames_sent),
        .frames_dropped         (frames_dropped),
        .midamble_misses        (midamble_misses),
        .pilot_control          (pilot_control),
        .timing_step            (timing_step),
        .status_tracking        (status_tracking),
        .status_fifo_live       (status_fifo_live),
        .status_filled          (status_filled),
        .status_lost_words      (status_lost_words),
        .status_frames_sent     (status_frames_sent),
        .status_frames_dropped  (status_frames_dropped),
        .status_midamble_misses (status_midamble_misses),
        .status_pilot_control   (status_pilot_control),
        .status_timing_step     (status_timing_step)
    );

    // Scan chains are stitched in the layout
    assign scan_out = '0;

endmodule
