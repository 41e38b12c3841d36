// FIFO read side lost word counter bench

`timescale 1ns / 1ps

module lost_words_tb;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic        write_in_reset = 1'b0;
    logic [5:0]  write_pointer = '0;
    logic [5:0]  write_pointer_gray = '0;
    logic        write_enable = 1'b0;
    logic [45:0] write_entry = '0;
    logic [45:0] ram_read_data;
    logic        flush_request;
    logic [5:0]  read_pointer_gray;
    logic        ram_read_enable;
    logic [4:0]  ram_read_address;
    logic        beat_early;
    logic [31:0] word;
    logic        data_path_clear;
    logic        fifo_live;
    logic [15:0] lost_words;

    rxfe_fifo_ram_32x46 ram (
        .write_clock   (clk),
        .write_enable  (write_enable),
        .write_address (write_pointer[4:0]),
        .write_data    (write_entry),
        .read_clock    (clk),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    rxfe_fifo_read_control dut (
        .clk                (clk),
        .reset              (reset),
        .write_in_reset     (write_in_reset),
        .write_pointer_gray (write_pointer_gray),
        .ram_read_data      (ram_read_data),
        .flush_request      (flush_request),
        .read_pointer_gray  (read_pointer_gray),
        .ram_read_enable    (ram_read_enable),
        .ram_read_address   (ram_read_address),
        .beat_early         (beat_early),
        .word               (word),
        .data_path_clear    (data_path_clear),
        .fifo_live          (fifo_live),
        .lost_words         (lost_words)
    );

    localparam realtime WATCHDOG = 1ms;

    `include "counter_bench.svh"

    int expected_lost = 0;
    logic [13:0] next_count = '0;
    bit first_word = 1'b1;

    // Reset the core side and answer its flush request as the write side does
    task automatic core_reset();
        @(negedge clk);
        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        write_in_reset = 1'b1;
        wait (!flush_request);
        @(negedge clk);
        write_pointer = '0;
        write_pointer_gray = '0;
        repeat (4) @(negedge clk);
        write_in_reset = 1'b0;
        wait (fifo_live);
        repeat (2) @(negedge clk);
        expected_lost = 0;
        first_word = 1'b1;
    endtask

    // Write one word whose sequence count is gap words past the next one, and let the core read it
    task automatic send_word(input int gap);
        logic [13:0] count;
        string when;
        count = next_count + 14'(gap);
        if (first_word) begin
            when = "after the first word since the reset";
        end else begin
            when = $sformatf("after a gap of %0d", gap);
            expected_lost += gap % 16384;
            if (expected_lost > 32'hFFFF)
                expected_lost = 32'hFFFF;
        end
        first_word = 1'b0;
        next_count = count + 14'd1;
        @(negedge clk);
        write_entry = {count, 32'(count)};
        write_enable = 1'b1;
        @(negedge clk);
        write_enable = 1'b0;
        write_pointer = write_pointer + 6'd1;
        write_pointer_gray = write_pointer ^ (write_pointer >> 1);
        repeat (12) @(negedge clk);
        check_counter("LOST_WORDS", lost_words, 16'(expected_lost), when);
    endtask

    initial begin
        core_reset();

        // Count nothing for the first word and for a word without a gap
        next_count = 14'd100;
        send_word(0);
        send_word(0);

        // Climb by the largest gaps, then pass the top
        repeat (4) send_word(16383);
        send_word(2);
        send_word(5);
        send_word(1);
        send_word(0);
        send_word(9000);

        // Clear with a core reset, then take gaps modulo 2^14
        core_reset();
        check_counter("LOST_WORDS", lost_words, 16'd0, "after a core reset");
        next_count = 14'd16380;
        send_word(0);
        send_word(16384);
        send_word(18000);
        send_word(1);

        finish_bench();
    end

endmodule
