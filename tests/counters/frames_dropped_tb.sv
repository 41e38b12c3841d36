// Frame writer drop counter bench

`timescale 1ns / 1ps

module frames_dropped_tb;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             clear = 1'b1;
    logic             beat = 1'b0;
    logic             frame_valid = 1'b0;
    logic [10:0]      frame_position = '0;
    logic             entry_unread = 1'b0;
    logic [3:0]       entry_bank;
    logic             write_enable;
    logic [3:0]       write_bank;
    logic [7:0]       write_address;
    logic [31:0]      write_data;
    logic             store_enable;
    logic             store_half;
    logic [1:0][15:0] header_sequence;
    logic [1:0][1:0]  header_rotation;
    logic [1:0][5:0]  header_metric;
    logic [15:0]      frames_dropped;

    rxfe_frame_writer dut (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .test_enable     (1'b0),
        .frame_valid     (frame_valid),
        .frame_position  (frame_position),
        .frame_data      (32'h0),
        .frame_miss      (1'b0),
        .frame_metric    (6'd0),
        .frame_rotation  (2'd0),
        .entry_unread    (entry_unread),
        .entry_bank      (entry_bank),
        .write_enable    (write_enable),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_data      (write_data),
        .store_enable    (store_enable),
        .store_half      (store_half),
        .header_sequence (header_sequence),
        .header_rotation (header_rotation),
        .header_metric   (header_metric),
        .frames_dropped  (frames_dropped)
    );

    localparam realtime WATCHDOG = 1ms;

    `include "counter_bench.svh"


    task automatic check(input logic [15:0] expected, input string when);
        check_counter("FRAMES_DROPPED", frames_dropped, expected, when);
    endtask

    // Start a frame on every beat at a bank whose unread flag is set
    task automatic drop_at_full_bank(input int frames);
        @(negedge clk);
        beat = 1'b1;
        frame_valid = 1'b1;
        frame_position = 11'd0;
        entry_unread = 1'b1;
        repeat (frames) @(negedge clk);
        beat = 1'b0;
        frame_valid = 1'b0;
        entry_unread = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    // Write the first symbol of a frame, then clear the data path
    task automatic drop_by_clear();
        @(negedge clk);
        beat = 1'b1;
        frame_valid = 1'b1;
        frame_position = 11'd0;
        @(negedge clk);
        beat = 1'b0;
        frame_valid = 1'b0;
        clear = 1'b1;
        @(negedge clk);
        clear = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic core_reset();
        @(negedge clk);
        rst = 1'b1;
        clear = 1'b1;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        clear = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        clear = 1'b0;
        repeat (2) @(negedge clk);
        check(16'd0, "after reset");

        // Count both kinds of drop from the reset value
        drop_at_full_bank(1);
        check(16'd1, "after one drop at a full bank");
        drop_by_clear();
        check(16'd2, "after one drop by a clear");

        // Climb to one below the top by traffic
        $display("dropping 65532 frames at a full bank");
        drop_at_full_bank(65532);
        check(16'hFFFE, "after 65534 drops");

        // Reach the top and stay there
        drop_by_clear();
        check(16'hFFFF, "after a drop by a clear at 0xFFFE");
        drop_at_full_bank(1);
        check(16'hFFFF, "after a drop at a full bank at the top");
        drop_at_full_bank(300);
        check(16'hFFFF, "after 300 more drops at a full bank");
        drop_by_clear();
        check(16'hFFFF, "after a drop by a clear at the top");

        // Clear with a core reset and count again
        core_reset();
        check(16'd0, "after a core reset at the top");
        drop_at_full_bank(3);
        check(16'd3, "after three drops following the reset");

        finish_bench();
    end

endmodule
