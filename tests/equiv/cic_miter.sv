// CIC decimator against its reference

module cic_miter (
    input logic        clk,
    input logic        clear,
    input logic        beat,
    input logic        test_enable,
    input logic        mixed_valid,
    input logic [15:0] mixed_i0,
    input logic [15:0] mixed_q0,
    input logic [15:0] mixed_i1,
    input logic [15:0] mixed_q1
);

    logic        reference_valid;
    logic [31:0] reference_i;
    logic [31:0] reference_q;
    logic        revised_valid;
    logic [31:0] revised_i;
    logic [31:0] revised_q;

    rxfe_cic_filter_reference u_reference (
        .clk         (clk),
        .clear       (clear),
        .beat        (beat),
        .test_enable (test_enable),
        .mixed_valid (mixed_valid),
        .mixed_i0    (mixed_i0),
        .mixed_q0    (mixed_q0),
        .mixed_i1    (mixed_i1),
        .mixed_q1    (mixed_q1),
        .comb_valid  (reference_valid),
        .comb_i      (reference_i),
        .comb_q      (reference_q)
    );

    rxfe_cic_filter u_revised (
        .clk         (clk),
        .clear       (clear),
        .beat        (beat),
        .test_enable (test_enable),
        .mixed_valid (mixed_valid),
        .mixed_i0    (mixed_i0),
        .mixed_q0    (mixed_q0),
        .mixed_i1    (mixed_i1),
        .mixed_q1    (mixed_q1),
        .comb_valid  (revised_valid),
        .comb_i      (revised_i),
        .comb_q      (revised_q)
    );

    // Collect the outputs and the invariants, one bit each, so that every bit can also be
    // proven on its own
    logic [2:0]  outputs_equal;
    logic [5:0]  control_related;
    logic [8:0]  component_related [2];
    logic [26:0] invariant;

    assign outputs_equal[0] = revised_valid == reference_valid;
    assign outputs_equal[1] = revised_i == reference_i;
    assign outputs_equal[2] = revised_q == reference_q;

    // Relate the block count and the history steps
    logic [4:0] position;
    logic [1:0] step;
    logic [2:0] revised_step;

    assign position = u_reference.position;
    assign step = u_reference.history_step;
    assign revised_step = u_revised.history_step;

    assign control_related[0] = u_revised.position == position;
    assign control_related[1] = revised_step[1:0] == step;
    assign control_related[2] = (revised_step & (revised_step - 3'd1)) == '0;
    assign control_related[3] = !step[0] || position == 5'd0;
    assign control_related[4] = !step[1] || position <= 5'd1;
    assign control_related[5] = !revised_step[2] || position <= 5'd2;

    // Relate the lagged integrators and the comb history of each component
    // Each relation has one register alone on one side, and doubling is written as a sum,
    // so that the solver can substitute the relation and cancel the sums as polynomials.
    // The last relation holds for any inputs. It restates the revised RTL's triple of the
    // current samples, so that the induction step may assume the triple that it loads.
    `define RELATE(ref, rev, related) \
        assign related[0] = rev.integrator1 == ref.integrator1; \
        assign related[1] = rev.ramp - rev.integrator1 - rev.integrator1 \
            + 32'($signed(rev.previous_triple)) == ref.integrator2; \
        assign related[2] = rev.partial == (revised_step[2] ? rev.comb_sum : '0) \
            + ref.integrator3 + rev.ramp - rev.integrator1 + ref.comb_offset; \
        assign related[3] = rev.comb1 == ref.previous_comb1; \
        assign related[4] = rev.comb2 == ref.previous_comb2; \
        assign related[5] = step[1] || ref.comb_offset \
            == -(ref.previous_integrator3 + ref.previous_comb1 + ref.previous_comb2); \
        assign related[6] = !step[0] || ref.block_comb == ref.integrator3 + ref.comb_offset; \
        assign related[7] = !step[1] \
            || ref.block_comb == ref.previous_integrator3 + ref.comb_offset; \
        assign related[8] = 32'($signed(19'($signed(rev.sample0)) + 19'($signed(rev.sample1)) \
            + (19'($signed(rev.sample0)) << 1) + (19'($signed(rev.sample1)) << 1))) \
            == 32'($signed(rev.sample0)) * 3 + 32'($signed(rev.sample1)) * 3;

    `RELATE(u_reference.g_component[0], u_revised.g_component[0], component_related[0])
    `RELATE(u_reference.g_component[1], u_revised.g_component[1], component_related[1])

    assign invariant = {component_related[1], component_related[0], control_related,
                        outputs_equal};

    always_comb begin
        for (int k = 0; k < 27; k++) begin
            assert (invariant[k]);
        end
    end

endmodule
