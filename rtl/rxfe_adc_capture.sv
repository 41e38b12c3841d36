// ADC capture registers

module rxfe_adc_capture (
    input  logic        clk,
    input  logic        reset,
    input  logic        hold,
    input  logic [31:0] adc_data,
    input  logic        adc_valid,
    output logic        valid,
    output logic [31:0] data,
    output logic [13:0] sequence_count
);

    // Register the pins
    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= 1'b0;
            data <= '0;
        end else begin
            valid <= adc_valid;
            data <= adc_data;
        end
    end

    // Number every captured word, dropped or not
    always_ff @(posedge clk) begin
        if (hold) begin
            sequence_count <= '0;
        end else if (valid) begin
            sequence_count <= sequence_count + 14'd1;
        end
    end

endmodule
