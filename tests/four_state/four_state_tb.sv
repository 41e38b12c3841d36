// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam int CHECK_DELAY = 8;
    localparam int ADC_WORDS = 64;
    localparam int TRAFFIC_CYCLES = 300;
    localparam int OUTPUTS = 12;
    localparam logic [31:0] ID_VALUE = 32'h5258_4645;

    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        adc_dclk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [31:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic [7:0]  s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_bready = 1'b1;
    logic [7:0]  s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_rready = 1'b0;
    logic        m_axis_tready = 1'b1;

    wire         s_axil_awready;
    wire         s_axil_wready;
    wire  [1:0]  s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire  [31:0] s_axil_rdata;
    wire  [1:0]  s_axil_rresp;
    wire         s_axil_rvalid;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         m_axis_tuser;
    wire  [15:0] scan_out;

    rxfe dut (
        .adc_dclk       (adc_dclk),
        .adc_rst_n      (adc_rst_n),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .clk_core       (clk_core),
        .core_rst_n     (core_rst_n),
        .clk_cfg        (clk_cfg),
        .cfg_rst_n      (cfg_rst_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'h0),
        .scan_out       (scan_out)
    );

    // Clocks
    // clk_cfg toggles on every clk_core rising edge, so its rising edges fall on clk_core's.
    always begin
        #0.5;
        clk_core = 1'b1;
        clk_cfg = !clk_cfg;
        #0.5;
        clk_core = 1'b0;
    end

    always begin
        #0.555 adc_dclk = 1'b1;
        #0.556 adc_dclk = 1'b0;
    end

    // Control outputs
    string names [OUTPUTS] = '{
        "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "s_axil_awready", "s_axil_wready",
        "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid", "s_axil_rresp",
        "scan_out", "s_axil_rdata (at rvalid)"
    };
    logic [15:0] values [OUTPUTS];
    int          samples [OUTPUTS];
    int          unknowns [OUTPUTS];
    realtime     first_unknown [OUTPUTS];
    logic        checking = 1'b0;

    always_comb begin
        values[0] = {15'h0, m_axis_tvalid};
        values[1] = {15'h0, m_axis_tlast};
        values[2] = {15'h0, m_axis_tuser};
        values[3] = {15'h0, s_axil_awready};
        values[4] = {15'h0, s_axil_wready};
        values[5] = {15'h0, s_axil_bvalid};
        values[6] = {14'h0, s_axil_bresp};
        values[7] = {15'h0, s_axil_arready};
        values[8] = {15'h0, s_axil_rvalid};
        values[9] = {14'h0, s_axil_rresp};
        values[10] = scan_out;
        values[11] = s_axil_rvalid === 1'b1 ? s_axil_rdata[15:0] ^ s_axil_rdata[31:16] : 16'h0;
    end

    // Sample in the middle of every clk_core cycle
    always @(negedge clk_core) begin
        if (checking) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                samples[index]++;
                if ($isunknown(values[index])) begin
                    if (unknowns[index] == 0)
                        first_unknown[index] = $realtime;
                    unknowns[index]++;
                end
            end
        end
    end

    task automatic wait_core(input int cycles);
        repeat (cycles) @(negedge clk_core);
    endtask

    initial begin
        logic [31:0] read_data;
        int          failures;
        int          id_ok;

        for (int index = 0; index < OUTPUTS; index++) begin
            samples[index] = 0;
            unknowns[index] = 0;
            first_unknown[index] = 0.0;
        end

        // Hold every reset past its minimum length
        $display("Resets asserted");
        wait_core(20);
        @(negedge clk_cfg);
        cfg_rst_n = 1'b1;
        @(negedge adc_dclk);
        adc_rst_n = 1'b1;
        wait_core(4);
        core_rst_n = 1'b1;
        $display("Resets released at %0.3f ns, checks start %0d clk_core cycles later",
                 $realtime, CHECK_DELAY);
        wait_core(CHECK_DELAY);
        checking = 1'b1;

        // Read ID over AXI4-Lite
        @(negedge clk_cfg);
        s_axil_araddr = 8'h00;
        s_axil_arvalid = 1'b1;
        do @(posedge clk_cfg); while (s_axil_arready !== 1'b1);
        @(negedge clk_cfg);
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        while (s_axil_rvalid !== 1'b1) @(negedge clk_cfg);
        read_data = s_axil_rdata;
        @(negedge clk_cfg);
        s_axil_rready = 1'b0;
        id_ok = read_data === ID_VALUE;
        $display("ID read returned %h at %0.3f ns", read_data, $realtime);

        // Send a burst of ADC words
        $display("Sending %0d ADC words", ADC_WORDS);
        for (int word = 0; word < ADC_WORDS; word++) begin
            @(negedge adc_dclk);
            adc_valid = 1'b1;
            adc_data = {word[7:0] ^ 8'h5A, 8'(3 * word), 8'(-word), word[7:0]};
        end
        @(negedge adc_dclk);
        adc_valid = 1'b0;
        adc_data = '0;
        wait_core(TRAFFIC_CYCLES);

        // Report
        failures = 0;
        $display("");
        $display("%-26s %8s %8s %14s  %s", "output", "samples", "unknown", "first unknown",
                 "result");
        for (int index = 0; index < OUTPUTS; index++) begin
            logic passed;
            passed = samples[index] > 0 && unknowns[index] == 0;
            failures += !passed;
            if (unknowns[index] > 0)
                $display("%-26s %8d %8d %11.3f ns  FAIL", names[index], samples[index],
                         unknowns[index], first_unknown[index]);
            else
                $display("%-26s %8d %8d %14s  %s", names[index], samples[index], 0, "-",
                         passed ? "PASS" : "FAIL");
        end
        failures += !id_ok;
        $display("%-26s %8s %8s %14h  %s", "ID value", "1", "-", read_data,
                 id_ok ? "PASS" : "FAIL");
        $display("");
        $display("%0d passed, %0d failed", OUTPUTS + 1 - failures, failures);
        $finish;
    end

    initial begin
        #100000;
        $display("ERROR time limit reached");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
