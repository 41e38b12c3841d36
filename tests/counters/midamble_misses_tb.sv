// Frame sync miss counter bench

`timescale 1ns / 1ps

module midamble_misses_tb;

    localparam logic [63:0] MIDAMBLE = 64'h1B9E_4C27_D8A3_65F0;
    localparam int MIDAMBLE_SYMBOLS = 32;
    localparam logic [15:0] DEPOSIT = 16'hFFFC;

    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        clear = 1'b1;
    logic        beat = 1'b0;
    logic        symbol_valid = 1'b0;
    logic [15:0] symbol_i = '0;
    logic [15:0] symbol_q = '0;
    logic        frame_valid;
    logic [10:0] frame_position;
    logic [31:0] frame_data;
    logic        frame_miss;
    logic [5:0]  frame_metric;
    logic [1:0]  frame_rotation;
    logic        tracking;
    logic [15:0] midamble_misses;

    rxfe_frame_sync dut (
        .clk                 (clk),
        .rst                 (rst),
        .clear               (clear),
        .test_enable         (1'b0),
        .symbol_valid        (symbol_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .cfg_sync_threshold  (6'd28),
        .cfg_sync_miss_limit (3'd7),
        .frame_valid         (frame_valid),
        .frame_position      (frame_position),
        .frame_data          (frame_data),
        .frame_miss          (frame_miss),
        .frame_metric        (frame_metric),
        .frame_rotation      (frame_rotation),
        .tracking            (tracking),
        .midamble_misses     (midamble_misses)
    );

    localparam realtime WATCHDOG = 1ms;

    `include "counter_bench.svh"

    int sent = 0;
    int misses_seen = 0;

    task automatic check(input logic [15:0] expected, input string when);
        check_counter("MIDAMBLE_MISSES", midamble_misses, expected, when);
    endtask

    // Send the midamble once, then symbols that never match it, one symbol on every beat
    always @(negedge clk) begin
        if (beat) begin
            symbol_valid = 1'b1;
            if (sent < MIDAMBLE_SYMBOLS) begin
                symbol_i = MIDAMBLE[2 * sent + 1] ? -16'sd6000 : 16'sd6000;
                symbol_q = MIDAMBLE[2 * sent] ? -16'sd6000 : 16'sd6000;
            end else begin
                symbol_i = 16'sd6000;
                symbol_q = 16'sd6000;
            end
            sent++;
        end else begin
            symbol_valid = 1'b0;
        end
    end

    always @(posedge clk)
        if (frame_valid && frame_miss)
            misses_seen++;

    task automatic wait_miss(input int count);
        wait (misses_seen >= count);
        repeat (4) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        clear = 1'b0;
        repeat (2) @(negedge clk);
        check(16'd0, "after reset");
        beat = 1'b1;

        // Find the midamble, then miss it in the next frame
        wait (tracking);
        $display("tracking after %0d symbols", sent);
        wait_miss(1);
        check(16'd1, "after the first miss");

        // Deposit a count near the top between two midambles
        force dut.midamble_misses = DEPOSIT;
        @(negedge clk);
        release dut.midamble_misses;
        repeat (2) @(negedge clk);
        check(DEPOSIT, "after the deposit");

        // Miss until the limit sends frame sync back to SEARCH
        for (int miss = 2; miss <= 7; miss++) begin
            int expected;
            expected = int'(DEPOSIT) + miss - 1;
            if (expected > 32'hFFFF)
                expected = 32'hFFFF;
            wait_miss(miss);
            check(16'(expected), $sformatf("after miss %0d", miss));
        end
        repeat (2100) @(negedge clk);
        if (tracking || misses_seen != 7) begin
            errors++;
            $display("FAIL: %0d misses seen and tracking %0b, expected 7 misses and a return to SEARCH", misses_seen,
                     tracking);
        end
        check(16'hFFFF, "in SEARCH at the top");

        // Clear with a core reset
        @(negedge clk);
        beat = 1'b0;
        rst = 1'b1;
        clear = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        clear = 1'b0;
        repeat (2) @(negedge clk);
        check(16'd0, "after a core reset at the top");

        finish_bench();
    end

endmodule
