// Frame buffer writer

module rxfe_frame_writer (
    input  logic             clk,
    input  logic             rst,
    input  logic             clear,
    input  logic             test_enable,
    input  logic             frame_valid,
    input  logic [10:0]      frame_position,
    input  logic [31:0]      frame_data,
    input  logic             frame_miss,
    input  logic [5:0]       frame_metric,
    input  logic [1:0]       frame_rotation,
    input  logic             entry_unread,
    output logic [3:0]       entry_bank,
    output logic             write_enable,
    output logic [3:0]       write_bank,
    output logic [7:0]       write_address,
    output logic [31:0]      write_data,
    output logic             store_enable,
    output logic             store_half,
    output logic [1:0][15:0] header_sequence,
    output logic [1:0][1:0]  header_rotation,
    output logic [1:0][5:0]  header_metric,
    output logic [15:0]      frames_dropped
);

    localparam logic [10:0] MIDAMBLE_END = 11'd1039;
    localparam logic [10:0] FRAME_END = 11'd2047;

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (frame_valid | clear | rst),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Decide the symbol's fate
    logic        active;
    logic        write_half;
    logic        frame_start;
    logic        in_frame;
    logic        bank_entry;
    logic        bank_full;
    logic        write_now;
    logic        complete;
    logic        midamble_end;
    logic [2:0]  bank_index;

    assign bank_index = frame_position[10:8];
    assign bank_entry = frame_position[7:0] == 8'd0;
    assign midamble_end = frame_position == MIDAMBLE_END;
    assign frame_start = frame_valid && frame_position == 11'd0;
    assign in_frame = frame_start || (frame_valid && active);
    assign bank_full = in_frame && bank_entry && entry_unread;
    assign write_now = in_frame && !bank_full && !frame_miss;
    assign complete = write_now && frame_position == FRAME_END;

    // Update the frame state and the next bank to enter
    logic       valid_write;
    logic       valid_store;
    logic [5:0] frame_metric_held;
    logic [1:0] frame_rotation_held;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            active <= 1'b0;
            entry_bank <= {write_half, 3'd0};
            valid_write <= 1'b0;
            valid_store <= 1'b0;
        end else begin
            if (frame_valid) begin
                active <= write_now && !complete;
            end

            // Move entry_bank on at each entry, and to the next half at bank 7, because the reader
            // looks up its flag a cycle late and a new frame can start on the next symbol.
            if (bank_full || (in_frame && frame_miss)) begin
                entry_bank <= {write_half, 3'd0};
            end else if (write_now && bank_entry) begin
                if (bank_index == 3'd7) begin
                    entry_bank <= {~write_half, 3'd0};
                end else begin
                    entry_bank <= {write_half, bank_index + 3'd1};
                end
            end

            if (write_now && midamble_end) begin
                frame_metric_held <= frame_metric;
                frame_rotation_held <= frame_rotation;
            end

            valid_write <= write_now;
            write_bank <= {write_half, bank_index};
            write_address <= frame_position[7:0];
            write_data <= frame_data;
            valid_store <= complete;
            store_half <= write_half;
        end
    end

    // Keep the half, sequence and headers across a data-path clear, since stored frames still leave.
    logic [15:0] sequence_number;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            write_half <= 1'b0;
            sequence_number <= '0;
            header_sequence <= '0;
            header_rotation <= '0;
            header_metric <= '0;
        end else if (!clear && complete) begin
            write_half <= ~write_half;
            sequence_number <= sequence_number + 16'd1;
            header_sequence[write_half] <= sequence_number;
            header_rotation[write_half] <= frame_rotation_held;
            header_metric[write_half] <= frame_metric_held;
        end
    end

    // Count frames dropped for a full buffer or a clear, stopping at 0xFFFF
    logic [16:0] frames_dropped_sum;

    assign frames_dropped_sum = {1'b0, frames_dropped} + 17'd1;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            frames_dropped <= '0;
        end else if (clear ? active : bank_full) begin
            frames_dropped <= frames_dropped_sum[16] ? 16'hFFFF : frames_dropped_sum[15:0];
        end
    end

    // Turn the held requests into one-cycle strobes
    logic symbol_delayed;

    always_ff @(posedge clk) begin
        if (rst) begin
            symbol_delayed <= 1'b0;
        end else begin
            symbol_delayed <= frame_valid & ~clear;
        end
    end

    assign write_enable = valid_write & symbol_delayed;
    assign store_enable = valid_store & symbol_delayed;

endmodule
