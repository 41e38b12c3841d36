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
    logic [2:0] history_step;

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
            history_step <= {history_step[1:0], block_last};
        end
    end

    logic [31:0] comb [2];

    for (genvar component = 0; component < 2; component++) begin : g_component
        logic [15:0] sample0;
        logic [15:0] sample1;
        logic [31:0] integrator1;
        logic [18:0] previous_triple;
        logic [31:0] ramp;
        logic [31:0] partial;
        logic [31:0] block_comb;
        logic [31:0] comb1;
        logic [31:0] comb2;
        logic [31:0] comb_sum;

        if (component == 0) begin : g_in_phase
            assign sample0 = mixed_i0;
            assign sample1 = mixed_i1;
        end else begin : g_quadrature
            assign sample0 = mixed_q0;
            assign sample1 = mixed_q1;
        end

        // Keep the second and third integrators one beat late, so that no sum has more than
        // four terms and a new beat u enters only as its two samples. With previous_triple
        // = 3u of the last beat and O = -(i3 + c1 + c2) of the last block,
        // i2 = ramp - 2 i1 + previous_triple and i3 = partial - ramp + i1 - O.
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                integrator1 <= '0;
                previous_triple <= '0;
                ramp <= '0;
            end else if (mixed_valid) begin
                integrator1 <= integrator1 + 32'($signed(sample0)) + 32'($signed(sample1));
                previous_triple <= 19'($signed(sample0)) + 19'($signed(sample1))
                    + (19'($signed(sample0)) << 1) + (19'($signed(sample1)) << 1);
                ramp <= ramp + integrator1 + 32'($signed(previous_triple));
            end
        end

        // Lower O by c1 + c2 + c3 of the last block on the third beat after it. The next
        // block ends at least 29 beats later.
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                partial <= '0;
            end else if (mixed_valid) begin
                partial <= partial + ramp + (32'($signed(previous_triple)) << 1)
                    - (history_step[2] ? comb_sum : '0);
            end else if (history_step[2]) begin
                partial <= partial - comb_sum;
            end
        end

        // Form the block output on the last beat
        always_ff @(posedge gated_clk) begin
            if (block_last) begin
                block_comb <= partial + 32'($signed(previous_triple))
                    + 32'($signed(sample0)) + 32'($signed(sample1));
            end
        end

        // Update the combs from the block output over the next two beats. The offset falls
        // by c1 + c2 + c3 of the block.
        always_ff @(posedge gated_clk) begin
            if (clear) begin
                comb1 <= '0;
                comb2 <= '0;
                comb_sum <= '0;
            end else begin
                if (history_step[0]) begin
                    comb1 <= comb1 + comb2 + block_comb;
                    comb2 <= comb2 + block_comb;
                end
                if (history_step[1]) begin
                    comb_sum <= comb1 + comb2 + block_comb;
                end
            end
        end

        assign comb[component] = block_comb;
    end

    assign comb_i = comb[0];
    assign comb_q = comb[1];

endmodule
