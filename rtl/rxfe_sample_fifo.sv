// Sample FIFO

module rxfe_sample_fifo (
    input  logic        adc_dclk,
    input  logic        adc_reset,
    input  logic [31:0] adc_data,
    input  logic        adc_valid,
    input  logic        clk_core,
    input  logic        core_reset,
    output logic        beat_early,
    output logic [31:0] word,
    output logic        data_path_clear,
    output logic        fifo_live,
    output logic [15:0] lost_words
);

    logic        capture_valid;
    logic [31:0] capture_data;
    logic [13:0] sequence_count;
    logic        write_in_reset;
    logic        flush_request;
    logic [5:0]  write_pointer_gray;
    logic [5:0]  read_pointer_gray;
    logic        ram_write_enable;
    logic [4:0]  ram_write_address;
    logic [45:0] ram_write_data;
    logic        ram_read_enable;
    logic [4:0]  ram_read_address;
    logic [45:0] ram_read_data;

    // ADC domain
    rxfe_adc_capture capture (
        .clk            (adc_dclk),
        .reset          (adc_reset),
        .hold           (write_in_reset),
        .adc_data       (adc_data),
        .adc_valid      (adc_valid),
        .valid          (capture_valid),
        .data           (capture_data),
        .sequence_count (sequence_count)
    );

    rxfe_fifo_write_control write_control (
        .clk                (adc_dclk),
        .reset              (adc_reset),
        .flush_request      (flush_request),
        .read_pointer_gray  (read_pointer_gray),
        .entry_valid        (capture_valid),
        .entry              ({sequence_count, capture_data}),
        .in_reset           (write_in_reset),
        .write_pointer_gray (write_pointer_gray),
        .ram_write_enable   (ram_write_enable),
        .ram_write_address  (ram_write_address),
        .ram_write_data     (ram_write_data)
    );

    // Storage
    rxfe_fifo_ram_32x46 ram (
        .write_clock   (adc_dclk),
        .write_enable  (ram_write_enable),
        .write_address (ram_write_address),
        .write_data    (ram_write_data),
        .read_clock    (clk_core),
        .read_enable   (ram_read_enable),
        .read_address  (ram_read_address),
        .read_data     (ram_read_data)
    );

    // Core domain
    rxfe_fifo_read_control read_control (
        .clk                (clk_core),
        .reset              (core_reset),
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

endmodule
