// AXI4-Stream output queue

module rxfe_stream_output #(
    parameter int DEPTH = 10
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             entry_valid,
    input  logic [3:0]       entry_tag,
    input  logic [31:0]      entry_data,
    input  logic [1:0][15:0] header_sequence,
    input  logic [1:0][1:0]  header_rotation,
    input  logic [1:0][5:0]  header_metric,
    output logic             credit_return,
    output logic [31:0]      m_axis_tdata,
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic             m_axis_tlast,
    output logic             m_axis_tuser,
    output logic [15:0]      frames_sent
);

    localparam logic [15:0] HEADER_MARK = 16'hF5A1;

    // Fill in header words
    logic        entry_header;
    logic        entry_second;
    logic        entry_last;
    logic        entry_half;
    logic [31:0] word;

    assign entry_header = entry_tag[3];
    assign entry_second = entry_tag[2];
    assign entry_last = entry_tag[1];
    assign entry_half = entry_tag[0];

    always_comb begin
        if (!entry_header) begin
            word = entry_data;
        end else if (entry_second) begin
            word = {14'd0, header_rotation[entry_half], 10'd0, header_metric[entry_half]};
        end else begin
            word = {HEADER_MARK, header_sequence[entry_half]};
        end
    end

    // Queue slots with one-hot pointers
    logic [DEPTH-1:0][33:0] slot_data;
    logic [DEPTH-1:0]       slot_full;
    logic [DEPTH-1:0]       write_select;
    logic [DEPTH-1:0]       read_select;
    logic [33:0]            head_word;
    logic                   head_ready;
    logic                   load;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_select <= DEPTH'(1);
        end else if (entry_valid) begin
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
        end
        for (int s = 0; s < DEPTH; s++) begin
            if (entry_valid && write_select[s]) begin
                slot_data[s] <= {entry_header, entry_last, word};
            end
        end
    end

    always_comb begin
        head_word = '0;
        for (int s = 0; s < DEPTH; s++) begin
            head_word = head_word | (slot_data[s] & {34{read_select[s]}});
        end
    end

    // Let the late tready reach only the output register, the read pointer and the slot flags
    assign head_ready = |(slot_full & read_select);
    assign load = head_ready && (!m_axis_tvalid || m_axis_tready);

    always_ff @(posedge clk) begin
        for (int s = 0; s < DEPTH; s++) begin
            if (rst) begin
                slot_full[s] <= 1'b0;
            end else if (entry_valid && write_select[s]) begin
                slot_full[s] <= 1'b1;
            end else if (load && read_select[s]) begin
                slot_full[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_select <= DEPTH'(1);
            m_axis_tvalid <= 1'b0;
            credit_return <= 1'b0;
        end else begin
            credit_return <= load;
            if (load) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
                m_axis_tvalid <= 1'b1;
            end else if (m_axis_tready) begin
                m_axis_tvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_axis_tuser <= 1'b0;
            m_axis_tlast <= 1'b0;
        end else if (load) begin
            m_axis_tuser <= head_word[33];
            m_axis_tlast <= head_word[32];
        end
        if (load) begin
            m_axis_tdata <= head_word[31:0];
        end
    end

    // Count frames whose last word has left
    logic last_sent;

    always_ff @(posedge clk) begin
        if (rst) begin
            last_sent <= 1'b0;
            frames_sent <= '0;
        end else begin
            last_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
            frames_sent <= frames_sent + 16'(last_sent);
        end
    end

endmodule
