// Sample FIFO write side

module rxfe_fifo_write_control (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush_request,
    input  logic [5:0]  read_pointer_gray,
    input  logic        entry_valid,
    input  logic [45:0] entry,
    output logic        in_reset,
    output logic [5:0]  write_pointer_gray,
    output logic        ram_write_enable,
    output logic [4:0]  ram_write_address,
    output logic [45:0] ram_write_data
);

    logic       flush_synced;
    logic [5:0] read_pointer_synced;
    logic [5:0] read_pointer;
    logic [5:0] write_pointer;
    logic [3:0] reset_cycles;
    logic       full;
    logic       write_now;

    // Synchronise the read side's state
    rxfe_bit_sync flush_sync (
        .clk      (clk),
        .data_in  (flush_request),
        .data_out (flush_synced)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_pointer_sync
        rxfe_bit_sync pointer_sync (
            .clk      (clk),
            .data_in  (read_pointer_gray[bit_index]),
            .data_out (read_pointer_synced[bit_index])
        );
    end

    // Convert the read pointer to binary
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_read_pointer_binary
        assign read_pointer[bit_index] = ^read_pointer_synced[5:bit_index];
    end

    assign full = (write_pointer[5] != read_pointer[5]) && (write_pointer[4:0] == read_pointer[4:0]);
    assign write_now = entry_valid && !full && !in_reset;

    // Hold the write side in reset for at least 8 cycles
    always_ff @(posedge clk) begin
        if (reset || (flush_synced && !in_reset)) begin
            in_reset <= 1'b1;
            reset_cycles <= '0;
        end else if (in_reset) begin
            if (reset_cycles != 4'd8) begin
                reset_cycles <= reset_cycles + 4'd1;
            end
            if (reset_cycles == 4'd8 && !flush_synced) begin
                in_reset <= 1'b0;
            end
        end
    end

    // Advance the write pointer
    // The pointers clear only 4 cycles into the reset, so that the read side
    // has seen in_reset before the Gray code jumps by more than one step.
    always_ff @(posedge clk) begin
        if (in_reset && reset_cycles >= 4'd4) begin
            write_pointer <= '0;
            write_pointer_gray <= '0;
        end else begin
            if (write_now) begin
                write_pointer <= write_pointer + 6'd1;
            end
            write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
        end
    end

    // Drive the macro from registers
    always_ff @(posedge clk) begin
        if (in_reset) begin
            ram_write_enable <= 1'b0;
        end else begin
            ram_write_enable <= write_now;
        end
        ram_write_address <= write_pointer[4:0];
        ram_write_data <= entry;
    end

endmodule
