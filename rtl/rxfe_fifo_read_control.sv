// Sample FIFO read side

module rxfe_fifo_read_control (
    input  logic        clk,
    input  logic        reset,
    input  logic        write_in_reset,
    input  logic [5:0]  write_pointer_gray,
    input  logic [45:0] ram_read_data,
    output logic        flush_request,
    output logic [5:0]  read_pointer_gray,
    output logic        ram_read_enable,
    output logic [4:0]  ram_read_address,
    output logic        beat_early,
    output logic [31:0] word,
    output logic        data_path_clear,
    output logic        fifo_live,
    output logic [15:0] lost_words
);

    logic        write_in_reset_synced;
    logic [5:0]  write_pointer_synced;
    logic [5:0]  write_pointer;
    logic [5:0]  read_pointer;
    logic        read_idle;
    logic        read_now;
    logic        word_valid;
    logic [13:0] word_sequence;
    logic [13:0] expected_sequence;
    logic        expecting_first;
    logic [13:0] sequence_gap;
    logic [16:0] lost_words_sum;

    // Synchronise the write side's state
    rxfe_bit_sync reset_state_sync (
        .clk      (clk),
        .data_in  (write_in_reset),
        .data_out (write_in_reset_synced)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_pointer_sync
        rxfe_bit_sync pointer_sync (
            .clk      (clk),
            .data_in  (write_pointer_gray[bit_index]),
            .data_out (write_pointer_synced[bit_index])
        );
    end

    // Convert the write pointer to binary
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_pointer_binary
        assign write_pointer[bit_index] = ^write_pointer_synced[5:bit_index];
    end

    // Request a flush until the write side reports its reset
    always_ff @(posedge clk) begin
        if (reset) begin
            flush_request <= 1'b1;
        end else if (write_in_reset_synced) begin
            flush_request <= 1'b0;
        end
    end

    // Stay empty until both sides have left reset
    assign read_idle = reset || flush_request || write_in_reset_synced;
    assign read_now = !read_idle && (read_pointer != write_pointer);

    // Advance the read pointer
    always_ff @(posedge clk) begin
        if (read_idle) begin
            read_pointer <= '0;
        end else if (read_now) begin
            read_pointer <= read_pointer + 6'd1;
        end
        read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
    end

    // Drive the macro from registers
    always_ff @(posedge clk) begin
        ram_read_enable <= read_now;
        ram_read_address <= read_pointer[4:0];
    end

    // Track the read through the macro
    always_ff @(posedge clk) begin
        if (read_idle) begin
            beat_early <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            beat_early <= ram_read_enable;
            word_valid <= beat_early;
        end
    end

    // Register the read data
    always_ff @(posedge clk) begin
        if (beat_early) begin
            word <= ram_read_data[31:0];
            word_sequence <= ram_read_data[45:32];
        end
    end

    // Report the FIFO state
    always_ff @(posedge clk) begin
        data_path_clear <= reset || write_in_reset_synced;
        fifo_live <= !read_idle;
    end

    // Compare each sequence count with the previous one plus one
    always_ff @(posedge clk) begin
        if (read_idle) begin
            expecting_first <= 1'b1;
            sequence_gap <= '0;
        end else if (word_valid) begin
            expecting_first <= 1'b0;
            expected_sequence <= word_sequence + 14'd1;
            if (expecting_first) begin
                sequence_gap <= '0;
            end else begin
                sequence_gap <= word_sequence - expected_sequence;
            end
        end else begin
            sequence_gap <= '0;
        end
    end

    // Count lost words, stopping at 0xFFFF: the sum's carry selects all ones
    assign lost_words_sum = {1'b0, lost_words} + {3'b000, sequence_gap};

    always_ff @(posedge clk) begin
        if (reset) begin
            lost_words <= '0;
        end else begin
            lost_words <= lost_words_sum[16] ? 16'hFFFF : lost_words_sum[15:0];
        end
    end

endmodule
