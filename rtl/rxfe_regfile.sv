// Configuration and status registers

module rxfe_regfile #(
    parameter int MF_TAPS = 13
) (
    input  logic                   clk,
    input  logic                   reset,

    input  logic [7:0]             s_axil_awaddr,
    input  logic                   s_axil_awvalid,
    output logic                   s_axil_awready,
    input  logic [31:0]            s_axil_wdata,
    input  logic [3:0]             s_axil_wstrb,
    input  logic                   s_axil_wvalid,
    output logic                   s_axil_wready,
    output logic [1:0]             s_axil_bresp,
    output logic                   s_axil_bvalid,
    input  logic                   s_axil_bready,
    input  logic [7:0]             s_axil_araddr,
    input  logic                   s_axil_arvalid,
    output logic                   s_axil_arready,
    output logic [31:0]            s_axil_rdata,
    output logic [1:0]             s_axil_rresp,
    output logic                   s_axil_rvalid,
    input  logic                   s_axil_rready,

    input  logic                   status_tracking,
    input  logic                   status_fifo_live,
    input  logic                   status_filled,
    input  logic [15:0]            status_lost_words,
    input  logic [15:0]            status_frames_sent,
    input  logic [15:0]            status_frames_dropped,
    input  logic [15:0]            status_midamble_misses,
    input  logic [31:0]            status_pilot_control,
    input  logic [17:0]            status_timing_step,

    output logic                   commit,
    output logic [31:0]            pilot_freq,
    output logic [4:0]             pilot_kp,
    output logic [4:0]             pilot_ki,
    output logic [9:0]             delay,
    output logic [4:0]             timing_kp,
    output logic [4:0]             timing_ki,
    output logic [17:0]            timing_rate,
    output logic [5:0]             sync_threshold,
    output logic [2:0]             sync_miss_limit,
    output logic [16*MF_TAPS-1:0]  mf_coef
);

    // Word addresses
    localparam logic [5:0] ADDRESS_ID = 6'h00;
    localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
    localparam logic [5:0] ADDRESS_PILOT_FREQ = 6'h02;
    localparam logic [5:0] ADDRESS_PILOT_GAIN = 6'h03;
    localparam logic [5:0] ADDRESS_DELAY = 6'h04;
    localparam logic [5:0] ADDRESS_TIMING_GAIN = 6'h05;
    localparam logic [5:0] ADDRESS_TIMING_RATE = 6'h06;
    localparam logic [5:0] ADDRESS_SYNC = 6'h07;
    localparam logic [5:0] ADDRESS_MF_COEF = 6'h10;
    localparam logic [5:0] ADDRESS_STATUS = 6'h30;
    localparam logic [5:0] ADDRESS_LOST_WORDS = 6'h31;
    localparam logic [5:0] ADDRESS_FRAMES_SENT = 6'h32;
    localparam logic [5:0] ADDRESS_FRAMES_DROPPED = 6'h33;
    localparam logic [5:0] ADDRESS_MIDAMBLE_MISSES = 6'h34;
    localparam logic [5:0] ADDRESS_PILOT_CONTROL = 6'h35;
    localparam logic [5:0] ADDRESS_TIMING_STEP = 6'h36;

    localparam int MF_CENTRE = (MF_TAPS - 1) / 2;

    logic        write_address_held;
    logic [5:0]  write_address;
    logic        write_data_held;
    logic [31:0] write_data;
    logic [31:0] write_mask;
    logic        write_now;
    logic [5:0]  read_address;
    logic [31:0] read_value;

    logic [15:0] mf_coef_register [MF_TAPS];
    logic        unused_byte_address;

    // Ignore the byte offset
    assign unused_byte_address = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

    // Accept address and data independently
    assign s_axil_awready = !reset && !write_address_held && !s_axil_bvalid;
    assign s_axil_wready = !reset && !write_data_held && !s_axil_bvalid;
    assign s_axil_bresp = 2'b00;
    assign write_now = write_address_held && write_data_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            write_address_held <= 1'b0;
            write_data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            if (s_axil_awvalid && s_axil_awready) begin
                write_address_held <= 1'b1;
            end
            if (s_axil_wvalid && s_axil_wready) begin
                write_data_held <= 1'b1;
            end
            if (write_now) begin
                write_address_held <= 1'b0;
                write_data_held <= 1'b0;
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axil_awready) begin
            write_address <= s_axil_awaddr[7:2];
        end
        if (s_axil_wready) begin
            write_data <= s_axil_wdata;
            write_mask <= {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
        end
    end

    // Pulse commit for one cycle
    always_ff @(posedge clk) begin
        if (reset) begin
            commit <= 1'b0;
        end else begin
            commit <= write_now && write_address == ADDRESS_CONTROL && write_mask[0] && write_data[0];
        end
    end

    // Update the configuration registers byte by byte
    always_ff @(posedge clk) begin
        if (reset) begin
            pilot_freq <= 32'h5555_5555;
            pilot_kp <= 5'd10;
            pilot_ki <= 5'd15;
            delay <= 10'd200;
            timing_kp <= 5'd7;
            timing_ki <= 5'd13;
            timing_rate <= 18'h1_8000;
            sync_threshold <= 6'h1C;
            sync_miss_limit <= 3'd2;
        end else if (write_now) begin
            case (write_address)
                ADDRESS_PILOT_FREQ: begin
                    pilot_freq <= (pilot_freq & ~write_mask) | (write_data & write_mask);
                end
                ADDRESS_PILOT_GAIN: begin
                    pilot_kp <= (pilot_kp & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
                    pilot_ki <= (pilot_ki & ~write_mask[12:8]) | (write_data[12:8] & write_mask[12:8]);
                end
                ADDRESS_DELAY: begin
                    delay <= (delay & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
                end
                ADDRESS_TIMING_GAIN: begin
                    timing_kp <= (timing_kp & ~write_mask[4:0]) | (write_data[4:0] & write_mask[4:0]);
                    timing_ki <= (timing_ki & ~write_mask[12:8]) | (write_data[12:8] & write_mask[12:8]);
                end
                ADDRESS_TIMING_RATE: begin
                    timing_rate <= (timing_rate & ~write_mask[17:0]) | (write_data[17:0] & write_mask[17:0]);
                end
                ADDRESS_SYNC: begin
                    sync_threshold <= (sync_threshold & ~write_mask[5:0]) | (write_data[5:0] & write_mask[5:0]);
                    sync_miss_limit <= (sync_miss_limit & ~write_mask[10:8]) | (write_data[10:8] & write_mask[10:8]);
                end
                default: begin
                end
            endcase
        end
    end

    for (genvar tap = 0; tap < MF_TAPS; tap++) begin : g_mf_coef
        always_ff @(posedge clk) begin
            if (reset) begin
                mf_coef_register[tap] <= (tap == MF_CENTRE) ? 16'h7FFF : 16'h0000;
            end else if (write_now && write_address == ADDRESS_MF_COEF + 6'(tap)) begin
                mf_coef_register[tap] <= (mf_coef_register[tap] & ~write_mask[15:0]) | (write_data[15:0] & write_mask[15:0]);
            end
        end

        assign mf_coef[16*tap +: 16] = mf_coef_register[tap];
    end

    // Select the read value
    assign read_address = s_axil_araddr[7:2];

    always_comb begin
        read_value = '0;
        case (read_address)
            ADDRESS_ID: read_value = 32'h5258_4645;
            ADDRESS_PILOT_FREQ: read_value = pilot_freq;
            ADDRESS_PILOT_GAIN: read_value = {19'd0, pilot_ki, 3'd0, pilot_kp};
            ADDRESS_DELAY: read_value = {22'd0, delay};
            ADDRESS_TIMING_GAIN: read_value = {19'd0, timing_ki, 3'd0, timing_kp};
            ADDRESS_TIMING_RATE: read_value = {14'd0, timing_rate};
            ADDRESS_SYNC: read_value = {21'd0, sync_miss_limit, 2'd0, sync_threshold};
            ADDRESS_STATUS: read_value = {29'd0, status_filled, status_fifo_live, status_tracking};
            ADDRESS_LOST_WORDS: read_value = {16'd0, status_lost_words};
            ADDRESS_FRAMES_SENT: read_value = {16'd0, status_frames_sent};
            ADDRESS_FRAMES_DROPPED: read_value = {16'd0, status_frames_dropped};
            ADDRESS_MIDAMBLE_MISSES: read_value = {16'd0, status_midamble_misses};
            ADDRESS_PILOT_CONTROL: read_value = status_pilot_control;
            ADDRESS_TIMING_STEP: read_value = {14'd0, status_timing_step};
            default: begin
                for (int tap = 0; tap < MF_TAPS; tap++) begin
                    if (read_address == ADDRESS_MF_COEF + 6'(tap)) begin
                        read_value = {16'd0, mf_coef_register[tap]};
                    end
                end
            end
        endcase
    end

    // Return read data one read at a time
    assign s_axil_arready = !reset && !s_axil_rvalid;
    assign s_axil_rresp = 2'b00;

    always_ff @(posedge clk) begin
        if (reset) begin
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= '0;
        end else if (s_axil_arvalid && s_axil_arready) begin
            s_axil_rvalid <= 1'b1;
            s_axil_rdata <= read_value;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

endmodule
