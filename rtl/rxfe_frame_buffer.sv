// Frame sync and frame buffer

module rxfe_frame_buffer (
    input  logic        clk,
    input  logic        rst,
    input  logic        clear,
    input  logic        test_enable,
    input  logic        symbol_valid,
    input  logic [15:0] symbol_i,
    input  logic [15:0] symbol_q,
    input  logic [5:0]  cfg_sync_threshold,
    input  logic [2:0]  cfg_sync_miss_limit,
    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    output logic        tracking,
    output logic [15:0] frames_sent,
    output logic [15:0] frames_dropped,
    output logic [15:0] midamble_misses
);

    // Issue to credit return takes nine cycles, so nine slots sustain one word per cycle
    localparam int OUTPUT_DEPTH = 9;

    // Frame sync
    logic        frame_valid;
    logic [10:0] frame_position;
    logic [31:0] frame_data;
    logic        frame_miss;
    logic [5:0]  frame_metric;
    logic [1:0]  frame_rotation;

    rxfe_frame_sync u_sync (
        .clk                 (clk),
        .rst                 (rst),
        .clear               (clear),
        .test_enable         (test_enable),
        .symbol_valid        (symbol_valid),
        .symbol_i            (symbol_i),
        .symbol_q            (symbol_q),
        .cfg_sync_threshold  (cfg_sync_threshold),
        .cfg_sync_miss_limit (cfg_sync_miss_limit),
        .frame_valid         (frame_valid),
        .frame_position      (frame_position),
        .frame_data          (frame_data),
        .frame_miss          (frame_miss),
        .frame_metric        (frame_metric),
        .frame_rotation      (frame_rotation),
        .tracking            (tracking),
        .midamble_misses     (midamble_misses)
    );

    // Writer
    logic             entry_unread;
    logic [3:0]       entry_bank;
    logic             write_enable;
    logic [3:0]       write_bank;
    logic [7:0]       write_address;
    logic [31:0]      write_data;
    logic             store_enable;
    logic             store_half;
    logic [1:0][15:0] header_sequence;
    logic [1:0][1:0]  header_rotation;
    logic [1:0][5:0]  header_metric;

    rxfe_frame_writer u_writer (
        .clk             (clk),
        .rst             (rst),
        .clear           (clear),
        .test_enable     (test_enable),
        .frame_valid     (frame_valid),
        .frame_position  (frame_position),
        .frame_data      (frame_data),
        .frame_miss      (frame_miss),
        .frame_metric    (frame_metric),
        .frame_rotation  (frame_rotation),
        .entry_unread    (entry_unread),
        .entry_bank      (entry_bank),
        .write_enable    (write_enable),
        .write_bank      (write_bank),
        .write_address   (write_address),
        .write_data      (write_data),
        .store_enable    (store_enable),
        .store_half      (store_half),
        .header_sequence (header_sequence),
        .header_rotation (header_rotation),
        .header_metric   (header_metric),
        .frames_dropped  (frames_dropped)
    );

    // Reader
    logic       credit_return;
    logic       request_valid;
    logic       read_enable;
    logic [3:0] read_bank;
    logic [7:0] read_address;
    logic [3:0] request_tag;

    rxfe_frame_reader #(
        .CREDITS (OUTPUT_DEPTH)
    ) u_reader (
        .clk           (clk),
        .rst           (rst),
        .store_enable  (store_enable),
        .store_half    (store_half),
        .entry_bank    (entry_bank),
        .entry_unread  (entry_unread),
        .credit_return (credit_return),
        .request_valid (request_valid),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .request_tag   (request_tag)
    );

    // Banks
    logic        result_valid;
    logic [3:0]  result_tag;
    logic [31:0] result_data;

    rxfe_frame_banks #(
        .TAG_WIDTH (4)
    ) u_banks (
        .clk           (clk),
        .rst           (rst),
        .write_enable  (write_enable),
        .write_bank    (write_bank),
        .write_address (write_address),
        .write_data    (write_data),
        .request_valid (request_valid),
        .read_enable   (read_enable),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .request_tag   (request_tag),
        .result_valid  (result_valid),
        .result_tag    (result_tag),
        .result_data   (result_data)
    );

    // Stream output
    rxfe_stream_output #(
        .DEPTH (OUTPUT_DEPTH)
    ) u_output (
        .clk             (clk),
        .rst             (rst),
        .entry_valid     (result_valid),
        .entry_tag       (result_tag),
        .entry_data      (result_data),
        .header_sequence (header_sequence),
        .header_rotation (header_rotation),
        .header_metric   (header_metric),
        .credit_return   (credit_return),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .frames_sent     (frames_sent)
    );

endmodule
