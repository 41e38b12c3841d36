// Top-level testbench

`timescale 1ns / 1ps

module rxfe_tb;

    localparam int FRAME_WORDS = 2050;
    localparam int SYMBOLS_PER_FRAME = 2048;
    localparam int MAX_WORDS = 1 << 18;
    localparam int MAX_STREAM = 1 << 17;
    localparam int MAX_CONFIG = 256;
    localparam int STATUS_ENTRIES = 5;
    localparam int STEP_ENTRIES = 16;
    localparam int MAX_OUTAGES = 16;
    localparam int ERROR_LIMIT = 40;
    localparam real SCAN_PERIOD_NS = 10.0;

    // Register map
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h04;
    localparam logic [7:0] REG_PILOT_FREQ = 8'h08;
    localparam logic [7:0] REG_PILOT_GAIN = 8'h0C;
    localparam logic [7:0] REG_DELAY = 8'h10;
    localparam logic [7:0] REG_TIMING_GAIN = 8'h14;
    localparam logic [7:0] REG_TIMING_RATE = 8'h18;
    localparam logic [7:0] REG_SYNC = 8'h1C;
    localparam logic [7:0] REG_MF_COEF = 8'h40;
    localparam logic [7:0] REG_STATUS = 8'hC0;
    localparam logic [7:0] REG_LOST_WORDS = 8'hC4;
    localparam logic [7:0] REG_FRAMES_SENT = 8'hC8;
    localparam logic [7:0] REG_FRAMES_DROPPED = 8'hCC;
    localparam logic [7:0] REG_MIDAMBLE_MISSES = 8'hD0;
    localparam logic [7:0] REG_PILOT_CONTROL = 8'hD4;
    localparam logic [7:0] REG_TIMING_STEP = 8'hD8;

    localparam logic [31:0] ID_VALUE = 32'h5258_4645;
    localparam logic [31:0] RATE_RESET = 32'h0001_8000;
    localparam logic [31:0] PILOT_GAIN_RESET = 32'h0000_0F0A;
    localparam logic [31:0] DELAY_RESET = 32'd200;
    localparam logic [31:0] TIMING_GAIN_RESET = 32'h0000_0D07;

    // Monitor, driver and reset selections
    localparam int MON_OFF = 0;
    localparam int MON_EXACT = 1;
    localparam int MON_FORBID = 2;
    localparam int MON_FRAMES = 3;
    localparam int MON_RECORD = 4;

    localparam int ADC_IDLE = 0;
    localparam int ADC_WORDS = 1;
    localparam int ADC_RANDOM = 2;
    localparam int ADC_RANDOM_GAPS = 3;
    localparam int ADC_RANDOM_WORDS = 4;

    localparam int TREADY_HIGH = 0;
    localparam int TREADY_LOW = 1;
    localparam int TREADY_RANDOM = 2;

    localparam int RESET_CORE = 1;
    localparam int RESET_CFG = 2;
    localparam int RESET_ADC = 4;
    localparam int RESET_ALL = 7;

    // Ports
    logic        adc_dclk = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [31:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        clk_core = 1'b0;
    logic        core_rst_n = 1'b0;
    logic [31:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tready = 1'b1;
    logic        m_axis_tlast;
    logic        m_axis_tuser;
    logic        clk_cfg = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic [7:0]  s_axil_awaddr = '0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata = '0;
    logic [3:0]  s_axil_wstrb = '0;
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
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    rxfe dut (.*);

    // Clocks that the bench runs on
    // Each is set in the same step as the port that clocks the DUT, functional or scan_clk, so that
    // sampling and driving keep their place against the DUT's edges.
    logic        core_clock = 1'b0;
    logic        cfg_clock = 1'b0;
    logic        adc_clock = 1'b0;

    // Run settings
    string test_name = "workload";
    string scenario = "";
    string cases_dir = "tests/cases";
    int seed = 1;
    real period_ns = 1.0;
    real cfg_period_ns = 2.0;
    real adc_period_ns = 1.111;
    real core_drive_ns = 0.2;
    real cfg_drive_ns = 0.6;
    real adc_drive_ns = 0.333;
    real adc_phase_ns = 0.377;
    real deadline_ns = 1.0e6;
    int errors = 0;
    longint core_cycle = 0;
    bit core_clock_enable = 1'b1;
    bit adc_clock_enable = 1'b1;

    // Scenario data
    logic [32:0] adc_words [MAX_WORDS];
    logic [36:0] expected_stream [MAX_STREAM];
    logic [40:0] config_entries [MAX_CONFIG];
    logic [32:0] expected_status [STATUS_ENTRIES];
    logic [32:0] expected_steps [STEP_ENTRIES];
    int word_count = 0;
    int stream_count = 0;
    int config_count = 0;
    int frame_count = 0;
    logic [31:0] status_sent = '0;
    logic [31:0] status_dropped = '0;
    logic [31:0] status_misses = '0;
    logic [31:0] status_control = '0;
    logic [31:0] status_step = '0;

    // Errors and verdict
    function automatic void fail(input string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("[bench] ERROR at %0.3f ns: %s", $realtime, message);
        if (errors == ERROR_LIMIT) begin
            $display("[bench] error limit reached, stopping");
            $display("BENCH FAIL");
            $finish;
        end
    endfunction

    task automatic finish_run();
        check_delay_ram_enables();
        check_timing_loop();
        if (errors == 0) begin
            $display("[bench] %s finished at %0.1f ns, %0d clk_core cycles", test_name, $realtime, core_cycle);
            $display("BENCH PASS");
        end else begin
            $display("[bench] %s finished with %0d errors", test_name, errors);
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Random numbers
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // Clocks
    task automatic run_core_clocks();
        forever begin
            wait (core_clock_enable);
            #(period_ns / 2.0);
            clk_core = 1'b1;
            clk_cfg = ~clk_cfg;
            core_clock = 1'b1;
            cfg_clock = clk_cfg;
            #(period_ns / 2.0);
            clk_core = 1'b0;
            core_clock = 1'b0;
        end
    endtask

    // Keep the edge times exact on average because each delay rounds to 1 ps.
    task automatic run_adc_clock();
        real next_edge;
        forever begin
            wait (adc_clock_enable);
            next_edge = $realtime + adc_phase_ns;
            while (adc_clock_enable) begin
                #(next_edge - $realtime);
                adc_dclk = 1'b1;
                adc_clock = 1'b1;
                next_edge += adc_period_ns / 2.0;
                #(next_edge - $realtime);
                adc_dclk = 1'b0;
                adc_clock = 1'b0;
                next_edge += adc_period_ns / 2.0;
            end
        end
    endtask

    task automatic run_scan_clock();
        forever begin
            #(SCAN_PERIOD_NS / 2.0);
            scan_clk = ~scan_clk;
            if (scan_mode) begin
                core_clock = scan_clk;
                cfg_clock = scan_clk;
                adc_clock = scan_clk;
            end
        end
    endtask

    always @(posedge core_clock)
        core_cycle++;

    // Watchdog
    initial begin
        forever begin
            #1000.0;
            if ($realtime > deadline_ns) begin
                $display("[bench] ERROR: watchdog expired at %0.1f ns in %s", $realtime, test_name);
                $display("BENCH FAIL");
                $finish;
            end
        end
    end

    // ADC driver
    int adc_mode = ADC_IDLE;
    int adc_index = 0;
    int adc_end = 0;
    int adc_valid_percent = 50;
    int adc_gap_period = 0;
    int adc_spacing = 1;
    int adc_slot = 0;
    longint adc_words_driven = 0;

    always @(posedge adc_clock) begin
        #(adc_drive_ns);
        case (adc_mode)
            ADC_WORDS: begin
                adc_slot++;
                if (adc_gap_period > 0 && adc_slot % adc_gap_period == 0) begin
                    adc_valid = 1'b0;
                end else if (adc_index < adc_end && adc_slot % adc_spacing != 0) begin
                    adc_valid = 1'b0;
                end else if (adc_index < adc_end) begin
                    adc_data = adc_words[adc_index][31:0];
                    adc_valid = 1'b1;
                    adc_index++;
                    adc_words_driven++;
                end else begin
                    adc_valid = 1'b0;
                    adc_mode = ADC_IDLE;
                end
            end
            ADC_RANDOM: begin
                adc_data = random_next();
                adc_valid = 1'b1;
                adc_words_driven++;
            end
            ADC_RANDOM_GAPS: begin
                adc_data = random_next();
                adc_valid = random_range(0, 99) < adc_valid_percent;
                if (adc_valid)
                    adc_words_driven++;
            end
            ADC_RANDOM_WORDS: begin
                if (adc_index < adc_end) begin
                    adc_data = random_next();
                    adc_valid = 1'b1;
                    adc_index++;
                    adc_words_driven++;
                end else begin
                    adc_valid = 1'b0;
                    adc_mode = ADC_IDLE;
                end
            end
            default: begin
                adc_valid = 1'b0;
            end
        endcase
    end

    // Stream ready driver
    int tready_mode = TREADY_HIGH;
    int tready_percent = 60;
    int tready_hold = 0;

    always @(posedge core_clock) begin
        #(core_drive_ns);
        case (tready_mode)
            TREADY_LOW: m_axis_tready = 1'b0;
            TREADY_RANDOM: begin
                if (tready_hold <= 0) begin
                    m_axis_tready = random_range(0, 99) < tready_percent;
                    tready_hold = random_range(1, 12);
                end
                tready_hold--;
            end
            default: m_axis_tready = 1'b1;
        endcase
    end

    // Stream monitor
    int mon_mode = MON_OFF;
    int mon_index = 0;
    int mon_limit = 0;
    int mon_seq_offset = 0;
    int words_received = 0;
    int frames_received = 0;
    longint first_tlast_cycle = 0;
    longint last_tlast_cycle = 0;
    bit stall_pending = 1'b0;
    logic [33:0] stall_word = '0;
    logic [33:0] frame_words [FRAME_WORDS];
    int frame_fill = 0;
    int frames_delivered = 0;
    int next_candidate = 0;

    // Recorded stream and frame log
    localparam int MAX_LOGGED = 32;
    logic [33:0] recorded_stream [MAX_STREAM];
    int recorded_count = 0;
    int log_fill = 0;
    int log_word = 0;
    int logged_frames = 0;
    int logged_metric [MAX_LOGGED];
    int logged_word [MAX_LOGGED];

    function automatic logic [33:0] expected_word(input int index, input int seq_offset);
        logic [33:0] word;
        word = expected_stream[index][33:0];
        if (index % FRAME_WORDS == 0)
            word[15:0] = word[15:0] + 16'(seq_offset);
        return word;
    endfunction

    function automatic void match_frame();
        int found;
        logic [33:0] header;
        header = {2'b10, 16'hF5A1, 16'(frames_delivered)};
        if (frame_words[0] != header)
            fail($sformatf("delivered frame %0d: header 0 is %h, expected %h", frames_delivered, frame_words[0], header));
        found = -1;
        for (int frame = next_candidate; frame < frame_count && found < 0; frame++) begin
            bit same;
            same = 1'b1;
            for (int i = 1; i < FRAME_WORDS && same; i++)
                if (frame_words[i] != expected_stream[frame * FRAME_WORDS + i][33:0])
                    same = 1'b0;
            if (same)
                found = frame;
        end
        if (found < 0) begin
            fail($sformatf("delivered frame %0d equals no expected frame from %0d on", frames_delivered, next_candidate));
        end else begin
            $display("[bench] delivered frame %0d equals expected frame %0d", frames_delivered, found);
            next_candidate = found + 1;
        end
        frames_delivered++;
    endfunction

    // Check the frame format and log each frame's metric and the ADC word count when its header left
    function automatic void log_frame_word(input logic [33:0] word);
        if (log_fill == 0) begin
            log_word = adc_index;
            if (!word[33] || word[31:16] != 16'hF5A1)
                fail($sformatf("stream word %h where header 0 of frame %0d was due", word, logged_frames));
        end else if ((log_fill == 1) != word[33]) begin
            fail($sformatf("word %0d of frame %0d is %h, with tuser %0b", log_fill, logged_frames, word, word[33]));
        end
        if (log_fill == 1 && logged_frames < MAX_LOGGED) begin
            logged_metric[logged_frames] = int'(word[5:0]);
            logged_word[logged_frames] = log_word;
        end
        log_fill++;
        if (word[32] || log_fill == FRAME_WORDS) begin
            if (!word[32] || log_fill != FRAME_WORDS)
                fail($sformatf("frame %0d has %0d words and tlast %0b", logged_frames, log_fill, word[32]));
            else
                $display("[bench] frame %0d sent: metric %0d, header at ADC word %0d", logged_frames,
                         logged_frames < MAX_LOGGED ? logged_metric[logged_frames] : -1, log_word);
            logged_frames++;
            log_fill = 0;
        end
    endfunction

    task automatic monitor_record();
        recorded_count = 0;
        log_fill = 0;
        logged_frames = 0;
        mon_mode = MON_RECORD;
    endtask

    function automatic void accept_word(input logic [33:0] word);
        logic [33:0] expected;
        words_received++;
        if (word[32]) begin
            if (frames_received == 0)
                first_tlast_cycle = core_cycle;
            last_tlast_cycle = core_cycle;
            frames_received++;
        end
        case (mon_mode)
            MON_EXACT: begin
                if (mon_index >= mon_limit) begin
                    fail($sformatf("unexpected stream word %h after %0d expected words", word, mon_limit));
                end else begin
                    expected = expected_word(mon_index, mon_seq_offset);
                    if (word != expected)
                        fail($sformatf("stream word %0d (frame %0d, word %0d) is %h, expected %h", mon_index,
                                       mon_index / FRAME_WORDS, mon_index % FRAME_WORDS, word, expected));
                    if (word[32])
                        $display("[bench] frame %0d received", mon_index / FRAME_WORDS);
                end
                mon_index++;
            end
            MON_FORBID: begin
                fail($sformatf("stream word %h where no frame may leave", word));
            end
            MON_RECORD: begin
                if (recorded_count < MAX_STREAM)
                    recorded_stream[recorded_count] = word;
                recorded_count++;
                log_frame_word(word);
            end
            MON_FRAMES: begin
                if (frame_fill < FRAME_WORDS)
                    frame_words[frame_fill] = word;
                frame_fill++;
                if (word[32] || frame_fill == FRAME_WORDS) begin
                    if (!word[32] || frame_fill != FRAME_WORDS)
                        fail($sformatf("delivered frame %0d has %0d words and tlast %0b", frames_delivered, frame_fill, word[32]));
                    else
                        match_frame();
                    frame_fill = 0;
                end
            end
            default: begin
            end
        endcase
    endfunction

    always @(posedge core_clock) begin
        logic [33:0] word;
        word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (mon_mode == MON_OFF || !core_rst_n) begin
            stall_pending = 1'b0;
        end else begin
            // Check that a stalled word holds still
            if (stall_pending && (!m_axis_tvalid || word != stall_word))
                fail($sformatf("stream word changed from %h to %h (tvalid %0b) while stalled", stall_word, word, m_axis_tvalid));
            stall_pending = m_axis_tvalid && !m_axis_tready;
            stall_word = word;
            if (m_axis_tvalid && m_axis_tready)
                accept_word(word);
        end
    end

    task automatic monitor_exact(input int seq_offset, input int limit);
        mon_index = 0;
        mon_limit = limit;
        mon_seq_offset = seq_offset;
        mon_mode = MON_EXACT;
    endtask

    // Scenario files
    task automatic load_scenario(input string name);
        string directory;
        directory = {cases_dir, "/", name, "/"};
        for (int i = 0; i < MAX_WORDS; i++)
            adc_words[i] = 33'h1_0000_0000;
        for (int i = 0; i < MAX_STREAM; i++)
            expected_stream[i] = 37'h10_0000_0000;
        for (int i = 0; i < MAX_CONFIG; i++)
            config_entries[i] = 41'h100_0000_0000;
        for (int i = 0; i < STATUS_ENTRIES; i++)
            expected_status[i] = 33'h1_0000_0000;

        $readmemh({directory, "adc_words.hex"}, adc_words);
        $readmemh({directory, "expected_stream.hex"}, expected_stream);
        $readmemh({directory, "config.hex"}, config_entries);
        $readmemh({directory, "expected_status.hex"}, expected_status);
        for (int i = 0; i < STEP_ENTRIES; i++)
            expected_steps[i] = 33'h1_0000_0000;
        $readmemh({directory, "expected_steps.hex"}, expected_steps);
        for (int i = 0; i < STEP_ENTRIES; i++)
            if (expected_steps[i][32])
                fail($sformatf("scenario %s: expected_steps.hex has fewer than %0d lines", name, STEP_ENTRIES));

        word_count = 0;
        while (word_count < MAX_WORDS && !adc_words[word_count][32])
            word_count++;
        stream_count = 0;
        while (stream_count < MAX_STREAM && !expected_stream[stream_count][36])
            stream_count++;
        config_count = 0;
        while (config_count < MAX_CONFIG && !config_entries[config_count][40])
            config_count++;
        frame_count = stream_count / FRAME_WORDS;
        for (int i = 0; i < STATUS_ENTRIES; i++)
            if (expected_status[i][32])
                fail($sformatf("scenario %s: expected_status.hex has fewer than %0d lines", name, STATUS_ENTRIES));
        status_sent = expected_status[0][31:0];
        status_dropped = expected_status[1][31:0];
        status_misses = expected_status[2][31:0];
        status_control = expected_status[3][31:0];
        status_step = expected_status[4][31:0];

        if (word_count == 0)
            fail($sformatf("scenario %s has no ADC words", name));
        if (stream_count % FRAME_WORDS != 0)
            fail($sformatf("scenario %s: expected stream of %0d words is not whole frames", name, stream_count));
        $display("[bench] scenario %s: %0d ADC words, %0d configuration writes, %0d expected frames", directory,
                 word_count, config_count, frame_count);

        // Allow the run about three times the time that its words take
        deadline_ns = $realtime + 3.0 * word_count * adc_period_ns + 200000.0;
    endtask

    // AXI4-Lite master
    task automatic cfg_align();
        @(posedge cfg_clock);
        #(cfg_drive_ns);
    endtask

    // Sample the handshakes at an edge, and drop the accepted valids at the next drive point
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    bit read_taken = 1'b0;

    task automatic cfg_edge();
        @(posedge cfg_clock);
        address_taken = s_axil_awvalid && s_axil_awready;
        data_taken = s_axil_wvalid && s_axil_wready;
        read_taken = s_axil_arvalid && s_axil_arready;
    endtask

    task automatic cfg_drive();
        #(cfg_drive_ns);
        if (address_taken)
            s_axil_awvalid = 1'b0;
        if (data_taken)
            s_axil_wvalid = 1'b0;
        if (read_taken)
            s_axil_arvalid = 1'b0;
    endtask

    task automatic axi_write_start(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
        s_axil_bready = 1'b1;
    endtask

    task automatic axi_write_finish(input logic [7:0] address);
        bit response_done;
        int cycles;
        response_done = 1'b0;
        cycles = 0;
        while (!response_done) begin
            cfg_edge();
            if (s_axil_bvalid && s_axil_bready) begin
                response_done = 1'b1;
                if (s_axil_bresp != 2'b00)
                    fail($sformatf("write to %h: bresp %0d", address, s_axil_bresp));
            end
            cycles++;
            cfg_drive();
            if (cycles > 64 && !response_done) begin
                fail($sformatf("write to %h got no response", address));
                break;
            end
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
    endtask

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        cfg_align();
        axi_write_start(address, data, strobe);
        axi_write_finish(address);
    endtask

    task automatic axi_read_start(input logic [7:0] address);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
    endtask

    task automatic axi_read_finish(input logic [7:0] address, output logic [31:0] data);
        bit response_done;
        int cycles;
        response_done = 1'b0;
        cycles = 0;
        data = '0;
        while (!response_done) begin
            cfg_edge();
            if (s_axil_rvalid && s_axil_rready) begin
                response_done = 1'b1;
                data = s_axil_rdata;
                if (s_axil_rresp != 2'b00)
                    fail($sformatf("read of %h: rresp %0d", address, s_axil_rresp));
            end
            cycles++;
            cfg_drive();
            if (cycles > 64 && !response_done) begin
                fail($sformatf("read of %h got no response", address));
                break;
            end
        end
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        cfg_align();
        axi_read_start(address);
        axi_read_finish(address, data);
    endtask

    task automatic check_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                  input string name);
        logic [31:0] data;
        axi_read(address, data);
        if ((data & mask) != (expected & mask))
            fail($sformatf("%s (%h) reads %h, expected %h under mask %h", name, address, data, expected, mask));
    endtask

    task automatic axi_idle();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    endtask

    // Resets
    task automatic check_cfg_ports_idle(input string when);
        if (s_axil_awready || s_axil_wready || s_axil_arready)
            fail($sformatf("AXI4-Lite ready high %s (awready %0b wready %0b arready %0b)", when,
                           s_axil_awready, s_axil_wready, s_axil_arready));
        if (s_axil_bvalid || s_axil_rvalid)
            fail($sformatf("AXI4-Lite response pending %s", when));
    endtask

    task automatic release_after_minimum(input int resets);
        fork
            begin
                if ((resets & RESET_CORE) != 0) begin
                    repeat (4) @(posedge core_clock);
                    #(core_drive_ns);
                    core_rst_n = 1'b1;
                end
            end
            begin
                if ((resets & RESET_CFG) != 0) begin
                    repeat (4) @(posedge cfg_clock);
                    #(cfg_drive_ns);
                    cfg_rst_n = 1'b1;
                end
            end
            begin
                if ((resets & RESET_ADC) != 0) begin
                    repeat (4) @(posedge adc_clock);
                    #(adc_drive_ns);
                    adc_rst_n = 1'b1;
                end
            end
        join
    endtask

    // Assert resets together at the current time and release each after its minimum length
    task automatic pulse_resets(input int resets);
        if ((resets & RESET_CORE) != 0)
            core_rst_n = 1'b0;
        if ((resets & RESET_CFG) != 0) begin
            cfg_rst_n = 1'b0;
            axi_idle();
        end
        if ((resets & RESET_ADC) != 0)
            adc_rst_n = 1'b0;
        release_after_minimum(resets);
    endtask

    task automatic core_reset_pulse();
        @(posedge core_clock);
        #(core_drive_ns);
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clock);
        if (m_axis_tvalid)
            fail("m_axis_tvalid high in the last cycle of the core reset");
        #(core_drive_ns);
        core_rst_n = 1'b1;

        // Check that the port stays closed while the synchroniser releases
        repeat (2) begin
            @(posedge core_clock);
            if (m_axis_tvalid)
                fail("m_axis_tvalid high while the core reset synchroniser is asserted");
        end
    endtask

    task automatic adc_reset_pulse();
        @(posedge adc_clock);
        #(adc_drive_ns);
        adc_rst_n = 1'b0;
        repeat (4) @(posedge adc_clock);
        #(adc_drive_ns);
        adc_rst_n = 1'b1;
    endtask

    // Pulse cfg_rst_n and start a write or a read in the first clk_cfg cycle after it
    task automatic cfg_reset_with_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                         output logic [31:0] read_data);
        read_data = '0;
        cfg_align();
        cfg_rst_n = 1'b0;
        axi_idle();
        repeat (4) @(posedge cfg_clock);
        check_cfg_ports_idle("in the last cycle of the cfg reset");
        #(cfg_drive_ns);
        cfg_rst_n = 1'b1;
        if (write)
            axi_write_start(address, data, 4'hF);
        else
            axi_read_start(address);
        repeat (2) begin
            @(posedge cfg_clock);
            check_cfg_ports_idle("while the cfg reset synchroniser is asserted");
            #(cfg_drive_ns);
        end
        if (write)
            axi_write_finish(address);
        else
            axi_read_finish(address, read_data);
    endtask

    task automatic power_up();
        mon_mode = MON_OFF;
        axi_idle();
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        release_after_minimum(RESET_ALL);
        arm_delay_ram_check();
        $display("[bench] resets released at %0.3f ns", $realtime);
        mon_mode = MON_FORBID;
        wait_fifo_live();
    endtask

    task automatic wait_fifo_live();
        logic [31:0] status;
        int polls;
        polls = 0;
        status = '0;
        while (status[1] == 1'b0) begin
            axi_read(REG_STATUS, status);
            polls++;
            if (polls > 100) begin
                fail("STATUS never shows the FIFO live");
                break;
            end
        end
    endtask

    // Scenario traffic
    task automatic apply_config();
        for (int i = 0; i < config_count; i++)
            axi_write(config_entries[i][39:32], config_entries[i][31:0]);
        axi_write(REG_CONTROL, 32'h1);
        $display("[bench] %0d configuration writes applied and committed", config_count);
        repeat (16) @(posedge core_clock);
    endtask

    task automatic send_words(input int first, input int last);
        adc_index = first;
        adc_end = last;
        adc_mode = ADC_WORDS;
    endtask

    task automatic wait_words_sent();
        wait (adc_mode == ADC_IDLE);
        repeat (2) @(posedge adc_clock);
    endtask

    task automatic wait_stream_drained();
        int cycles;
        cycles = 0;
        while (mon_index < mon_limit && cycles < 20000) begin
            repeat (10) @(posedge core_clock);
            cycles += 10;
        end
        if (mon_index < mon_limit)
            fail($sformatf("stream stopped after %0d of %0d expected words", mon_index, mon_limit));

        // Leave time for any extra frame and for the status snapshot
        repeat (1000) @(posedge core_clock);
        if (mon_mode == MON_EXACT && mon_index != mon_limit)
            fail($sformatf("received %0d stream words, expected %0d", mon_index, mon_limit));
        $display("[bench] %0d stream words received", mon_index);
    endtask

    task automatic compare_status(input logic [7:0] address, input string name, input logic [31:0] expected);
        logic [31:0] data;
        axi_read(address, data);
        $display("[bench] %s %0d (0x%h), expected %0d (0x%h)", name, data, data, expected, expected);
        if (data != expected)
            fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    // Compare the step of the last delayed beat, which every token has passed once the words stop
    task automatic compare_step();
        logic [31:0] data;
        axi_read(REG_TIMING_STEP, data);
        $display("[bench] TIMING_STEP 0x%h, expected 0x%h", data, expected_steps[STEP_ENTRIES-1][31:0]);
        if (data != expected_steps[STEP_ENTRIES-1][31:0])
            fail($sformatf("TIMING_STEP reads %h, expected the last step %h", data, expected_steps[STEP_ENTRIES-1][31:0]));
    endtask

    task automatic check_status(input int sent_extra, input int dropped_extra);
        logic [31:0] status;
        compare_status(REG_FRAMES_SENT, "FRAMES_SENT", status_sent + sent_extra);
        compare_status(REG_FRAMES_DROPPED, "FRAMES_DROPPED", status_dropped + dropped_extra);
        compare_status(REG_MIDAMBLE_MISSES, "MIDAMBLE_MISSES", status_misses);
        compare_status(REG_PILOT_CONTROL, "PILOT_CONTROL", status_control);
        compare_step();
        compare_status(REG_LOST_WORDS, "LOST_WORDS", 32'h0);
        axi_read(REG_STATUS, status);
        if (status[2:1] != 2'b11)
            fail($sformatf("STATUS %h: FIFO live and delay line filled must both be set", status));
    endtask

    // Send the whole scenario from its first word and compare every stream word
    task automatic run_scenario(input int seq_offset);
        monitor_exact(seq_offset, stream_count);
        $display("[bench] sending %0d ADC words", word_count);
        send_words(0, word_count);
        wait_words_sent();
        wait_stream_drained();
    endtask

    task automatic start_scenario(input string name);
        load_scenario(name);
        power_up();
        apply_config();
    endtask

    // Runs
    task automatic test_workload();
        real figure;
        start_scenario(scenario == "" ? "workload" : scenario);
        run_scenario(0);
        check_status(0, 0);
        if (frames_received < 2) begin
            fail("the workload gives fewer than two frames, so no throughput figure");
        end else begin
            figure = real'((frames_received - 1) * SYMBOLS_PER_FRAME) / real'(last_tlast_cycle - first_tlast_cycle);
            $display("[bench] %0d symbols in %0d clk_core cycles between the first and the last tlast",
                     (frames_received - 1) * SYMBOLS_PER_FRAME, last_tlast_cycle - first_tlast_cycle);
            $display("FIGURE symbols_per_cycle %s", $sformatf("%.3f", figure));
        end
    endtask

    task automatic test_scenario();
        start_scenario(scenario);
        run_scenario(0);
        check_status(0, 0);
    endtask

    task automatic test_reset_core();
        start_scenario(scenario == "" ? "short" : scenario);

        // Reset in the middle of the first frame's burst
        monitor_exact(0, stream_count);
        send_words(0, word_count);
        wait (mon_index >= 1000 || adc_mode == ADC_IDLE);
        if (mon_index < 1000)
            fail("the scenario ended before the first frame left");
        $display("[bench] core reset %0d words into the first frame, traffic continues", mon_index);
        core_reset_pulse();
        mon_mode = MON_FORBID;

        // Check that nothing stale leaves while traffic runs on
        repeat (2500) @(posedge core_clock);
        if (adc_mode == ADC_IDLE)
            $display("[bench] note: the scenario ended during the check after the first core reset");

        // Reset again in traffic, then restart from the first word
        $display("[bench] second core reset, traffic stops when it ends");
        @(posedge core_clock);
        #(core_drive_ns);
        core_rst_n = 1'b0;
        adc_mode = ADC_RANDOM;
        repeat (4) @(posedge core_clock);
        #(core_drive_ns);
        core_rst_n = 1'b1;
        adc_mode = ADC_IDLE;
        adc_valid = 1'b0;
        repeat (200) @(posedge core_clock);
        wait_fifo_live();
        run_scenario(0);
        check_status(0, 0);
    endtask

    task automatic test_reset_adc();
        logic [31:0] data;
        start_scenario(scenario == "" ? "short" : scenario);

        // Hold the first frame in the buffer while the second is written
        tready_mode = TREADY_LOW;
        monitor_exact(0, FRAME_WORDS);
        send_words(0, word_count);
        wait (m_axis_tvalid === 1'b1 || adc_mode == ADC_IDLE);
        if (!m_axis_tvalid)
            fail("the scenario ended before the first frame was stored");
        $display("[bench] first frame stored at word %0d", adc_index);
        repeat (1000) @(posedge core_clock);
        if (adc_mode == ADC_IDLE)
            fail("the scenario ended before the ADC reset");

        // Reset the ADC side in traffic, with words right after it
        $display("[bench] ADC reset at word %0d, words continue", adc_index);
        adc_reset_pulse();
        repeat (300) @(posedge adc_clock);
        adc_mode = ADC_IDLE;
        tready_mode = TREADY_HIGH;
        wait_stream_drained();
        axi_read(REG_FRAMES_DROPPED, data);
        if (data != 32'd1)
            fail($sformatf("FRAMES_DROPPED is %0d after the ADC reset, expected 1", data));
        axi_read(REG_FRAMES_SENT, data);
        if (data != 32'd1)
            fail($sformatf("FRAMES_SENT is %0d after the stored frame left, expected 1", data));

        // Words during an ADC reset are ignored, and the data path restarts clean
        mon_mode = MON_FORBID;
        $display("[bench] ADC reset with random words during it, then the scenario from its first word");
        @(posedge adc_clock);
        adc_mode = ADC_RANDOM;
        adc_reset_pulse();
        adc_mode = ADC_IDLE;
        adc_valid = 1'b0;
        repeat (200) @(posedge core_clock);
        run_scenario(1);
        check_status(1, 1);
    endtask

    task automatic test_reset_cfg();
        logic [31:0] data;
        start_scenario(scenario == "" ? "coefficients" : scenario);
        monitor_exact(0, stream_count);
        send_words(0, word_count);

        // Read in the first cycle after a cfg reset
        wait (adc_index >= word_count / 3);
        $display("[bench] cfg reset at word %0d, read of PILOT_FREQ right after", adc_index);
        cfg_reset_with_access(1'b0, REG_PILOT_FREQ, '0, data);
        if (data != 32'h5555_5555)
            fail($sformatf("PILOT_FREQ read right after the cfg reset is %h, expected the reset value", data));
        check_reset_values();

        // Write in the first cycle after a cfg reset
        wait (adc_index >= 2 * word_count / 3);
        $display("[bench] cfg reset at word %0d, write of SYNC right after", adc_index);
        cfg_reset_with_access(1'b1, REG_SYNC, 32'h0000_0318, data);
        check_register(REG_SYNC, 32'h0000_073F, 32'h0000_0318, "SYNC");
        check_register(REG_PILOT_GAIN, 32'hFFFF_FFFF, PILOT_GAIN_RESET, "PILOT_GAIN");

        wait_words_sent();
        wait_stream_drained();
        check_status(0, 0);
    endtask

    int mf_taps = 13;

    // Read every register's reset value and find MF_TAPS from the coefficient reset pattern
    task automatic check_reset_values();
        logic [31:0] data;
        int centre;
        check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
        check_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'h5555_5555, "PILOT_FREQ");
        check_register(REG_PILOT_GAIN, 32'hFFFF_FFFF, PILOT_GAIN_RESET, "PILOT_GAIN");
        check_register(REG_DELAY, 32'hFFFF_FFFF, DELAY_RESET, "DELAY");
        check_register(REG_TIMING_GAIN, 32'hFFFF_FFFF, TIMING_GAIN_RESET, "TIMING_GAIN");
        check_register(REG_TIMING_RATE, 32'hFFFF_FFFF, RATE_RESET, "TIMING_RATE");
        check_register(REG_SYNC, 32'hFFFF_FFFF, 32'h0000_021C, "SYNC");
        centre = -1;
        for (int k = 0; k < 17; k++) begin
            axi_read(REG_MF_COEF + 8'(4 * k), data);
            if (data == 32'h0000_7FFF && centre < 0)
                centre = k;
            else if (data != 32'h0)
                fail($sformatf("MF_COEF[%0d] reads %h after reset", k, data));
        end
        if (centre < 4 || centre > 8) begin
            fail($sformatf("no MF_COEF reset pattern for MF_TAPS 9 to 17 (centre %0d)", centre));
        end else begin
            mf_taps = 2 * centre + 1;
            $display("[bench] register reset values checked, MF_TAPS is %0d", mf_taps);
        end
    endtask

    // Core-domain outputs of the status snapshot before any traffic
    task automatic check_idle_status(input bit check_step);
        logic [31:0] data;
        for (int address = int'(REG_LOST_WORDS); address <= int'(REG_PILOT_CONTROL); address += 4) begin
            axi_read(8'(address), data);
            if (data != 32'h0)
                fail($sformatf("status register %h reads %h after reset, expected 0", address, data));
        end
        if (check_step)
            check_register(REG_TIMING_STEP, 32'hFFFF_FFFF, RATE_RESET, "TIMING_STEP");
        check_register(REG_STATUS, 32'h0000_0005, 32'h0, "STATUS");
    endtask

    // Sequence gaps
    logic [88:0] outages [MAX_OUTAGES];
    int outage_count = 0;

    task automatic load_outages(input string name);
        string path;
        path = {cases_dir, "/", name, "/outages.hex"};
        for (int i = 0; i < MAX_OUTAGES; i++)
            outages[i] = {1'b1, 88'h0};
        $readmemh(path, outages);
        outage_count = 0;
        while (outage_count < MAX_OUTAGES && !outages[outage_count][88])
            outage_count++;
        if (outage_count == 0)
            fail($sformatf("%s has no outages", path));
        $display("[bench] %0d clk_core outages from %s", outage_count, path);
    endtask

    task automatic send_random_words(input int count);
        adc_index = 0;
        adc_end = count;
        adc_mode = ADC_RANDOM_WORDS;
    endtask

    // Stop clk_core and clk_cfg while the ADC sends, then restart them and send a few more words.
    // The FIFO must be empty when the clocks stop, so that it keeps exactly its 32 words and drops the rest.
    task automatic core_outage(input int stopped_words, input int running_words);
        @(posedge core_clock);
        #(core_drive_ns);
        core_clock_enable = 1'b0;
        send_random_words(stopped_words);
        wait_words_sent();

        // Let the last word reach the write side's full check before the read pointer moves again
        repeat (8) @(posedge adc_clock);
        core_clock_enable = 1'b1;
        repeat (100) @(posedge core_clock);

        // Send the words that carry the gap
        send_random_words(running_words);
        wait_words_sent();
        repeat (100) @(posedge core_clock);
    endtask

    // Count sequence gaps up to and past the top of LOST_WORDS, and after a core reset
    task automatic check_lost_words(input string name);
        logic [31:0] expected;
        longint words;
        int stopped_words;
        int running_words;
        load_outages(name);
        words = 0;
        for (int i = 0; i < outage_count; i++)
            words += outages[i][79:56] + outages[i][55:32];
        deadline_ns = $realtime + 3.0 * words * adc_period_ns + 200000.0;
        mon_mode = MON_FORBID;
        for (int i = 0; i < outage_count; i++) begin
            stopped_words = int'(outages[i][79:56]);
            running_words = int'(outages[i][55:32]);
            expected = outages[i][31:0];
            if (outages[i][87:80] != 8'h0) begin
                $display("[bench] core reset before outage %0d", i);
                core_reset_pulse();
                wait_fifo_live();
                compare_status(REG_LOST_WORDS, "LOST_WORDS", 32'h0);
            end
            $display("[bench] outage %0d: %0d ADC words with clk_core stopped, then %0d with it running", i,
                     stopped_words, running_words);
            core_outage(stopped_words, running_words);
            compare_status(REG_LOST_WORDS, "LOST_WORDS", expected);
        end
    endtask

    task automatic test_clock_stop();
        logic [31:0] data;
        start_scenario(scenario == "" ? "short" : scenario);

        // Stop adc_dclk in traffic and reset the core while it is stopped
        mon_mode = MON_FORBID;
        send_words(0, word_count);
        repeat (3000) @(posedge core_clock);
        $display("[bench] adc_dclk stopped at word %0d", adc_index);
        adc_clock_enable = 1'b0;
        repeat (20) @(posedge core_clock);
        core_reset_pulse();
        repeat (300) @(posedge core_clock);
        axi_read(REG_STATUS, data);
        if (data[1])
            fail("STATUS shows the FIFO live while adc_dclk is stopped");
        repeat (300) @(posedge core_clock);

        // Restart at another phase and send the scenario from its first word
        adc_mode = ADC_IDLE;
        adc_valid = 1'b0;
        adc_phase_ns = 0.123 * adc_period_ns;
        adc_clock_enable = 1'b1;
        $display("[bench] adc_dclk restarted");
        repeat (100) @(posedge core_clock);
        wait_fifo_live();
        run_scenario(0);
        check_status(0, 0);

        // Lose words while clk_core is stopped and adc_dclk runs
        check_lost_words("lost_words");
    endtask

    task automatic test_backpressure();
        logic [31:0] dropped;
        logic [31:0] sent;
        int low_cycles;
        start_scenario(scenario == "" ? "workload" : scenario);
        if (frame_count < 5)
            fail($sformatf("back pressure needs at least five expected frames, the scenario has %0d", frame_count));
        mon_mode = MON_FRAMES;
        tready_mode = TREADY_RANDOM;
        send_words(0, word_count);

        // Stall the output until the buffer is full and the next frame is dropped
        tready_percent = 70;
        wait (frames_delivered >= 1 || adc_mode == ADC_IDLE);
        low_cycles = 4500 + random_range(0, 1500);
        $display("[bench] tready low for %0d cycles from word %0d", low_cycles, adc_index);
        tready_mode = TREADY_LOW;
        repeat (low_cycles) @(posedge core_clock);
        if (adc_mode == ADC_IDLE)
            fail("the scenario ended during the stall");
        tready_mode = TREADY_RANDOM;
        tready_percent = 80;
        wait_words_sent();
        tready_mode = TREADY_HIGH;
        repeat (6000) @(posedge core_clock);

        axi_read(REG_FRAMES_SENT, sent);
        axi_read(REG_FRAMES_DROPPED, dropped);
        $display("[bench] %0d frames delivered, FRAMES_SENT %0d, FRAMES_DROPPED %0d", frames_delivered, sent, dropped);
        if (frame_fill != 0)
            fail($sformatf("a frame stopped after %0d words", frame_fill));
        if (sent != 32'(frames_delivered))
            fail($sformatf("FRAMES_SENT is %0d, but %0d frames were delivered", sent, frames_delivered));
        if (dropped <= status_dropped)
            fail("back pressure dropped no frame");
        if (status_misses == 0 && frames_delivered + dropped != status_sent + status_dropped)
            fail($sformatf("%0d delivered and %0d dropped frames, expected %0d in all", frames_delivered, dropped,
                           status_sent + status_dropped));
        compare_status(REG_MIDAMBLE_MISSES, "MIDAMBLE_MISSES", status_misses);
        compare_status(REG_PILOT_CONTROL, "PILOT_CONTROL", status_control);
        compare_step();
        compare_status(REG_LOST_WORDS, "LOST_WORDS", 32'h0);
    endtask

    // Write the same configuration again and commit it while frames flow
    task automatic recommit_config();
        for (int i = 0; i < config_count; i++)
            axi_write(config_entries[i][39:32], config_entries[i][31:0]);
        axi_write(REG_CONTROL, 32'h1);
    endtask

    task automatic test_registers();
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] pattern;
        bit mapped;
        load_scenario(scenario == "" ? "short" : scenario);
        power_up();
        check_reset_values();
        check_idle_status(1'b1);

        // Commit a rate with bit 17 set and read it back as the step
        // No word flows while this rate is in use, because the data path has been idle since the core reset.
        // TIMING_STEP shows TIMING_RATE until the first timing loop update after a clear.
        $display("[bench] TIMING_RATE 0x2_8000 committed with the data path idle");
        axi_write(REG_TIMING_RATE, 32'h0002_8000);
        axi_write(REG_CONTROL, 32'h1);
        repeat (16) @(posedge core_clock);
        check_register(REG_TIMING_STEP, 32'hFFFF_FFFF, 32'h0002_8000, "TIMING_STEP after a commit of 0x2_8000");

        // Restore the reset rate
        axi_write(REG_TIMING_RATE, RATE_RESET);
        axi_write(REG_CONTROL, 32'h1);
        repeat (16) @(posedge core_clock);
        check_register(REG_TIMING_STEP, 32'hFFFF_FFFF, RATE_RESET, "TIMING_STEP after the rate is restored");

        // Ignore address bits 1:0
        check_register(REG_ID | 8'h3, 32'hFFFF_FFFF, ID_VALUE, "ID at offset 3");
        axi_write(REG_PILOT_FREQ | 8'h2, 32'h0123_4567);
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'h0123_4567, "PILOT_FREQ written at offset 2");

        // Honour every write strobe
        $display("[bench] write strobes");
        expected = 32'h0123_4567;
        for (int strobe = 0; strobe < 16; strobe++) begin
            pattern = {4{8'(8'h11 * strobe + 8'h08)}};
            axi_write(REG_PILOT_FREQ, pattern, 4'(strobe));
            for (int lane = 0; lane < 4; lane++)
                if (strobe[lane])
                    expected[8 * lane +: 8] = pattern[8 * lane +: 8];
            check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, expected, $sformatf("PILOT_FREQ after wstrb %h", strobe));
        end

        // Address before data and data before address
        $display("[bench] write channel ordering");
        axi_write_ordered(REG_PILOT_FREQ, 32'hA5A5_0001, 1'b1);
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'hA5A5_0001, "PILOT_FREQ after address first");
        axi_write_ordered(REG_PILOT_FREQ, 32'hA5A5_0002, 1'b0);
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'hA5A5_0002, "PILOT_FREQ after data first");

        // Hold a response and check that nothing new is accepted
        check_held_responses();

        // Read and write of one register on one edge
        $display("[bench] read on the edge of a write");
        write_read_same_edge(REG_PILOT_FREQ, 32'h0BAD_F00D, 32'hA5A5_0002);
        write_read_same_edge(REG_TIMING_GAIN, 32'h0000_0A03, TIMING_GAIN_RESET);

        // Unmapped addresses read 0 and ignore writes, read-only registers ignore writes
        $display("[bench] unmapped and read-only addresses");
        for (int address = 0; address < 256; address += 4) begin
            mapped = address <= REG_SYNC || (address >= int'(REG_MF_COEF) && address < int'(REG_MF_COEF) + 4 * mf_taps) ||
                     (address >= REG_STATUS && address <= REG_TIMING_STEP);
            if (!mapped) begin
                axi_write(8'(address), 32'hFFFF_FFFF);
                check_register(8'(address), 32'hFFFF_FFFF, 32'h0, "an unmapped address");
            end
        end
        axi_write(REG_ID, 32'h0);
        axi_write(REG_CONTROL, 32'hFFFF_FFFE);
        for (int address = int'(REG_STATUS); address <= int'(REG_TIMING_STEP); address += 4)
            axi_write(8'(address), 32'hFFFF_FFFF);
        check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
        check_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
        check_idle_status(1'b1);
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'h0BAD_F00D, "PILOT_FREQ after unmapped writes");
        check_register(REG_TIMING_GAIN, 32'hFFFF_FFFF, 32'h0000_0A03, "TIMING_GAIN after unmapped writes");
        check_register(REG_PILOT_GAIN, 32'hFFFF_FFFF, PILOT_GAIN_RESET, "PILOT_GAIN after unmapped writes");
        check_register(REG_SYNC, 32'hFFFF_FFFF, 32'h0000_021C, "SYNC after unmapped writes");
        check_register(REG_DELAY, 32'hFFFF_FFFF, DELAY_RESET, "DELAY after unmapped writes");

        // Fields keep their written bits
        for (int k = 0; k < mf_taps; k++)
            axi_write(REG_MF_COEF + 8'(4 * k), 32'h0000_8001 + 32'(k));
        for (int k = 0; k < mf_taps; k++)
            check_register(REG_MF_COEF + 8'(4 * k), 32'h0000_FFFF, 32'h0000_8001 + 32'(k), "MF_COEF");
        axi_write(REG_DELAY, 32'h0000_03FE);
        check_register(REG_DELAY, 32'h0000_03FE, 32'h0000_03FE, "DELAY");
        axi_write(REG_TIMING_RATE, 32'h0003_FFFF);
        check_register(REG_TIMING_RATE, 32'h0003_FFFF, 32'h0003_FFFF, "TIMING_RATE");

        // Restore the reset values, then commit the scenario while it flows
        $display("[bench] cfg reset, then the scenario with commits while it flows");
        cfg_align();
        pulse_resets(RESET_CFG);
        check_reset_values();
        apply_config();
        monitor_exact(0, stream_count);
        send_words(0, word_count);
        for (int part = 1; part <= 3; part++) begin
            wait (adc_index >= part * word_count / 4);
            $display("[bench] commit of the same values at word %0d", adc_index);
            recommit_config();
        end
        wait_words_sent();
        wait_stream_drained();
        check_status(0, 0);
    endtask

    task automatic axi_write_ordered(input logic [7:0] address, input logic [31:0] data, input bit address_first);
        cfg_align();
        if (address_first) begin
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
        end else begin
            s_axil_wdata = data;
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
        end
        s_axil_bready = 1'b1;
        for (int cycle = 0; cycle < 4; cycle++) begin
            cfg_edge();
            if (s_axil_bvalid)
                fail("write response before the second channel");
            cfg_drive();
        end
        if (s_axil_awvalid || s_axil_wvalid)
            fail("the first channel of a write was not accepted alone");
        if (address_first) begin
            s_axil_wdata = data;
            s_axil_wstrb = 4'hF;
            s_axil_wvalid = 1'b1;
        end else begin
            s_axil_awaddr = address;
            s_axil_awvalid = 1'b1;
        end
        axi_write_finish(address);
    endtask

    task automatic check_held_responses();
        logic [31:0] data;

        // Leave the write response waiting and offer another write
        $display("[bench] held write and read responses");
        cfg_align();
        axi_write_start(REG_PILOT_GAIN, 32'h0000_0B05, 4'hF);
        s_axil_bready = 1'b0;
        for (int cycle = 0; cycle < 6; cycle++) begin
            cfg_edge();
            cfg_drive();
        end
        if (!s_axil_bvalid)
            fail("no write response after six cycles");
        s_axil_awaddr = REG_PILOT_GAIN;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = 32'h0000_0D07;
        s_axil_wvalid = 1'b1;
        for (int cycle = 0; cycle < 3; cycle++) begin
            @(posedge cfg_clock);
            if (s_axil_awready || s_axil_wready)
                fail("a new write was accepted while the response waited");
            #(cfg_drive_ns);
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        @(posedge cfg_clock);
        if (!s_axil_bvalid)
            fail("the held write response was lost");
        #(cfg_drive_ns);
        s_axil_bready = 1'b0;
        check_register(REG_PILOT_GAIN, 32'hFFFF_FFFF, 32'h0000_0B05, "PILOT_GAIN after a held response");

        // Leave the read response waiting and offer another read
        cfg_align();
        axi_read_start(REG_PILOT_GAIN);
        s_axil_rready = 1'b0;
        for (int cycle = 0; cycle < 4; cycle++) begin
            cfg_edge();
            cfg_drive();
        end
        if (!s_axil_rvalid || s_axil_rdata != 32'h0000_0B05)
            fail("no held read response with the PILOT_GAIN value");
        s_axil_araddr = REG_ID;
        s_axil_arvalid = 1'b1;
        for (int cycle = 0; cycle < 3; cycle++) begin
            @(posedge cfg_clock);
            if (s_axil_arready)
                fail("a new read was accepted while the response waited");
            #(cfg_drive_ns);
        end
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
        @(posedge cfg_clock);
        if (!s_axil_rvalid || s_axil_rdata != 32'h0000_0B05)
            fail("the held read response changed");
        #(cfg_drive_ns);
        s_axil_rready = 1'b0;
        axi_write(REG_PILOT_GAIN, PILOT_GAIN_RESET);
    endtask

    // Let a read be accepted on the edge on which a write takes effect, and expect the old value
    task automatic write_read_same_edge(input logic [7:0] address, input logic [31:0] data, input logic [31:0] old_value);
        bit address_done;
        bit data_done;
        bit write_done;
        bit read_done;
        bit read_accepted;
        int cycles;
        logic [31:0] read_data;
        cfg_align();
        axi_write_start(address, data, 4'hF);
        s_axil_araddr = address;
        s_axil_rready = 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        write_done = 1'b0;
        read_done = 1'b0;
        read_accepted = 1'b0;
        read_data = '0;
        cycles = 0;
        while (!(write_done && read_done) && cycles < 32) begin
            @(posedge cfg_clock);
            if (s_axil_arvalid && s_axil_arready) begin
                read_accepted = 1'b1;
                if (!address_done || !data_done)
                    fail("the read was accepted before both write channels were held");
            end
            if (s_axil_awvalid && s_axil_awready)
                address_done = 1'b1;
            if (s_axil_wvalid && s_axil_wready)
                data_done = 1'b1;
            if (s_axil_bvalid && s_axil_bready)
                write_done = 1'b1;
            if (s_axil_rvalid && s_axil_rready) begin
                read_done = 1'b1;
                read_data = s_axil_rdata;
                if (!write_done && !s_axil_bvalid)
                    fail("the read response came before the write response");
            end
            cycles++;
            #(cfg_drive_ns);
            if (address_done)
                s_axil_awvalid = 1'b0;
            if (data_done)
                s_axil_wvalid = 1'b0;
            if (read_accepted)
                s_axil_arvalid = 1'b0;

            // Offer the read for the edge after the one that holds both channels
            if (address_done && data_done && !read_accepted && !s_axil_arvalid)
                s_axil_arvalid = 1'b1;
        end
        axi_idle();
        if (!(write_done && read_done))
            fail($sformatf("write and read of %h did not both complete", address));
        else if (read_data != old_value)
            fail($sformatf("read on the write's edge of %h returned %h, expected the old value %h", address, read_data,
                           old_value));
        check_register(address, 32'hFFFF_FFFF, data, "the register after the same-edge write");
    endtask

    // Random inputs from an unknown state, then all resets at their minimum length
    task automatic random_inputs(input int cycles);
        adc_valid_percent = random_range(20, 100);
        adc_mode = ADC_RANDOM_GAPS;
        tready_mode = TREADY_RANDOM;
        tready_percent = random_range(10, 90);
        for (int cycle = 0; cycle < cycles / 2; cycle++) begin
            @(posedge cfg_clock);
            #(cfg_drive_ns);
            s_axil_awaddr = 8'(random_next());
            s_axil_awvalid = random_range(0, 3) == 0;
            s_axil_wdata = random_next();
            s_axil_wstrb = 4'(random_next());
            s_axil_wvalid = random_range(0, 3) == 0;
            s_axil_bready = random_range(0, 1) == 0;
            s_axil_araddr = 8'(random_next());
            s_axil_arvalid = random_range(0, 3) == 0;
            s_axil_rready = random_range(0, 1) == 0;
        end
    endtask

    logic [31:0] rate_register = RATE_RESET;

    // Reset at one offset from the start of a write (PILOT_FREQ) or of a commit, then check what survives.
    // Resets that start together may release the core before the register file has been restored, so the
    // shadows then hold either the register file's old values or its reset values.
    task automatic sweep_point(input bit commit, input int resets, input int offset, input logic [31:0] rate,
                               inout logic [31:0] step);
        logic [31:0] data;
        logic [7:0] address;
        bit aborted;
        bit response_done;
        int cycles;
        address = commit ? REG_CONTROL : REG_PILOT_FREQ;
        if (commit) begin
            axi_write(REG_TIMING_RATE, rate);
            rate_register = rate;
        end
        cfg_align();
        aborted = 1'b0;
        fork
            begin
                #(offset * period_ns);
                pulse_resets(resets);
            end
            begin
                axi_write_start(address, commit ? 32'h1 : 32'h1234_5678, 4'hF);
                response_done = 1'b0;
                cycles = 0;
                while (!response_done && !aborted && cycles < 64) begin
                    cfg_edge();
                    if (!cfg_rst_n)
                        aborted = 1'b1;
                    else if (s_axil_bvalid)
                        response_done = 1'b1;
                    cycles++;
                    cfg_drive();
                end
                axi_idle();
                if (!response_done && !aborted)
                    fail("write in the reset sweep got no response");
            end
        join
        repeat (40) @(posedge core_clock);

        // Check the ports and the registers after the reset
        if (s_axil_bvalid || s_axil_rvalid)
            fail($sformatf("AXI4-Lite response left over after the reset sweep point %0d", offset));
        check_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a reset in a transfer");
        if ((resets & RESET_CFG) != 0) begin
            check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'h5555_5555, "PILOT_FREQ after a cfg reset in a transfer");
            check_register(REG_TIMING_RATE, 32'hFFFF_FFFF, RATE_RESET, "TIMING_RATE after a cfg reset in a transfer");
        end else if (!commit) begin
            check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, 32'h1234_5678, "PILOT_FREQ after a core reset in a write");
        end
        axi_read(REG_TIMING_STEP, data);
        case (resets)
            RESET_CORE: begin
                if (data != rate_register)
                    fail($sformatf("TIMING_STEP %h after a core reset at offset %0d, expected %h", data, offset,
                                   rate_register));
            end
            RESET_CFG: begin
                if (commit ? (data != step && data != rate && data != RATE_RESET) : data != step)
                    fail($sformatf("TIMING_STEP %h after a cfg reset at offset %0d, was %h", data, offset, step));
            end
            default: begin
                if (data != rate_register && data != RATE_RESET)
                    fail($sformatf("TIMING_STEP %h after all resets at offset %0d, expected %h or %h", data, offset,
                                   rate_register, RATE_RESET));
            end
        endcase
        if ((resets & RESET_CFG) != 0)
            rate_register = RATE_RESET;
        step = data;
    endtask

    task automatic test_reset_all();
        logic [31:0] step;
        logic [31:0] rate;
        int cycles;
        load_scenario(scenario == "" ? "short" : scenario);

        // Random inputs from the power-up state, then all resets together
        mon_mode = MON_OFF;
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        adc_rst_n = 1'b1;
        cycles = random_range(100, 600);
        $display("[bench] random inputs for %0d cycles without reset", cycles);
        random_inputs(cycles);
        @(posedge core_clock);
        #(core_drive_ns + 0.01 * random_range(0, 70));
        adc_mode = ADC_RANDOM_GAPS;
        pulse_resets(RESET_ALL);
        arm_delay_ram_check();
        adc_mode = ADC_IDLE;
        tready_mode = TREADY_HIGH;
        $display("[bench] all resets released at %0.3f ns", $realtime);
        mon_mode = MON_FORBID;
        wait_fifo_live();
        check_reset_values();
        check_idle_status(1'b0);

        // Sweep resets over a write and over a commit
        step = RATE_RESET;
        $display("[bench] all resets, then the cfg reset alone, swept over a write");
        for (int offset = 0; offset < 10; offset++)
            sweep_point(1'b0, RESET_ALL, offset, RATE_RESET, step);
        for (int offset = 0; offset < 10; offset++)
            sweep_point(1'b0, RESET_CFG, offset, RATE_RESET, step);
        $display("[bench] all resets, the core reset alone and the cfg reset alone, swept over a commit");
        for (int offset = 0; offset < 14; offset++)
            sweep_point(1'b1, RESET_ALL, offset, 32'h0001_6000, step);
        for (int offset = 0; offset < 14; offset++) begin
            rate = offset % 2 == 0 ? 32'h0001_6000 : 32'h0001_A000;
            sweep_point(1'b1, RESET_CORE, offset, rate, step);
        end
        for (int offset = 0; offset < 14; offset++) begin
            rate = offset % 2 == 0 ? 32'h0001_4000 : 32'h0001_C000;
            sweep_point(1'b1, RESET_CFG, offset, rate, step);
        end

        // Finish with all resets and a clean scenario
        $display("[bench] all resets, then the scenario");
        cfg_align();
        pulse_resets(RESET_ALL);
        wait_fifo_live();
        check_idle_status(1'b1);
        apply_config();
        run_scenario(0);
        check_status(0, 0);
    endtask

    // Midamble miss, return to SEARCH and a rotated midamble
    task automatic test_impaired();
        logic [31:0] status;
        bit tracking;
        int losses;
        start_scenario(scenario == "" ? "impaired" : scenario);
        for (int frame = 0; frame < frame_count; frame++)
            $display("[bench] expected frame %0d: rotation %0d, metric %0d", frame,
                     expected_stream[frame * FRAME_WORDS + 1][17:16], expected_stream[frame * FRAME_WORDS + 1][5:0]);
        monitor_exact(0, stream_count);
        $display("[bench] sending %0d ADC words, polling STATUS for the loss of frame sync", word_count);
        send_words(0, word_count);

        // Count the falls of the tracking bit while the words flow
        tracking = 1'b0;
        losses = 0;
        while (adc_mode != ADC_IDLE) begin
            axi_read(REG_STATUS, status);
            if (tracking && !status[0]) begin
                losses++;
                $display("[bench] frame sync left TRACK at word %0d", adc_index);
            end
            tracking = status[0];
            repeat (100) @(posedge core_clock);
        end
        wait_words_sent();
        wait_stream_drained();
        check_status(0, 0);

        if (status_misses == 0)
            fail("the scenario has no midamble miss");
        if (losses != 1)
            fail($sformatf("frame sync left TRACK %0d times, expected once", losses));
        axi_read(REG_STATUS, status);
        if (!status[0])
            fail($sformatf("STATUS %h: frame sync is not tracking at the end", status));
    endtask

    // Stimulus of a case without a model prediction
    task automatic load_stimulus(input string name);
        string directory;
        directory = {cases_dir, "/", name, "/"};
        for (int i = 0; i < MAX_WORDS; i++)
            adc_words[i] = 33'h1_0000_0000;
        for (int i = 0; i < MAX_CONFIG; i++)
            config_entries[i] = 41'h100_0000_0000;
        $readmemh({directory, "adc_words.hex"}, adc_words);
        $readmemh({directory, "config.hex"}, config_entries);
        word_count = 0;
        while (word_count < MAX_WORDS && !adc_words[word_count][32])
            word_count++;
        config_count = 0;
        while (config_count < MAX_CONFIG && !config_entries[config_count][40])
            config_count++;
        stream_count = 0;
        frame_count = 0;
        if (word_count == 0 || config_count == 0)
            fail($sformatf("case %s has %0d ADC words and %0d configuration writes", name, word_count, config_count));
        $display("[bench] case %s: %0d ADC words, %0d configuration writes", directory, word_count, config_count);
        deadline_ns = $realtime + 3.0 * word_count * adc_period_ns + 200000.0;
    endtask

    // Timing loop integrator on its limits
    // Each case pauses the words at the counts in step_reads.hex and compares TIMING_STEP with the step that
    // the model gives the last delayed beat, then sends the rest and compares the stream and the status.
    localparam int MAX_STEP_READS = 64;
    localparam int READ_SETTLE_CYCLES = 200;

    logic [64:0] step_reads [MAX_STEP_READS];
    int step_read_count = 0;

    task automatic load_step_reads(input string name);
        for (int i = 0; i < MAX_STEP_READS; i++)
            step_reads[i] = {1'b1, 64'h0};
        $readmemh({cases_dir, "/", name, "/step_reads.hex"}, step_reads);
        step_read_count = 0;
        while (step_read_count < MAX_STEP_READS && !step_reads[step_read_count][64])
            step_read_count++;
        if (step_read_count == 0)
            fail($sformatf("case %s has no step reads", name));
    endtask

    task automatic run_clamp_case(input string name);
        logic [31:0] data;
        logic [31:0] expected;
        int words;
        int first;
        int matched;
        start_scenario(name);
        load_step_reads(name);
        monitor_exact(0, stream_count);

        // Pause at each read and compare the step
        first = 0;
        matched = 0;
        for (int read = 0; read < step_read_count; read++) begin
            words = int'(step_reads[read][63:32]);
            expected = step_reads[read][31:0];
            if (words <= first || words > word_count) begin
                fail($sformatf("%s: step read %0d after word %0d is out of order", name, read, words));
                break;
            end
            send_words(first, words);
            wait_words_sent();
            repeat (READ_SETTLE_CYCLES) @(posedge core_clock);
            axi_read(REG_TIMING_STEP, data);
            $display("[bench] %s after word %0d: TIMING_STEP 0x%h, expected 0x%h", name, words, data, expected);
            if (data == expected)
                matched++;
            else
                fail($sformatf("%s: TIMING_STEP after word %0d reads %h, expected %h", name, words, data, expected));
            first = words;
        end
        $display("[bench] %s: %0d of %0d step reads as expected", name, matched, step_read_count);

        // Send the rest and compare the whole stream and the status
        send_words(first, word_count);
        wait_words_sent();
        wait_stream_drained();
        check_status(0, 0);
    endtask

    task automatic test_timing_clamp();
        run_clamp_case("clamp_upper_1");
        run_clamp_case("clamp_upper_2");
        run_clamp_case("clamp_lower_1");
        run_clamp_case("clamp_lower_2");
    endtask

    // Timing loop acquisition and recovery
    // A locked loop holds the step near the signal's 3 samples per symbol, and frame sync then finds midambles
    // with at most two wrong symbols. Recovery is judged by the ADC word count at which each frame's header leaves.
    localparam logic [31:0] SIGNAL_STEP = 32'h0001_8000;
    localparam int STEP_TOLERANCE = 'h400;
    localparam int GOOD_METRIC = 30;
    localparam int RESUMED_FRAMES = 2;

    int noise_first = 0;
    int signal_return = 0;
    int resume_deadline = 0;

    task automatic load_segments(input string name);
        logic [96:0] segments [1];
        segments[0] = {1'b1, 96'h0};
        $readmemh({cases_dir, "/", name, "/segments.hex"}, segments);
        if (segments[0][96])
            fail($sformatf("case %s has no segments.hex line", name));
        noise_first = int'(segments[0][95:64]);
        signal_return = int'(segments[0][63:32]);
        resume_deadline = int'(segments[0][31:0]);
    endtask

    function automatic int good_frames(input int first_word, input int last_word);
        int count;
        count = 0;
        for (int frame = 0; frame < logged_frames && frame < MAX_LOGGED; frame++)
            if (logged_metric[frame] >= GOOD_METRIC && logged_word[frame] >= first_word && logged_word[frame] <= last_word)
                count++;
        return count;
    endfunction

    task automatic check_step_near_rate(input string when);
        logic [31:0] data;
        axi_read(REG_TIMING_STEP, data);
        $display("[bench] TIMING_STEP 0x%h %s, expected 0x%h +- 0x%0h", data, when, SIGNAL_STEP, STEP_TOLERANCE);
        if (int'(data) < int'(SIGNAL_STEP) - STEP_TOLERANCE || int'(data) > int'(SIGNAL_STEP) + STEP_TOLERANCE)
            fail($sformatf("TIMING_STEP reads %h %s, outside %h +- %0h", data, when, SIGNAL_STEP, STEP_TOLERANCE));
    endtask

    task automatic run_lock_case(input string name);
        logic [31:0] data;
        int checkpoint;
        int next;
        int resumed;
        load_stimulus(name);
        load_segments(name);
        power_up();
        apply_config();
        monitor_record();
        send_words(0, word_count);

        // Report the step as the words go by, and check the lock before the dropout
        checkpoint = 0;
        forever begin
            next = checkpoint + 2000;
            if (checkpoint < noise_first && noise_first < next)
                next = noise_first;
            if (next >= word_count)
                break;
            checkpoint = next;
            wait (adc_index >= checkpoint || adc_mode == ADC_IDLE);
            if (checkpoint == noise_first) begin
                check_step_near_rate("before the dropout");
                if (good_frames(0, noise_first) == 0)
                    fail($sformatf("no frame with a metric of %0d or more before the dropout at word %0d", GOOD_METRIC,
                                   noise_first));
            end else begin
                axi_read(REG_TIMING_STEP, data);
                $display("[bench] word %0d: TIMING_STEP 0x%h, %0d frames sent", adc_index, data, logged_frames);
            end
        end
        wait_words_sent();
        repeat (FRAME_WORDS + 500) @(posedge core_clock);

        // Frames with a full midamble must leave between the signal's return and the deadline
        resumed = good_frames(signal_return, resume_deadline);
        $display("[bench] %0d frames with a metric of %0d or more left between words %0d and %0d", resumed, GOOD_METRIC,
                 signal_return, resume_deadline);
        if (resumed < RESUMED_FRAMES)
            fail($sformatf("%s: %0d frames with a metric of %0d or more between words %0d and %0d, expected %0d", name,
                           resumed, GOOD_METRIC, signal_return, resume_deadline, RESUMED_FRAMES));
        check_step_near_rate("at the end");
    endtask

    task automatic test_timing_lock();
        $display("[bench] signal, 3,000 words of noise, then the signal again");
        run_lock_case("dropout");
        $display("[bench] weak clean signal from the start");
        run_lock_case("weak_signal");
    endtask

    // Frames after a pause in the words
    // Each pause starts k words after the word that completes a frame's last symbol. The bound on the header
    // counts clk_core cycles from the last word's capture.
    localparam int DRAIN_LIMIT = 200;
    localparam int PAUSE_CYCLES = 3000;
    localparam int MAX_PAUSES = 8;

    logic [64:0] pauses [MAX_PAUSES];
    int pause_count = 0;

    task automatic load_pauses(input string name);
        for (int i = 0; i < MAX_PAUSES; i++)
            pauses[i] = {1'b1, 64'h0};
        $readmemh({cases_dir, "/", name, "/pauses.hex"}, pauses);
        pause_count = 0;
        while (pause_count < MAX_PAUSES && !pauses[pause_count][64])
            pause_count++;
        if (pause_count == 0)
            fail($sformatf("case %s has no pauses", name));
    endtask

    task automatic run_drain_case(input string name);
        int frame;
        int extra;
        int words;
        int first;
        int header_cycles;
        int end_cycles;
        start_scenario(name);
        load_pauses(name);
        monitor_exact(0, stream_count);
        first = 0;
        for (int pause = 0; pause < pause_count; pause++) begin
            frame = int'(pauses[pause][63:48]);
            extra = int'(pauses[pause][47:32]);
            words = int'(pauses[pause][31:0]);
            send_words(first, words);
            wait (adc_mode == ADC_IDLE);

            // Watch the frame's header and last word during the pause
            header_cycles = -1;
            end_cycles = -1;
            for (int cycle = 1; cycle <= PAUSE_CYCLES; cycle++) begin
                @(posedge core_clock);
                if (header_cycles < 0 && mon_index > frame * FRAME_WORDS)
                    header_cycles = cycle;
                if (end_cycles < 0 && mon_index >= (frame + 1) * FRAME_WORDS)
                    end_cycles = cycle;
            end
            $display("[bench] frame %0d, pause at word n + %0d: header after %s, last word after %s", frame, extra,
                     header_cycles < 0 ? "none" : $sformatf("%0d cycles", header_cycles),
                     end_cycles < 0 ? "none" : $sformatf("%0d cycles", end_cycles));
            if (header_cycles < 0)
                fail($sformatf("%s: frame %0d header not sent in a %0d-cycle pause at word n + %0d (limit %0d cycles)",
                               name, frame, PAUSE_CYCLES, extra, DRAIN_LIMIT));
            else if (header_cycles > DRAIN_LIMIT)
                fail($sformatf("%s: frame %0d header sent %0d cycles into the pause at word n + %0d (limit %0d cycles)",
                               name, frame, header_cycles, extra, DRAIN_LIMIT));
            if (end_cycles < 0)
                fail($sformatf("%s: frame %0d not sent whole in a %0d-cycle pause at word n + %0d", name, frame,
                               PAUSE_CYCLES, extra));
            first = words;
        end

        // Send the rest and compare the whole stream and the status
        send_words(first, word_count);
        wait_words_sent();
        wait_stream_drained();
        check_status(0, 0);
    endtask

    task automatic test_drain();
        run_drain_case("drain");
        run_drain_case("drain_delay_2");
        run_drain_case("drain_delay_600");
    endtask

    // PILOT_FREQ commit in a pause, at two word rates
    // Both passes send the same words and stop them just before a pilot loop update. After the commit one pass
    // sends a word in every adc_dclk cycle and the other one word every 54 cycles (60 ns), and both pause for
    // each read. Every read and every stream word must agree.
    localparam logic [31:0] COMMIT_FREQ = 32'h5A5A_1234;
    localparam int SLOW_SPACING = 54;
    localparam int READ_POINTS = 5;
    localparam int SETTLE_CYCLES = 500;
    localparam int MIN_COMMIT_FRAMES = 4;

    logic [33:0] reference_stream [MAX_STREAM];
    int reference_count = 0;
    logic [31:0] read_control [2][READ_POINTS];
    logic [31:0] read_step [2][READ_POINTS];
    logic [32:0] commit_points [READ_POINTS];

    task automatic run_commit(input int pass);
        logic [31:0] data;
        longint start;
        power_up();
        apply_config();
        monitor_record();

        // Stop the words, commit in the pause
        send_words(0, int'(commit_points[0][31:0]));
        wait_words_sent();
        start = core_cycle;
        repeat (300) @(posedge core_clock);
        axi_read(REG_PILOT_CONTROL, read_control[pass][0]);
        axi_read(REG_TIMING_STEP, read_step[pass][0]);
        $display("[bench] after word %0d, before the commit: PILOT_CONTROL 0x%h, TIMING_STEP 0x%h",
                 commit_points[0][31:0], read_control[pass][0], read_step[pass][0]);
        while (core_cycle < start + 400)
            @(posedge core_clock);
        axi_write(REG_PILOT_FREQ, COMMIT_FREQ);
        axi_write(REG_CONTROL, 32'h1);
        repeat (300) @(posedge core_clock);
        check_register(REG_PILOT_FREQ, 32'hFFFF_FFFF, COMMIT_FREQ, "PILOT_FREQ after the commit");

        // Read with the words paused
        adc_spacing = pass == 0 ? 1 : SLOW_SPACING;
        for (int point = 1; point < READ_POINTS; point++) begin
            send_words(int'(commit_points[point - 1][31:0]), int'(commit_points[point][31:0]));
            wait_words_sent();
            repeat (SETTLE_CYCLES) @(posedge core_clock);
            axi_read(REG_PILOT_CONTROL, read_control[pass][point]);
            axi_read(REG_TIMING_STEP, read_step[pass][point]);
            $display("[bench] after word %0d: PILOT_CONTROL 0x%h, TIMING_STEP 0x%h", commit_points[point][31:0],
                     read_control[pass][point], read_step[pass][point]);
        end

        // Send the rest at full rate and let the last frame leave
        adc_spacing = 1;
        send_words(int'(commit_points[READ_POINTS - 1][31:0]), word_count);
        wait_words_sent();
        repeat (FRAME_WORDS + 1000) @(posedge core_clock);
        $display("[bench] %0d frames sent", logged_frames);
    endtask

    task automatic test_commit_pause();
        int differ;
        int first_differ;
        load_stimulus("commit_pause");
        for (int i = 0; i < READ_POINTS; i++)
            commit_points[i] = {1'b1, 32'h0};
        $readmemh({cases_dir, "/commit_pause/pauses.hex"}, commit_points);
        for (int i = 0; i < READ_POINTS; i++)
            if (commit_points[i][32])
                fail($sformatf("commit_pause/pauses.hex has fewer than %0d lines", READ_POINTS));

        $display("[bench] pass A: a word in every adc_dclk cycle after the commit");
        run_commit(0);
        if (logged_frames < MIN_COMMIT_FRAMES)
            fail($sformatf("pass A sent %0d frames, expected at least %0d", logged_frames, MIN_COMMIT_FRAMES));
        reference_count = recorded_count;
        for (int i = 0; i < recorded_count && i < MAX_STREAM; i++)
            reference_stream[i] = recorded_stream[i];

        $display("[bench] pass B: one word every %0d adc_dclk cycles after the commit", SLOW_SPACING);
        run_commit(1);

        // Compare the reads, then the frames word by word
        for (int point = 0; point < READ_POINTS; point++) begin
            if (read_control[0][point] != read_control[1][point])
                fail($sformatf("PILOT_CONTROL after word %0d: %h in pass A, %h in pass B", commit_points[point][31:0],
                               read_control[0][point], read_control[1][point]));
            if (read_step[0][point] != read_step[1][point])
                fail($sformatf("TIMING_STEP after word %0d: %h in pass A, %h in pass B", commit_points[point][31:0],
                               read_step[0][point], read_step[1][point]));
        end
        if (recorded_count != reference_count)
            fail($sformatf("pass A sent %0d stream words, pass B %0d", reference_count, recorded_count));
        for (int frame = 0; frame * FRAME_WORDS < reference_count && frame * FRAME_WORDS < recorded_count; frame++) begin
            differ = 0;
            first_differ = -1;
            for (int i = frame * FRAME_WORDS; i < (frame + 1) * FRAME_WORDS && i < reference_count && i < recorded_count; i++)
                if (reference_stream[i] != recorded_stream[i]) begin
                    if (first_differ < 0)
                        first_differ = i - frame * FRAME_WORDS;
                    differ++;
                end
            if (differ != 0)
                fail($sformatf("frame %0d: %0d of %0d words differ between passes A and B, first word %0d (%h in A, %h in B)",
                               frame, differ, FRAME_WORDS, first_differ, reference_stream[frame * FRAME_WORDS + first_differ],
                               recorded_stream[frame * FRAME_WORDS + first_differ]));
            else
                $display("[bench] frame %0d equal in passes A and B", frame);
        end
    endtask

    // Every domain on scan_clk with scan_en low, the functional clocks held low
    task automatic test_scan_clock();
        load_scenario(scenario == "" ? "short" : scenario);
        power_up();
        apply_config();

        // Leave one idle cycle in ten, since the ADC words now come at the clk_core rate
        adc_gap_period = 10;
        run_scenario(0);
        check_status(0, 0);
    endtask

    // Delay-line macro enables
    // Every beat uses at most one of the two macros, since word address bit 0 selects the macro. Their pins
    // lie inside the design, so the macro model counts the edges on which it is enabled and the bench judges.
    int unsigned delay_ram_enables_armed = 0;
    int unsigned delay_ram_overlaps_armed = 0;
    bit delay_ram_armed = 1'b0;

    // Judge only edges after a reset, because the hold flops before the macros start random
    task automatic arm_delay_ram_check();
        delay_ram_enables_armed = delay_ram_monitor::enables;
        delay_ram_overlaps_armed = delay_ram_monitor::overlaps;
        delay_ram_armed = 1'b1;
    endtask

    function automatic void check_delay_ram_enables();
        int unsigned enables;
        int unsigned overlaps;
        if (!delay_ram_armed) begin
            fail("the delay-line enable check was never armed by a reset");
            return;
        end
        enables = delay_ram_monitor::enables - delay_ram_enables_armed;
        overlaps = delay_ram_monitor::overlaps - delay_ram_overlaps_armed;
        $display("[bench] delay-line macros enabled on %0d edges, both at once on %0d", enables, overlaps);
        if (enables == 0)
            fail("no delay-line macro was enabled after the reset");
        if (overlaps != 0)
            fail($sformatf("both delay-line macros were enabled on %0d edges, where a beat uses one", overlaps));
    endfunction

`ifdef RXFE_RTL_PROBES
    // Timing loop probe
    // This part names signals inside the RTL. Sign-off's bench rules forbid that, and the netlists have no such
    // hierarchy, so only tests/timing_loop/run.sh builds it, on the RTL, with +define+RXFE_RTL_PROBES.
    localparam int LOOP_BEATS = 20;
    localparam int LOOP_CYCLE_LIMIT = 24;
    localparam int LOOP_LEAD_CYCLES = 16;
    localparam int ADC_HISTORY = 256;

    longint pair_cycle [$];
    longint pair_beat [$];
    longint adc_history [ADC_HISTORY];
    longint back_beats = 0;
    bit interpolant_odd = 1'b0;
    bit pair_seen = 1'b0;
    int loop_updates = 0;
    int loop_judged = 0;
    int loop_min_beats = 0;
    int loop_max_beats = 0;
    int loop_max_cycles = 0;

    // Judge the cycle bound where the ADC gave 0.9 words per clk_core cycle, its full rate, with one word of slack
    function automatic bit adc_full_rate(input int cycles);
        longint words;
        if (core_cycle < cycles || cycles >= ADC_HISTORY)
            return 1'b0;
        words = adc_history[core_cycle % ADC_HISTORY] - adc_history[(core_cycle - cycles) % ADC_HISTORY];
        return 10 * words >= 9 * cycles - 10;
    endfunction

    function automatic void measure_loop(input longint cycle, input longint beat);
        longint start_cycle;
        longint start_beat;
        int cycles;
        int beats;
        if (pair_cycle.size() == 0) begin
            fail("timing loop: a control word with no pair waiting for it");
            return;
        end
        start_cycle = pair_cycle.pop_front();
        start_beat = pair_beat.pop_front();
        cycles = int'(cycle - start_cycle + 1);
        beats = int'(beat - start_beat + 1);
        loop_updates++;
        if (loop_updates == 1 || beats < loop_min_beats)
            loop_min_beats = beats;
        if (beats > loop_max_beats)
            loop_max_beats = beats;
        if (beats != LOOP_BEATS)
            fail($sformatf("timing loop: the step of beat %0d came %0d beats after its pair, expected %0d", beat, beats,
                           LOOP_BEATS));
        if (adc_full_rate(cycles + LOOP_LEAD_CYCLES)) begin
            loop_judged++;
            if (cycles > loop_max_cycles)
                loop_max_cycles = cycles;
            if (cycles > LOOP_CYCLE_LIMIT)
                fail($sformatf("timing loop: %0d clk_core cycles from the interpolator input to the step at the full ADC rate, limit %0d",
                               cycles, LOOP_CYCLE_LIMIT));
        end
    endfunction

    // Sample at the falling edge, where the values stand that the next rising edge takes
    always @(negedge core_clock) begin
        int interpolants;
        adc_history[core_cycle % ADC_HISTORY] = adc_words_driven;
        if (dut.u_timing_recovery.clear) begin
            pair_cycle.delete();
            pair_beat.delete();
            interpolant_odd = 1'b0;
            pair_seen = 1'b0;
        end else if (dut.u_timing_recovery.token) begin
            back_beats++;

            // Close the loop of the oldest pair when the step takes a control word
            if (dut.u_timing_recovery.u_nco.control_valid)
                measure_loop(core_cycle, back_beats);

            // Open a loop for each pair completed at the interpolator input, from the second on
            interpolants = 1 + int'(dut.u_timing_recovery.u_nco.second_valid);
            if (int'(interpolant_odd) + interpolants >= 2) begin
                if (pair_seen) begin
                    pair_cycle.push_back(core_cycle);
                    pair_beat.push_back(back_beats);
                end
                pair_seen = 1'b1;
            end
            interpolant_odd = ((int'(interpolant_odd) + interpolants) % 2) == 1;
        end
    end

    function automatic void check_timing_loop();
        $display("[bench] timing loop: %0d steps, %0d to %0d beats, %0d judged at the full ADC rate, at most %0d cycles (limit %0d)",
                 loop_updates, loop_min_beats, loop_max_beats, loop_judged, loop_max_cycles, LOOP_CYCLE_LIMIT);
        if (loop_judged == 0)
            fail("timing loop: no step was judged at the full ADC rate");
    endfunction
`else
    function automatic void check_timing_loop();
        $display("[bench] timing loop probe not built, since it needs the RTL hierarchy (tests/timing_loop/run.sh)");
    endfunction
`endif

    // Run selection
    // A run may name several tests, separated by commas. Each starts from its own power-up, with the drivers and
    // the monitor back in their first state.
    string test_list = "workload";
    string scenario_setting = "";
    string tests [$];

    task automatic run_test(input string name);
        test_name = name;
        scenario = scenario_setting;
        mon_mode = MON_OFF;
        adc_mode = ADC_IDLE;
        adc_gap_period = 0;
        adc_spacing = 1;
        tready_mode = TREADY_HIGH;
        if (tests.size() > 1)
            $display("[bench] test %s", name);
        case (name)
            "workload": test_workload();
            "phase_step": begin
                if (scenario == "")
                    scenario = "phase_step";
                test_scenario();
            end
            "coefficients": begin
                if (scenario == "")
                    scenario = "coefficients";
                test_scenario();
            end
            "scenario": test_scenario();
            "reset_core": test_reset_core();
            "reset_adc": test_reset_adc();
            "reset_cfg": test_reset_cfg();
            "reset_all": test_reset_all();
            "clock_stop": test_clock_stop();
            "backpressure": test_backpressure();
            "registers": test_registers();
            "impaired": test_impaired();
            "scan_clock": test_scan_clock();
            "timing_lock": test_timing_lock();
            "timing_clamp": test_timing_clamp();
            "drain": test_drain();
            "commit_pause": test_commit_pause();
            default: fail($sformatf("unknown test %s", name));
        endcase
        if (tests.size() > 1)
            $display("[bench] test %s done, %0d errors so far", name, errors);
    endtask

    initial begin
        int start;
        void'($value$plusargs("test=%s", test_list));
        void'($value$plusargs("scenario=%s", scenario_setting));
        start = 0;
        for (int i = 0; i <= test_list.len(); i++)
            if (i == test_list.len() || test_list[i] == ",") begin
                tests.push_back(test_list.substr(start, i - 1));
                start = i + 1;
            end
        test_name = test_list;
        void'($value$plusargs("cases=%s", cases_dir));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
        void'(random_next());
        cfg_period_ns = 2.0 * period_ns;
        adc_period_ns = 1.111 * period_ns;
        core_drive_ns = 0.2 * period_ns;
        cfg_drive_ns = 0.3 * cfg_period_ns;
        adc_drive_ns = 0.3 * adc_period_ns;
        adc_phase_ns = 0.377 * adc_period_ns;

        // Select scan_clk before its first edge and hold the functional clocks
        if (test_list == "scan_clock") begin
            scan_mode = 1'b1;
            scan_en = 1'b0;
            period_ns = SCAN_PERIOD_NS;
            cfg_period_ns = SCAN_PERIOD_NS;
            adc_period_ns = SCAN_PERIOD_NS;
            core_drive_ns = 0.2 * SCAN_PERIOD_NS;
            cfg_drive_ns = 0.3 * SCAN_PERIOD_NS;
            adc_drive_ns = 0.3 * SCAN_PERIOD_NS;
            $display("[bench] test %s, scan_mode 1, scan_en 0, scan_clk period %0.1f ns", test_name, SCAN_PERIOD_NS);
        end else begin
            $display("[bench] test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
        end

        fork
            run_scan_clock();
        join_none
        if (!scan_mode)
            fork
                run_core_clocks();
                run_adc_clock();
            join_none

        foreach (tests[i]) begin
            if (tests[i] == "scan_clock" && tests.size() > 1)
                fail("scan_clock selects scan_clk from the start, so it must run alone");
            else
                run_test(tests[i]);
        end
        test_name = test_list;
        finish_run();
    end

endmodule
