// Sample delay line

module rxfe_delay_line (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic [31:0] word,
    input  logic [9:0]  cfg_delay,
    output logic        delayed_start,
    output logic [31:0] delayed_word,
    output logic        filled
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Delay in words, where 0 acts as one word
    logic [8:0]  delay_words;
    logic [10:0] delay_beats;

    assign delay_words = (cfg_delay < 10'd2) ? 9'd1 : cfg_delay[9:1];
    assign delay_beats = {1'b0, delay_words, 1'b0};

    // Count beats since the clear
    logic [9:0]  beat_index;
    logic [9:0]  fill_count;
    logic [31:0] even_word;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            beat_index <= '0;
            fill_count <= '0;
            filled <= 1'b0;
        end else begin
            beat_index <= beat_index + 10'd1;
            if (!filled) begin
                fill_count <= fill_count + 10'd1;
            end
            filled <= filled || (11'(fill_count) + 11'd1 >= delay_beats);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (!beat_index[0]) begin
            even_word <= word;
        end
    end

    // Write a word on odd beats, read one on even beats once filled
    logic       odd_beat;
    logic [8:0] write_word;
    logic [8:0] read_word;
    logic       write_request;
    logic       read_request;
    logic [7:0] bank_address;
    logic       bank_select;

    assign odd_beat = beat_index[0];
    assign write_word = beat_index[9:1];
    assign read_word = write_word - delay_words;
    assign write_request = !clear && odd_beat;
    assign read_request = !clear && !odd_beat && filled;
    assign bank_address = odd_beat ? write_word[8:1] : read_word[8:1];
    assign bank_select = odd_beat ? write_word[0] : read_word[0];

    // Clock the macros in the cycle after each request
    logic access;
    logic access_clk;

    always_ff @(posedge clk) begin
        access <= beat && (write_request || read_request);
    end

    rxfe_clock_gate u_access_gate (
        .clk         (clk),
        .enable      (access),
        .test_enable (test_enable),
        .gated_clk   (access_clk)
    );

    logic [63:0] read_data [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        rxfe_sram_256x64 u_sram (
            .clk          (gated_clk),
            .access_clk   (access_clk),
            .chip_enable  ((write_request || read_request) && bank_select == bank[0]),
            .write_enable (odd_beat),
            .address      (bank_address),
            .write_data   ({word, even_word}),
            .read_data    (read_data[bank])
        );
    end

    // Start a token on every beat once filled. The sample of beat b leaves as beat b + D
    // enters, and its word reaches delayed_word two cycles later, whatever beats follow.
    logic        token_valid;
    logic        token_odd;
    logic        token_bank;
    logic        read_valid;
    logic        read_odd;
    logic        read_bank;
    logic        output_clk;
    logic [31:0] odd_hold;
    logic [63:0] read_word_data;

    assign delayed_start = beat && !clear && filled;

    always_ff @(posedge gated_clk) begin
        token_odd <= odd_beat;
        token_bank <= read_word[0];
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            token_valid <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            token_valid <= delayed_start;
            read_valid <= token_valid;
        end
        read_odd <= token_odd;
        read_bank <= token_bank;
    end

    // Take the even half from the macro and keep the odd half for the next token
    rxfe_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (read_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    assign read_word_data = read_bank ? read_data[1] : read_data[0];

    always_ff @(posedge output_clk) begin
        if (read_odd) begin
            delayed_word <= odd_hold;
        end else begin
            delayed_word <= read_word_data[31:0];
            odd_hold <= read_word_data[63:32];
        end
    end

endmodule
