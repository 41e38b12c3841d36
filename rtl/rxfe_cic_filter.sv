// Third-order CIC decimator

module rxfe_cic_filter (
    input  logic        clk,
    input  logic        clear,
    input  logic        beat,
    input  logic        test_enable,
    input  logic        mixed_valid,
    input  logic [15:0] mixed_i0,
    input  logic [15:0] mixed_q0,
    input  logic [15:0] mixed_i1,
    input  logic [15:0] mixed_q1,
    output logic        comb_valid,
    output logic [31:0] comb_i,
    output logic [31:0] comb_q
);

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (beat | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // Count the beats of a block
    logic [4:0] position;
    logic       block_last;
    logic [1:0] history_step;

    assign block_last = mixed_valid && position == 5'd31;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            position <= '0;
            comb_valid <= 1'b0;
            history_step <= '0;
        end else begin
            if (mixed_valid) begin
                position <= position + 5'd1;
            end
            comb_valid <= block_last;
            history_step <= {history_step[0], block_last};
        end
    end

    logic [31:0] comb [2];

    for (genvar component = 0; component < 2; component++) begin : g_component
        logic [31:0] sum;
        logic [31:0] block_comb;
        logic [31:0] integrator1;
        logic [31:0] integrator2;
        logic [31:0] integrator3;
        logic [31:0] previous_integrator3;
        logic [31:0] previous_comb1;
        logic [31:0] previous_comb2;
        logic [31:0] comb_offset;

        // Add the two samples of the beat
        if (component == 0) begin : g_in_phase
            assign sum = 32'($signed(mixed_i0)) + 32'($signed(mixed_i1));
        end else begin : g_quadrature
            assign sum = 32'($signed(mixed_q0)) + 32'($signed(mixed_q1));
        end

        // Update all three integrators from their old values in one step
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                integrator1 <= '0;
                integrator2 <= '0;
                integrator3 <= '0;
            end else if (mixed_valid) begin
                integrator1 <= integrator1 + sum;
                integrator2 <= integrator2 + integrator1 + sum;
                integrator3 <= integrator3 + integrator2 + integrator1 + sum;
            end
        end

        // The three combs reduce to the new i3 less i3_prev + c1_prev + c2_prev, which is
        // held in comb_offset, so the block output needs one adder tree on the last beat.
        always_ff @(posedge gated_clk) begin
            if (block_last) begin
                block_comb <= integrator3 + integrator2 + integrator1 + sum + comb_offset;
            end
        end

        // Update the comb history over the next beats. The integrators hold their
        // end-of-block values until the first of these beats.
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                previous_integrator3 <= '0;
                previous_comb1 <= '0;
                previous_comb2 <= '0;
                comb_offset <= '0;
            end else begin
                if (history_step[0]) begin
                    previous_integrator3 <= integrator3;
                    previous_comb1 <= integrator3 - previous_integrator3;
                    previous_comb2 <= block_comb + previous_comb2;
                end
                if (history_step[1]) begin
                    comb_offset <= -(previous_integrator3 + previous_comb1 + previous_comb2);
                end
            end
        end

        assign comb[component] = block_comb;
    end

    assign comb_i = comb[0];
    assign comb_q = comb[1];

endmodule
