// Carry-save adder tree

module rxfe_carry_save_tree #(
    parameter int WIDTH = 32,
    parameter int ROWS = 3
) (
    input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
    output logic [WIDTH-1:0]           sum_row,
    output logic [WIDTH-1:0]           carry_row
);

    // Rows left after each level of 3:2 compression
    function automatic int rows_after(input int level);
        int count;
        count = ROWS;
        for (int i = 0; i < level; i++) begin
            count = (count / 3) * 2 + count % 3;
        end
        return count;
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

    for (genvar r = 0; r < ROWS; r++) begin : g_input
        assign rows[0][r] = rows_in[r];
    end

    // Compress three rows into two at each level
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

    assign sum_row = rows[LEVELS][0];
    assign carry_row = rows[LEVELS][1];

endmodule
