// Signed multiplier in two pipeline stages

module rxfe_multiplier #(
    parameter int A_WIDTH = 16,
    parameter int B_WIDTH = 16
) (
    input  logic                              row_clk,
    input  logic                              product_clk,
    input  logic signed [A_WIDTH-1:0]         a,
    input  logic signed [B_WIDTH-1:0]         b,
    output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

    localparam int WIDTH = A_WIDTH + B_WIDTH;
    localparam int GROUPS = (B_WIDTH + 1) / 2;
    localparam int ROWS = GROUPS + 1;

    // Rows left after each level of 3:2 compression
    function automatic int rows_after(input int level);
        int rows;
        rows = ROWS;
        for (int i = 0; i < level; i++) begin
            rows = (rows / 3) * 2 + rows % 3;
        end
        return rows;
    endfunction

    function automatic int tree_levels();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels = levels + 1;
        end
        return levels;
    endfunction

    localparam int LEVELS = tree_levels();

    logic [WIDTH-1:0] rows [LEVELS+1][ROWS] /* verilator split_var */;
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
        assign rows[0][g] = (magnitude ^ {WIDTH{negative}}) << (2 * g);
        assign corrections[2*g] = negative;

        if (2 * g + 1 < WIDTH) begin : g_gap
            assign corrections[2*g+1] = 1'b0;
        end
    end

    for (genvar k = 2 * GROUPS; k < WIDTH; k++) begin : g_correction_top
        assign corrections[k] = 1'b0;
    end

    assign rows[0][GROUPS] = corrections;

    // Compress the rows to a sum and a carry
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int INPUTS = rows_after(level);
        localparam int TRIPLES = INPUTS / 3;

        for (genvar g = 0; g < TRIPLES; g++) begin : g_adder
            logic [WIDTH-1:0] x;
            logic [WIDTH-1:0] y;
            logic [WIDTH-1:0] z;

            assign x = rows[level][3*g];
            assign y = rows[level][3*g+1];
            assign z = rows[level][3*g+2];
            assign rows[level+1][2*g] = x ^ y ^ z;
            assign rows[level+1][2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (genvar r = 0; r < INPUTS % 3; r++) begin : g_pass
            assign rows[level+1][2*TRIPLES+r] = rows[level][3*TRIPLES+r];
        end
    end

    // Hold the carry-save product between the stages
    logic [WIDTH-1:0] sum_row;
    logic [WIDTH-1:0] carry_row;

    always_ff @(posedge row_clk) begin
        sum_row <= rows[LEVELS][0];
        carry_row <= rows[LEVELS][1];
    end

    // Add the two rows
    always_ff @(posedge product_clk) begin
        product <= $signed(sum_row + carry_row);
    end

endmodule
