// Sample FIFO write-side reset bench

`timescale 1ns / 1ps

module fifo_reset_tb;

    localparam int HOLD_CYCLES = 4;
    localparam int READ_HOLD_CYCLES = 4;
    localparam int MAX_WORDS = 1 << 16;

    logic        adc_dclk = 1'b0;
    logic        clk_core = 1'b0;
    logic        adc_reset = 1'b1;
    logic        core_reset = 1'b1;
    logic [31:0] adc_data = '0;
    logic        adc_valid = 1'b0;
    logic        beat_early;
    logic [31:0] word;
    logic        data_path_clear;
    logic        fifo_live;
    logic [15:0] lost_words;

    always #0.5555 adc_dclk = !adc_dclk;
    always #0.5 clk_core = !clk_core;

    rxfe_sample_fifo dut (
        .adc_dclk        (adc_dclk),
        .adc_reset       (adc_reset),
        .adc_data        (adc_data),
        .adc_valid       (adc_valid),
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .beat_early      (beat_early),
        .word            (word),
        .data_path_clear (data_path_clear),
        .fifo_live       (fifo_live),
        .lost_words      (lost_words)
    );

    int errors = 0;

    task automatic fail(input string message, input bit summary = 1'b0);
        errors++;
        if (errors <= 20 || summary) begin
            $display("FAIL at %0t ps: %s", $time, message);
        end
    endtask

    function automatic logic [5:0] gray_next(input logic [5:0] gray);
        logic [5:0] binary;
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
            binary[bit_index] = ^(gray >> bit_index);
        end
        binary = binary + 6'd1;
        return binary ^ (binary >> 1);
    endfunction

    // Record every macro write with its write-side session
    int write_serial [MAX_WORDS];
    int write_session [MAX_WORDS];
    int session_of_serial [MAX_WORDS];
    int writes = 0;
    int session = 0;
    logic in_reset_before = 1'b1;

    initial begin
        for (int index = 0; index < MAX_WORDS; index++) begin
            write_serial[index] = -1;
        end
    end

    always @(posedge adc_dclk) begin
        if (in_reset_before && !dut.write_in_reset) begin
            session++;
        end
        in_reset_before = dut.write_in_reset;
        if (dut.ram_write_enable && writes < MAX_WORDS) begin
            write_serial[dut.ram_write_data[15:0]] = writes;
            write_session[dut.ram_write_data[15:0]] = session;
            session_of_serial[writes] = session;
            writes++;
        end
    end

    // Check the hold of the write side's Gray pointer
    // Only cycles with wr_in_reset high count towards the hold.
    logic [5:0] write_gray_before = '0;
    int write_hold = 0;
    int reset_cycles_seen = 0;
    int write_resets = 0;
    int shortest_write_hold = 1000;

    always @(posedge adc_dclk) begin
        if (!$isunknown(dut.write_pointer_gray) && !$isunknown(write_gray_before)) begin
            if (dut.write_pointer_gray == write_gray_before) begin
                write_hold = dut.write_in_reset ? write_hold + 1 : 0;
            end else if (dut.write_pointer_gray == gray_next(write_gray_before)
                         && reset_cycles_seen <= 1) begin
                write_hold = dut.write_in_reset ? 1 : 0;
            end else if (dut.write_pointer_gray == '0 && dut.write_in_reset) begin
                write_resets++;
                if (write_hold < shortest_write_hold) begin
                    shortest_write_hold = write_hold;
                end
                if (write_hold < HOLD_CYCLES) begin
                    fail($sformatf("write pointer 0x%02h held %0d adc_dclk cycles before it cleared, %0d needed",
                                   write_gray_before, write_hold, HOLD_CYCLES));
                end
                write_hold = 1;
            end else begin
                fail($sformatf("write pointer moved from 0x%02h to 0x%02h, %0d cycles into a reset",
                               write_gray_before, dut.write_pointer_gray, reset_cycles_seen));
                write_hold = 1;
            end
        end
        write_gray_before = dut.write_pointer_gray;
        reset_cycles_seen = dut.write_in_reset ? reset_cycles_seen + 1 : 0;
    end

    // Check the synchronised pointer on the read side
    logic [5:0] read_gray_before = '0;
    int read_side_reset_cycles = 0;
    int read_jumps = 0;
    int shortest_read_hold = 1000;

    always @(posedge clk_core) begin
        logic [5:0] synced;
        logic       gray_step;
        synced = dut.read_control.write_pointer_synced;
        gray_step = synced == gray_next(read_gray_before) && read_side_reset_cycles <= 2;
        if (!core_reset && !$isunknown(read_gray_before) && synced != read_gray_before && !gray_step) begin
            if (synced == '0) begin
                read_jumps++;
                if (read_side_reset_cycles < shortest_read_hold) begin
                    shortest_read_hold = read_side_reset_cycles;
                end
                if (read_side_reset_cycles < READ_HOLD_CYCLES) begin
                    fail($sformatf("read side saw the pointer clear %0d clk_core cycles after wr_in_reset, %0d needed",
                                   read_side_reset_cycles, READ_HOLD_CYCLES));
                end
            end else begin
                fail($sformatf("read side saw the pointer move from 0x%02h to 0x%02h",
                               read_gray_before, synced));
            end
        end
        read_gray_before = dut.read_control.write_pointer_synced;
        read_side_reset_cycles = dut.read_control.write_in_reset_synced ? read_side_reset_cycles + 1 : 0;
    end

    // Check every word that leaves the read side against the writes
    int last_serial = -1;
    int last_session = -1;
    logic restarted = 1'b1;
    int words_read = 0;
    int restarts = 0;

    always @(posedge clk_core) begin
        if (dut.read_control.word_valid) begin
            int serial;
            serial = write_serial[word[15:0]];
            words_read++;
            if (serial < 0) begin
                fail($sformatf("read word 0x%08h, which was never written", word));
            end else if (restarted) begin
                if (write_session[word[15:0]] <= last_session
                        || (serial > 0 && session_of_serial[serial - 1] == write_session[word[15:0]])) begin
                    fail($sformatf("first word 0x%08h (write %0d, session %0d) after a restart follows session %0d",
                                   word, serial, write_session[word[15:0]], last_session));
                end
            end else if (serial != last_serial + 1 || write_session[word[15:0]] != last_session) begin
                fail($sformatf("read word 0x%08h (write %0d) after write %0d", word, serial, last_serial));
            end
            if (serial >= 0) begin
                last_serial = serial;
                last_session = write_session[word[15:0]];
            end
            restarted = 1'b0;
        end
        if (dut.read_control.read_idle) begin
            if (!restarted) begin
                restarts++;
            end
            restarted = 1'b1;
        end
    end

    // Drive tagged words with short gaps
    logic [15:0] tag = 16'd0;
    int seed = 1;

    always @(posedge adc_dclk) begin
        if ($random(seed) % 8 != 0) begin
            adc_valid <= 1'b1;
            adc_data <= {16'hA5C3, tag};
            tag <= tag + 16'd1;
        end else begin
            adc_valid <= 1'b0;
        end
    end

    // Reset the write side in mid-traffic
    task automatic write_reset(input int cycles);
        repeat (cycles) begin
            @(posedge adc_dclk);
            adc_reset <= 1'b1;
        end
        @(posedge adc_dclk);
        adc_reset <= 1'b0;
    endtask

    initial begin
        int seed_value;
        if ($value$plusargs("seed=%d", seed_value)) begin
            seed = seed_value;
        end
        $display("fifo_reset_tb: seed %0d, hold %0d adc_dclk cycles", seed, HOLD_CYCLES);

        // Start both sides
        repeat (10) @(posedge clk_core);
        @(posedge adc_dclk);
        adc_reset <= 1'b0;
        @(posedge clk_core);
        core_reset <= 1'b0;
        wait (fifo_live);
        $display("FIFO live at %0t ps", $time);

        // Reset the write side at changing phases and lengths
        for (int trial = 0; trial < 40; trial++) begin
            repeat (100 + trial * 7) @(posedge adc_dclk);
            write_reset(1 + trial % 4);
            if (trial % 10 == 9) begin
                $display("%0d write-side resets done, %0d words read", trial + 1, words_read);
            end
        end

        // Reset the core side once in traffic
        repeat (200) @(posedge clk_core);
        core_reset <= 1'b1;
        repeat (4) @(posedge clk_core);
        core_reset <= 1'b0;
        repeat (400) @(posedge clk_core);

        // Report
        if (write_resets < 30 || read_jumps < 30) begin
            fail($sformatf("only %0d write-side and %0d read-side pointer clears seen",
                           write_resets, read_jumps), 1'b1);
        end
        if (words_read < 4000) begin
            fail($sformatf("only %0d words read", words_read), 1'b1);
        end
        $display("%0d words written, %0d read, %0d restarts, lost_words %0d", writes, words_read,
                 restarts, lost_words);
        $display("shortest hold: %0d adc_dclk cycles at the write side, %0d clk_core cycles at the read side",
                 shortest_write_hold, shortest_read_hold);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200us;
        $display("FAIL: watchdog");
        $finish;
    end

endmodule
