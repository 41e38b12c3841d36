// Midamble correlator and frame tracking

module rxfe_frame_sync (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic        test_enable,
    input  logic        symbol_valid,
    input  logic [15:0] symbol_i,
    input  logic [15:0] symbol_q,
    input  logic [5:0]  cfg_sync_threshold,
    input  logic [2:0]  cfg_sync_miss_limit,
    output logic        frame_valid,
    output logic [10:0] frame_position,
    output logic [31:0] frame_data,
    output logic        frame_miss,
    output logic [5:0]  frame_metric,
    output logic [1:0]  frame_rotation,
    output logic        tracking,
    output logic [15:0] midamble_misses
);

    localparam logic [63:0] MIDAMBLE = 64'h1B9E_4C27_D8A3_65F0;
    localparam logic [10:0] MIDAMBLE_END = 11'd1039;
    localparam logic [10:0] FRAME_END = 11'd2047;

    typedef enum logic [1:0] {
        SEARCH,
        WAIT,
        TRACK
    } state_t;

    // Expected decisions, newest symbol in bits 1:0
    function automatic logic [63:0] rotated_midamble(input int rotation);
        logic [63:0] pattern;
        logic        bit_i;
        logic        bit_q;
        logic        swap;
        for (int j = 0; j < 32; j++) begin
            bit_i = MIDAMBLE[2*(31-j)+1];
            bit_q = MIDAMBLE[2*(31-j)];
            for (int step = 0; step < rotation; step++) begin
                swap = bit_i;
                bit_i = ~bit_q;
                bit_q = swap;
            end
            pattern[2*j+1] = bit_i;
            pattern[2*j] = bit_q;
        end
        return pattern;
    endfunction

    localparam logic [255:0] PATTERNS = {
        rotated_midamble(3),
        rotated_midamble(2),
        rotated_midamble(1),
        rotated_midamble(0)
    };

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] total;
        total = '0;
        for (int j = 0; j < 8; j++) begin
            total = total + 4'(bits[j]);
        end
        return total;
    endfunction

    // Move each symbol one stage per cycle, and clock a stage only when a symbol enters it
    logic input_valid;
    logic group_valid;
    logic total_valid;
    logic metric_valid;
    logic input_clk;
    logic group_clk;
    logic total_clk;
    logic metric_clk;
    logic track_clk;

    always_ff @(posedge clk) begin
        if (clear) begin
            input_valid <= 1'b0;
            group_valid <= 1'b0;
            total_valid <= 1'b0;
            metric_valid <= 1'b0;
        end else begin
            input_valid <= symbol_valid;
            group_valid <= input_valid;
            total_valid <= group_valid;
            metric_valid <= total_valid;
        end
    end

    rxfe_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (symbol_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (input_clk)
    );

    rxfe_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (input_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (group_clk)
    );

    rxfe_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (group_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    rxfe_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (total_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (metric_clk)
    );

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (metric_valid | clear | rst),
        .test_enable (test_enable),
        .gated_clk   (track_clk)
    );

    // Shift in the decisions
    logic [63:0] history;
    logic [31:0] input_data;

    always_ff @(posedge input_clk) begin
        if (clear) begin
            history <= '0;
        end else if (symbol_valid) begin
            history <= {history[61:0], symbol_i[15], symbol_q[15]};
            input_data <= {symbol_q, symbol_i};
        end
    end

    // Count agreements in groups of eight
    logic [31:0] agreement [4];
    logic [3:0]  group_count [4][4];
    logic [31:0] group_data;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            for (int j = 0; j < 32; j++) begin
                agreement[r][j] = history[2*j+:2] == PATTERNS[64*r+2*j+:2];
            end
        end
    end

    always_ff @(posedge group_clk) begin
        group_data <= input_data;
        for (int r = 0; r < 4; r++) begin
            for (int g = 0; g < 4; g++) begin
                group_count[r][g] <= count_ones(agreement[r][8*g+:8]);
            end
        end
    end

    // Add the groups
    logic [5:0]  total_count [4];
    logic [31:0] total_data;

    always_ff @(posedge total_clk) begin
        total_data <= group_data;
        for (int r = 0; r < 4; r++) begin
            total_count[r] <= 6'(group_count[r][0]) + 6'(group_count[r][1])
                            + 6'(group_count[r][2]) + 6'(group_count[r][3]);
        end
    end

    // Pick the best rotation, lowest on a tie
    logic        first_wins;
    logic        second_wins;
    logic        third_wins;
    logic [5:0]  best_count;
    logic [1:0]  best_rotation;
    logic [5:0]  metric;
    logic [1:0]  rotation;
    logic [31:0] metric_data;

    assign first_wins = total_count[0] >= total_count[1]
                      && total_count[0] >= total_count[2]
                      && total_count[0] >= total_count[3];
    assign second_wins = total_count[1] > total_count[0]
                       && total_count[1] >= total_count[2]
                       && total_count[1] >= total_count[3];
    assign third_wins = total_count[2] > total_count[0]
                      && total_count[2] > total_count[1]
                      && total_count[2] >= total_count[3];

    always_comb begin
        if (first_wins) begin
            best_count = total_count[0];
            best_rotation = 2'd0;
        end else if (second_wins) begin
            best_count = total_count[1];
            best_rotation = 2'd1;
        end else if (third_wins) begin
            best_count = total_count[2];
            best_rotation = 2'd2;
        end else begin
            best_count = total_count[3];
            best_rotation = 2'd3;
        end
    end

    always_ff @(posedge metric_clk) begin
        metric <= best_count;
        rotation <= best_rotation;
        metric_data <= total_data;
    end

    // Track frames
    state_t     state;
    logic [10:0] position;
    logic [2:0]  miss_run;
    logic        metric_good;
    logic [3:0]  miss_limit;
    logic        midamble_missed;
    logic        limit_reached;

    assign metric_good = metric >= cfg_sync_threshold;
    assign miss_limit = (cfg_sync_miss_limit == 3'd0) ? 4'd1 : {1'b0, cfg_sync_miss_limit};
    assign midamble_missed = metric_valid && state == TRACK && position == MIDAMBLE_END && !metric_good;
    assign limit_reached = {1'b0, miss_run} + 4'd1 >= miss_limit;

    always_ff @(posedge track_clk) begin
        if (clear) begin
            state <= SEARCH;
            position <= '0;
            miss_run <= '0;
            frame_miss <= 1'b0;
        end else begin
            frame_miss <= 1'b0;
            if (metric_valid) begin
                case (state)
                    SEARCH: begin
                        if (metric_good) begin
                            state <= WAIT;
                            position <= MIDAMBLE_END + 11'd1;
                        end
                    end
                    WAIT: begin
                        position <= position + 11'd1;
                        if (position == FRAME_END) begin
                            state <= TRACK;
                        end
                    end
                    default: begin
                        frame_miss <= midamble_missed;
                        position <= position + 11'd1;
                        if (position == MIDAMBLE_END) begin
                            if (metric_good) begin
                                miss_run <= '0;
                            end else if (limit_reached) begin
                                miss_run <= '0;
                                state <= SEARCH;
                            end else begin
                                miss_run <= miss_run + 3'd1;
                            end
                        end
                    end
                endcase
            end
            frame_position <= position;
            frame_data <= metric_data;
            frame_metric <= metric;
            frame_rotation <= rotation;
        end
    end

    assign tracking = state == TRACK;

    // Flag each tracked symbol for one cycle
    always_ff @(posedge clk) begin
        if (clear) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= metric_valid && state == TRACK;
        end
    end

    // Count misses until the next core reset, stopping at 0xFFFF
    logic [16:0] midamble_misses_sum;

    assign midamble_misses_sum = {1'b0, midamble_misses} + 17'd1;

    always_ff @(posedge track_clk) begin
        if (rst) begin
            midamble_misses <= '0;
        end else if (!clear && midamble_missed) begin
            midamble_misses <= midamble_misses_sum[16] ? 16'hFFFF : midamble_misses_sum[15:0];
        end
    end

endmodule
