// Pilot FIR filter at the block rate

module rxfe_pilot_fir (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic        comb_valid,
    input  logic [31:0] comb_i,
    input  logic [31:0] comb_q,
    output logic        filtered_valid,
    output logic [15:0] filtered_i,
    output logic [15:0] filtered_q,
    output logic [16:0] negated_i,
    output logic [16:0] negated_q
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic [2:0] partial_step;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            filtered_valid <= 1'b0;
            partial_step <= '0;
        end else begin
            filtered_valid <= comb_valid;
            partial_step <= {partial_step[1:0], comb_valid};
        end
    end

    logic [31:0] comb [2];
    logic [15:0] filtered [2];
    logic [16:0] negated [2];

    assign comb[0] = comb_i;
    assign comb[1] = comb_q;

    for (genvar component = 0; component < 2; component++) begin : g_component
        logic signed [15:0] level;
        logic signed [15:0] filtered_hold;
        logic signed [16:0] negated_hold;
        logic signed [15:0] history [1:7];
        logic signed [16:0] outer_pair;
        logic signed [16:0] middle_pair;
        logic signed [16:0] inner_pair;
        logic signed [15:0] last_tap;
        logic signed [23:0] partial;
        logic signed [23:0] negated_partial;
        logic signed [23:0] sum;
        logic signed [23:0] negated_sum;

        // Saturate c3 >> 15 to 16 bits
        always_comb begin
            if (comb[component][31] == comb[component][30]) begin
                level = comb[component][30:15];
            end else if (comb[component][31]) begin
                level = 16'sh8000;
            end else begin
                level = 16'sh7fff;
            end
        end

        // Add the new block to the taps summed in advance. The CORDIC also needs -f, which
        // is (63 - partial - 2 v) >> 6 so that it equals the negated floor exactly.
        assign sum = partial + 24'(level) * 2;
        assign negated_sum = negated_partial - 24'(level) * 2;

        always_ff @(posedge gated_clk) begin
            if (comb_valid) begin
                filtered_hold <= 16'(sum >>> 6);
                negated_hold <= 17'(negated_sum >>> 6);
            end
        end

        assign filtered[component] = filtered_hold;
        assign negated[component] = negated_hold;

        // Shift the block history
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                for (int tap = 1; tap < 8; tap++) begin
                    history[tap] <= '0;
                end
            end else if (comb_valid) begin
                history[1] <= level;
                for (int tap = 2; tap < 8; tap++) begin
                    history[tap] <= history[tap-1];
                end
            end
        end

        // Sum the older taps for the next block over three beats
        always_ff @(posedge gated_clk) begin
            if (partial_step[0]) begin
                outer_pair <= 17'(history[1]) + 17'(history[6]);
                middle_pair <= 17'(history[2]) + 17'(history[5]);
                inner_pair <= 17'(history[3]) + 17'(history[4]);
                last_tap <= history[7];
            end
        end

        always_ff @(posedge gated_clk) begin
            if (clear) begin
                partial <= '0;
                negated_partial <= 24'sd63;
            end else begin
                if (partial_step[1]) begin
                    partial <= 24'(outer_pair) * 5 + 24'(middle_pair) * 9 + 24'(inner_pair) * 16 + 24'(last_tap) * 2;
                end
                if (partial_step[2]) begin
                    negated_partial <= 24'sd63 - partial;
                end
            end
        end
    end

    assign filtered_i = filtered[0];
    assign filtered_q = filtered[1];
    assign negated_i = negated[0];
    assign negated_q = negated[1];

endmodule
