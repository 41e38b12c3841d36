// Frame buffer reader

module rxfe_frame_reader #(
    parameter int CREDITS = 10
) (
    input  logic       clk,
    input  logic       rst,
    input  logic       store_enable,
    input  logic       store_half,
    input  logic [3:0] entry_bank,
    output logic       entry_unread,
    input  logic       credit_return,
    output logic       request_valid,
    output logic       read_enable,
    output logic [3:0] read_bank,
    output logic [7:0] read_address,
    output logic [3:0] request_tag
);

    localparam int CREDIT_WIDTH = 5;

    typedef enum logic [1:0] {
        IDLE,
        HEADER,
        SYMBOLS
    } phase_t;

    // Register the flag updates
    logic       set_valid;
    logic       set_half;
    logic       release_valid;

    always_ff @(posedge clk) begin
        if (rst) begin
            set_valid <= 1'b0;
        end else begin
            set_valid <= store_enable;
        end
        set_half <= store_half;
    end

    // Set and release the unread flags
    logic [15:0] unread;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 16; b++) begin
            if (rst) begin
                unread[b] <= 1'b0;
            end else if (release_valid && read_bank == 4'(b)) begin
                unread[b] <= 1'b0;
            end else if (set_valid && set_half == b[3]) begin
                unread[b] <= 1'b1;
            end
        end
    end

    // Look up flags a cycle ahead
    logic [1:0] frame_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_unread <= 1'b0;
            frame_ready <= '0;
        end else begin
            entry_unread <= unread[entry_bank];
            frame_ready <= {unread[8], unread[0]};
        end
    end

    // Count credits for free output slots
    logic [CREDIT_WIDTH-1:0] credits;
    logic                    issue;
    phase_t                  phase;
    logic                    read_half;
    logic [10:0]             address;

    assign issue = credits != '0 && (phase != IDLE || frame_ready[read_half]);

    always_ff @(posedge clk) begin
        if (rst) begin
            credits <= CREDIT_WIDTH'(CREDITS);
        end else begin
            credits <= credits - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(credit_return);
        end
    end

    // Issue headers, then symbols in address order
    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
            read_half <= 1'b0;
            address <= '0;
            request_valid <= 1'b0;
            read_enable <= 1'b0;
            release_valid <= 1'b0;
        end else begin
            request_valid <= issue;
            read_enable <= issue && phase == SYMBOLS;
            // Release a bank as its last read is issued. The writer sees the flag clear three cycles
            // later at the earliest, so its first write reaches the bank after that read.
            release_valid <= issue && phase == SYMBOLS && address[7:0] == 8'hFF;
            if (issue) begin
                case (phase)
                    IDLE: begin
                        phase <= HEADER;
                    end
                    HEADER: begin
                        phase <= SYMBOLS;
                        address <= '0;
                    end
                    default: begin
                        address <= address + 11'd1;
                        if (address == 11'd2047) begin
                            phase <= IDLE;
                            read_half <= ~read_half;
                        end
                    end
                endcase
            end
        end
    end

    // Tag each request with its header flags, last flag and half
    always_ff @(posedge clk) begin
        read_bank <= {read_half, address[10:8]};
        read_address <= address[7:0];
        request_tag[3] <= phase != SYMBOLS;
        request_tag[2] <= phase == HEADER;
        request_tag[1] <= phase == SYMBOLS && address == 11'd2047;
        request_tag[0] <= read_half;
    end

endmodule
