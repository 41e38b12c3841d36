// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int MAX_CYCLES = 1 << 16;
    localparam int REPORT_LIMIT = 4;

    logic        scan_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    logic [15:0] stimulus [MAX_CYCLES];
    logic [15:0] expected [MAX_CYCLES];
    logic [15:0] compare [MAX_CYCLES];
    int          compared [CHAINS];
    int          mismatched [CHAINS];
    int          unknown [CHAINS];
    int          cycles;

    rxfe dut (
        .adc_dclk       (1'b0),
        .adc_rst_n      (1'b1),
        .adc_data       (32'h0),
        .adc_valid      (1'b0),
        .clk_core       (1'b0),
        .core_rst_n     (1'b1),
        .clk_cfg        (1'b0),
        .cfg_rst_n      (1'b1),
        .s_axil_awaddr  (8'h0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'h0),
        .s_axil_wstrb   (4'h0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (8'h0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .m_axis_tdata   (),
        .m_axis_tvalid  (),
        .m_axis_tready  (1'b0),
        .m_axis_tlast   (),
        .m_axis_tuser   (),
        .scan_clk       (scan_clk),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    initial begin
        string build;
        int    handle;

        if (!$value$plusargs("build=%s", build)) begin
            $display("ERROR no +build=FOLDER given");
            $finish;
        end
        handle = $fopen({build, "/cycles.txt"}, "r");
        if (handle == 0 || $fscanf(handle, "%d", cycles) != 1 || cycles > MAX_CYCLES) begin
            $display("ERROR cannot read %s/cycles.txt", build);
            $finish;
        end
        $fclose(handle);
        $readmemh({build, "/stimulus.hex"}, stimulus, 0, cycles - 1);
        $readmemh({build, "/expected.hex"}, expected, 0, cycles - 1);
        $readmemh({build, "/compare.hex"}, compare, 0, cycles - 1);
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared[chain] = 0;
            mismatched[chain] = 0;
            unknown[chain] = 0;
        end
        $display("Shifting %0d cycles of scan_clk at 10 ns", cycles);
        $fflush;

        // Drive at the falling edge and sample 1 ns before the rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = stimulus[cycle];
            #4;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (compare[cycle][chain]) begin
                    compared[chain]++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown[chain]++;
                        if (unknown[chain] + mismatched[chain] <= REPORT_LIMIT)
                            $display("  chain %0d cycle %0d: scan_out is %b", chain, cycle,
                                     scan_out[chain]);
                    end else if (scan_out[chain] !== expected[cycle][chain]) begin
                        mismatched[chain]++;
                        if (unknown[chain] + mismatched[chain] <= REPORT_LIMIT)
                            $display("  chain %0d cycle %0d: scan_out is %b, expected %b", chain,
                                     cycle, scan_out[chain], expected[cycle][chain]);
                    end
                end
            end
            #1 scan_clk = 1'b1;
            #5 scan_clk = 1'b0;
            if (cycle % 100 == 99) begin
                $display("  %0d of %0d cycles shifted", cycle + 1, cycles);
                $fflush;
            end
        end

        for (int chain = 0; chain < CHAINS; chain++)
            $display("RESULT chain %0d compared %0d mismatched %0d unknown %0d", chain,
                     compared[chain], mismatched[chain], unknown[chain]);
        $display("SHIFT DONE");
        $finish;
    end

endmodule
