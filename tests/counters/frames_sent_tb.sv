// Stream output frame counter bench

`timescale 1ns / 1ps

module frames_sent_tb;

    localparam int DEPTH = 9;

    logic             clk = 1'b0;
    logic             rst = 1'b1;
    logic             entry_valid = 1'b0;
    logic [3:0]       entry_tag = 4'b0010;
    logic [31:0]      entry_data = '0;
    logic             credit_return;
    logic [31:0]      m_axis_tdata;
    logic             m_axis_tvalid;
    logic             m_axis_tready = 1'b1;
    logic             m_axis_tlast;
    logic             m_axis_tuser;
    logic [15:0]      frames_sent;

    rxfe_stream_output #(
        .DEPTH (DEPTH)
    ) dut (
        .clk             (clk),
        .rst             (rst),
        .entry_valid     (entry_valid),
        .entry_tag       (entry_tag),
        .entry_data      (entry_data),
        .header_sequence ('0),
        .header_rotation ('0),
        .header_metric   ('0),
        .credit_return   (credit_return),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .frames_sent     (frames_sent)
    );

    localparam realtime WATCHDOG = 2ms;

    `include "counter_bench.svh"

    int credits = DEPTH;
    int words_left = 0;
    int last_words = 0;

    task automatic check(input logic [15:0] expected, input string when);
        check_counter("FRAMES_SENT", frames_sent, expected, when);
    endtask

    // Offer one-word frames while the queue has credit, as the frame reader does
    always @(negedge clk) begin
        if (rst) begin
            credits = DEPTH;
            entry_valid = 1'b0;
        end else begin
            if (credit_return)
                credits++;
            entry_valid = words_left > 0 && credits > 0;
            if (entry_valid) begin
                credits--;
                words_left--;
                entry_data = entry_data + 32'd1;
            end
        end
    end

    always @(posedge clk)
        if (m_axis_tvalid && m_axis_tready && m_axis_tlast)
            last_words++;

    task automatic send_frames(input int frames);
        @(negedge clk);
        words_left = frames;
        wait (words_left == 0);
        repeat (20) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (2) @(negedge clk);
        check(16'd0, "after reset");

        // Count up to the top by traffic
        send_frames(1);
        check(16'd1, "after one frame");
        $display("sending 65534 one-word frames");
        send_frames(65534);
        check(16'hFFFF, "after 65535 frames");

        // Wrap to 0 and go on counting
        send_frames(1);
        check(16'd0, "after 65536 frames");
        send_frames(5);
        check(16'd5, "after 65541 frames");
        if (last_words != 65541) begin
            errors++;
            $display("FAIL: %0d words with tlast left, expected 65541", last_words);
        end

        finish_bench();
    end

endmodule
