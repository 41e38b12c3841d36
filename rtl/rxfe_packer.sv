// Interpolant pair packer

module rxfe_packer (
    input  logic               clk,
    input  logic               clear,
    input  logic               test_enable,
    input  logic               valid_0,
    input  logic signed [15:0] y0_i,
    input  logic signed [15:0] y0_q,
    input  logic               valid_1,
    input  logic signed [15:0] y1_i,
    input  logic signed [15:0] y1_q,
    output logic               pair_valid,
    output logic signed [15:0] a_i,
    output logic signed [15:0] a_q,
    output logic signed [15:0] b_i,
    output logic signed [15:0] b_q
);

    // Every token brings a first interpolant, so valid_0 marks the token
    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (valid_0 | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic               pending_valid;
    logic signed [15:0] pending_i;
    logic signed [15:0] pending_q;

    // Count the interpolants on hand
    logic [1:0] count;

    assign count = 2'(pending_valid) + 2'(valid_0) + 2'(valid_1);

    // Flag a pair for one cycle
    always_ff @(posedge clk) begin
        if (clear) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= valid_0 && count[1];
        end
    end

    // Pair the oldest two and keep an odd one
    always_ff @(posedge gated_clk) begin
        if (clear) begin
            pending_valid <= 1'b0;
            pending_i <= '0;
            pending_q <= '0;
            a_i <= '0;
            a_q <= '0;
            b_i <= '0;
            b_q <= '0;
        end else begin
            pending_valid <= count[0];
            if (pending_valid) begin
                a_i <= pending_i;
                a_q <= pending_q;
                b_i <= y0_i;
                b_q <= y0_q;
            end else begin
                a_i <= y0_i;
                a_q <= y0_q;
                b_i <= y1_i;
                b_q <= y1_q;
            end
            if (count == 2'd3) begin
                pending_i <= y1_i;
                pending_q <= y1_q;
            end else if (count == 2'd1 && !pending_valid) begin
                pending_i <= y0_i;
                pending_q <= y0_q;
            end
        end
    end

endmodule
