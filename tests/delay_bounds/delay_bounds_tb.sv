// Delay line bounds bench

`timescale 1ns / 1ps

module delay_bounds_tb;

    // A token starts on the edge of the model's leaving beat, and its word is in delayed_word
    // from the third edge after it, behind the SRAM's input flops, its read and the output
    // register, whatever beats follow.
    localparam int LAG_CYCLES = 3;
    localparam int MAX_WORDS = 4096;
    localparam logic [7:0] REG_DELAY = 8'h10;
    localparam logic [7:0] REG_STATUS = 8'hC0;

    logic        adc_dclk = 1'b0;
    logic        clk_core = 1'b0;
    logic        clk_cfg = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic [31:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic [7:0]  s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = 4'hF;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic [7:0]  s_axil_araddr = '0;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b0;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic [15:0] scan_out;

    // Clocks, with clk_cfg rising on every other clk_core rising edge
    // Both core clocks change in one process, so that no delta cycle separates their edges.
    initial begin
        forever begin
            #0.5;
            clk_core = 1'b1;
            clk_cfg = !clk_cfg;
            #0.5;
            clk_core = 1'b0;
        end
    end

    always #0.5555 adc_dclk = !adc_dclk;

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
        .m_axis_tready  (1'b1),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tuser   (m_axis_tuser),
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message, input bit summary = 1'b0);
        errors++;
        if (errors <= 20 || summary) begin
            $display("BENCH FAIL at %0t ps: %s", $time, message);
        end
    endtask

    // AXI4-Lite transfers
    // Handshakes are sampled at the falling edge of clk_cfg, which gives the values that the
    // next rising edge sees whatever order the simulator runs the processes of that edge in.
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        bit address_done;
        bit data_done;
        bit response_done;
        @(posedge clk_cfg);
        #0.6;
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(negedge clk_cfg);
            address_done = s_axil_awvalid && s_axil_awready;
            data_done = s_axil_wvalid && s_axil_wready;
            response_done = s_axil_bvalid;
            if (response_done && s_axil_bresp != 2'b00) begin
                fail($sformatf("write of 0x%02h gave bresp %0d", address, s_axil_bresp));
            end
            @(posedge clk_cfg);
            #0.6;
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
            if (response_done) begin
                s_axil_bready = 1'b0;
                return;
            end
        end
        fail($sformatf("write of 0x%02h got no response", address));
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        bit address_done;
        bit response_done;
        data = '0;
        @(posedge clk_cfg);
        #0.6;
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
        for (int cycle = 0; cycle < 64; cycle++) begin
            @(negedge clk_cfg);
            address_done = s_axil_arvalid && s_axil_arready;
            response_done = s_axil_rvalid;
            if (response_done) begin
                data = s_axil_rdata;
                if (s_axil_rresp != 2'b00) begin
                    fail($sformatf("read of 0x%02h gave rresp %0d", address, s_axil_rresp));
                end
            end
            @(posedge clk_cfg);
            #0.6;
            if (address_done) s_axil_arvalid = 1'b0;
            if (response_done) begin
                s_axil_rready = 1'b0;
                return;
            end
        end
        fail($sformatf("read of 0x%02h got no response", address));
    endtask

    // Words and the model's delayed stream
    logic [31:0] words [MAX_WORDS];
    logic [63:0] expected [MAX_WORDS];
    int word_count = 0;
    int expected_count = 0;
    int delay_value = 200;

    // Check the delay line's input on every beat edge and its output on the third edge after
    // each token's start
    int beats_in = 0;
    int beats_out = 0;
    bit start_valid [LAG_CYCLES];
    int start_beat [LAG_CYCLES];

    always @(posedge clk_core) begin
        if (start_valid[LAG_CYCLES-1]) begin
            if (beats_out >= expected_count) begin
                fail($sformatf("delayed beat %0d is beyond the model's %0d", beats_out, expected_count));
            end else if (start_beat[LAG_CYCLES-1] != int'(expected[beats_out][63:32])
                         || dut.u_pilot_path.u_delay_line.delayed_word != expected[beats_out][31:0]) begin
                fail($sformatf("delayed beat %0d left as 0x%08h with beat %0d entering, model 0x%08h with beat %0d",
                               beats_out, dut.u_pilot_path.u_delay_line.delayed_word, start_beat[LAG_CYCLES-1],
                               expected[beats_out][31:0], expected[beats_out][63:32]));
            end
            beats_out++;
        end
        for (int stage = LAG_CYCLES - 1; stage > 0; stage--) begin
            start_valid[stage] = start_valid[stage-1];
            start_beat[stage] = start_beat[stage-1];
        end
        start_valid[0] = dut.u_pilot_path.u_delay_line.delayed_start;
        start_beat[0] = beats_in;
        if (dut.u_pilot_path.u_delay_line.beat && !dut.u_pilot_path.u_delay_line.clear) begin
            if (beats_in >= word_count) begin
                fail($sformatf("beat %0d entered after the last word", beats_in));
            end else if (dut.u_pilot_path.u_delay_line.word != words[beats_in]) begin
                fail($sformatf("beat %0d entered as 0x%08h, word 0x%08h was sent", beats_in,
                               dut.u_pilot_path.u_delay_line.word, words[beats_in]));
            end
            beats_in++;
        end
    end

    // Drive the words, one per adc_dclk cycle
    bit streaming = 1'b0;
    int sent = 0;

    always @(posedge adc_dclk) begin
        if (streaming && sent < word_count) begin
            adc_valid <= 1'b1;
            adc_data <= words[sent];
            sent <= sent + 1;
        end else begin
            adc_valid <= 1'b0;
        end
    end

    initial begin
        string words_file;
        string expected_file;
        logic [31:0] data;

        if (!$value$plusargs("words=%s", words_file) || !$value$plusargs("expected=%s", expected_file)
                || !$value$plusargs("delay=%d", delay_value) || !$value$plusargs("word_count=%d", word_count)
                || !$value$plusargs("expected_count=%d", expected_count)) begin
            $display("BENCH FAIL: +words, +expected, +delay, +word_count and +expected_count are needed");
            $finish;
        end
        if (word_count > MAX_WORDS || expected_count > MAX_WORDS) begin
            fail($sformatf("more than %0d words", MAX_WORDS));
            word_count = 0;
            expected_count = 0;
        end
        $readmemh(words_file, words, 0, word_count - 1);
        $readmemh(expected_file, expected, 0, expected_count - 1);
        $display("delay_bounds_tb: DELAY %0d, %0d words, model delays %0d of them", delay_value,
                 word_count, expected_count);
        if (word_count == 0 || expected_count == 0) begin
            fail("no words or no model output read");
        end

        // Write DELAY with the core in reset
        repeat (8) @(posedge clk_cfg);
        cfg_rst_n = 1'b1;
        adc_rst_n = 1'b1;
        repeat (8) @(posedge clk_cfg);
        axi_write(REG_DELAY, 32'(delay_value));
        axi_read(REG_DELAY, data);
        $display("DELAY written as %0d, reads %0d", delay_value, data);
        if (data != (32'(delay_value) & 32'h3FF)) begin
            fail($sformatf("DELAY reads %0d after a write of %0d", data, delay_value));
        end

        // Leave reset and wait for the FIFO
        @(posedge clk_core);
        core_rst_n = 1'b1;
        data = '0;
        for (int poll = 0; poll < 100 && !data[1]; poll++) begin
            axi_read(REG_STATUS, data);
        end
        if (!data[1]) begin
            fail("the FIFO never went live");
        end
        if (data[2]) begin
            fail("STATUS shows the delay line filled before any beat");
        end

        // Send the words and let the last beats through
        streaming = 1'b1;
        wait (sent == word_count);
        repeat (400) @(posedge clk_core);
        axi_read(REG_STATUS, data);
        $display("%0d beats entered, %0d left, STATUS 0x%08h", beats_in, beats_out, data);
        if (beats_in != word_count) begin
            fail($sformatf("%0d beats entered for %0d words", beats_in, word_count), 1'b1);
        end
        if (beats_out != expected_count) begin
            fail($sformatf("%0d delayed beats left, the model gives %0d", beats_out, expected_count), 1'b1);
        end
        if (!data[2]) begin
            fail("STATUS does not show the delay line filled", 1'b1);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100us;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
