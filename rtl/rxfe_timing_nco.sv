// Timing NCO

module rxfe_timing_nco (
    input  logic               clk,
    input  logic               clear,
    input  logic               token,
    input  logic               test_enable,
    input  logic        [17:0] cfg_timing_rate,
    input  logic               update_valid,
    input  logic signed [31:0] update,
    input  logic        [17:0] update_rate,
    output logic               late_0,
    output logic        [11:0] mu_0,
    output logic               late_1,
    output logic        [11:0] mu_1,
    output logic               second_valid,
    output logic               step_updated,
    output logic        [17:0] step
);

    localparam logic signed [19:0] TWO = 20'sh20000;
    localparam logic        [17:0] STEP_MIN = 18'h14000;
    localparam logic        [17:0] STEP_MAX = 18'h1C000;

    // The pair completed by token j gives the step that token j + 19 loads at its end, and
    // its update arrives 19 cycles after token j.
    localparam int LOOP_TOKENS = 19;
    localparam int LOOP_CYCLES = 19;

    logic gated_clk;

    rxfe_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (token | clear),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    logic signed [19:0] position;
    logic signed [19:0] position_1;
    logic        [17:0] step_register;
    logic signed [19:0] step_wide;
    logic signed [19:0] position_skip;
    logic signed [19:0] position_next;

    // Use the configured rate until the loop has set the step once
    assign step = step_updated ? step_register : cfg_timing_rate;
    assign step_wide = $signed({2'b00, step});

    // Form r1 = r - 2 + W and the position after two steps
    assign position_1 = position - TWO + step_wide;
    assign position_skip = position - TWO + (step_wide <<< 1);
    assign second_valid = position_1[19];

    // Take the window and mu of r0 straight from r, since subtracting 2.0 leaves
    // bits 16:0 unchanged and keeps the adder out of this path
    assign late_0 = position[16];
    assign mu_0 = position[15:4];
    assign late_1 = position_1[16];
    assign mu_1 = position_1[15:4];

    // Advance by one or two steps
    assign position_next = second_valid ? position_skip : position_1;

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            position <= '0;
        end else begin
            position <= position_next;
        end
    end

    // Clamp the new step
    logic signed [33:0] update_wide;
    logic               below_min;
    logic               above_max;
    logic        [17:0] step_sum;
    logic        [17:0] step_clamped;

    assign update_wide = 34'(update);
    assign below_min = update_wide + $signed({16'b0, update_rate}) - $signed({16'b0, STEP_MIN}) < 34'sd0;
    assign above_max = $signed({16'b0, STEP_MAX}) - $signed({16'b0, update_rate}) - update_wide < 34'sd0;
    assign step_sum = update_rate + update[17:0];

    always_comb begin
        if (below_min) begin
            step_clamped = STEP_MIN;
        end else if (above_max) begin
            step_clamped = STEP_MAX;
        end else begin
            step_clamped = step_sum;
        end
    end

    // Count the tokens of the last LOOP_CYCLES - 1 cycles
    logic [LOOP_CYCLES-2:0] token_history;
    logic [4:0]             recent_tokens;

    always_ff @(posedge clk) begin
        if (clear) begin
            token_history <= '0;
            recent_tokens <= '0;
        end else begin
            token_history <= {token_history[LOOP_CYCLES-3:0], token};
            recent_tokens <= recent_tokens + 5'(token) - 5'(token_history[LOOP_CYCLES-2]);
        end
    end

    // Find the token that loads the update. Slot i holds the step that the (i + 1)-th next
    // token loads, so the slots shift on every token. The loading token comes in this
    // cycle at the earliest, where the update bypasses the slots.
    localparam int SLOTS = LOOP_TOKENS;

    logic [4:0] remaining;
    logic       bypass;
    logic [4:0] write_slot;

    assign remaining = 5'(LOOP_TOKENS) - recent_tokens;
    assign bypass = update_valid && token && remaining == 5'd1;
    assign write_slot = token ? remaining - 5'd2 : remaining - 5'd1;

    // Hold the updates in the slots
    logic             pending_clk;
    logic [SLOTS-1:0] pending_valid;
    logic [17:0]      pending_step [SLOTS];
    logic [SLOTS-1:0] next_valid;
    logic [17:0]      next_step [SLOTS];

    rxfe_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (token | update_valid | clear),
        .test_enable (test_enable),
        .gated_clk   (pending_clk)
    );

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            next_valid[i] = pending_valid[i];
            next_step[i] = pending_step[i];
            if (token) begin
                next_valid[i] = (i < SLOTS - 1) ? pending_valid[(i+1)%SLOTS] : 1'b0;
                next_step[i] = pending_step[(i+1)%SLOTS];
            end
            if (update_valid && !bypass && write_slot == 5'(i)) begin
                next_valid[i] = 1'b1;
                next_step[i] = step_clamped;
            end
        end
    end

    always_ff @(posedge pending_clk) begin
        if (clear) begin
            pending_valid <= '0;
        end else begin
            pending_valid <= next_valid;
        end
        pending_step <= next_step;
    end

    // Load the step at the end of the token before the first one that uses it
    logic        control_valid;
    logic [17:0] control_step;

    assign control_valid = token && (pending_valid[0] || bypass);
    assign control_step = bypass ? step_clamped : pending_step[0];

    always_ff @(posedge gated_clk) begin
        if (clear) begin
            step_register <= '0;
            step_updated <= 1'b0;
        end else if (control_valid) begin
            step_register <= control_step;
            step_updated <= 1'b1;
        end
    end

endmodule
