// Signed multiplier in two pipeline stages

module rxfe_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int WIDTH = A_WIDTH + B_WIDTH;
    localparam int GROUPS = (B_WIDTH + 1) / 2;
    localparam int ROWS = GROUPS + 1;

    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] multiplicand;
    logic [2*GROUPS:0] digits;
    logic [WIDTH-1:0] corrections;

    assign multiplicand = WIDTH'(a);
    assign digits = {(2*GROUPS)'($signed(b)), 1'b0};

    // Recode the multiplier in radix 4 and form one row for each digit
    for (genvar g = 0; g < GROUPS; g++) begin : g_partial
        logic [2:0]       triplet;
        logic             single;
        logic             double;
        logic             negative;
        logic [WIDTH-1:0] magnitude;

        assign triplet = digits[2*g +: 3];
        assign single = triplet[0] ^ triplet[1];
        assign double = (triplet[2] ^ triplet[1]) & ~single;
        assign negative = triplet[2];
        assign magnitude = single ? multiplicand : (double ? (multiplicand << 1) : '0);

        // Negate a row as its complement plus one in the correction row
        assign rows[g] = (magnitude ^ {WIDTH{negative}}) << (2 * g);
        assign corrections[2*g] = negative;

        if (2 * g + 1 < WIDTH) begin : g_gap
            assign corrections[2*g+1] = 1'b0;
        end
    end

    for (genvar k = 2 * GROUPS; k < WIDTH; k++) begin : g_correction_top
        assign corrections[k] = 1'b0;
    end

    assign rows[GROUPS] = corrections;

    // Compress the rows to a sum and a carry
    logic [WIDTH-1:0] sum_next;
    logic [WIDTH-1:0] carry_next;

    rxfe_carry_save_tree #(
        .WIDTH (WIDTH),
        .ROWS  (ROWS)
    ) u_tree (
        .rows_in   (rows),
        .sum_row   (sum_next),
        .carry_row (carry_next)
    );

    // Hold the carry-save product between the stages
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;

    always_ff @(posedge clk) begin
        sum_row <= sum_next;
        carry_row <= carry_next;
    end

    // Add the two rows
    always_ff @(posedge clk) begin
        product <= $signed(sum_row + carry_row);
    end

endmodule
