// Pilot-tone receive front end

module rxfe #(
    parameter int MF_TAPS = 13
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

endmodule
