// Frame buffer banks and read mux

module rxfe_frame_banks #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 write_enable,
    input  logic [3:0]           write_bank,
    input  logic [7:0]           write_address,
    input  logic [31:0]          write_data,
    input  logic                 request_valid,
    input  logic                 read_enable,
    input  logic [3:0]           read_bank,
    input  logic [7:0]           read_address,
    input  logic [TAG_WIDTH-1:0] request_tag,
    output logic                 result_valid,
    output logic [TAG_WIDTH-1:0] result_tag,
    output logic [31:0]          result_data
);

    // Split requests by row
    logic [1:0]            row_write_enable;
    logic [1:0][2:0]       row_write_index;
    logic [1:0][7:0]       row_write_address;
    logic [1:0][31:0]      row_write_data;
    logic [1:0]            row_read_enable;
    logic [1:0][2:0]       row_read_index;
    logic [1:0][7:0]       row_read_address;

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            if (rst) begin
                row_write_enable[r] <= 1'b0;
                row_read_enable[r] <= 1'b0;
            end else begin
                row_write_enable[r] <= write_enable && write_bank[3] == r[0];
                row_read_enable[r] <= read_enable && read_bank[3] == r[0];
            end
            row_write_index[r] <= write_bank[2:0];
            row_write_address[r] <= write_address;
            row_write_data[r] <= write_data;
            row_read_index[r] <= read_bank[2:0];
            row_read_address[r] <= read_address;
        end
    end

    // Drive each bank from its own registers
    logic [15:0]      bank_chip_enable;
    logic [15:0]      bank_write_enable;
    logic [15:0][7:0] bank_address;
    logic [1:0][31:0] bank_write_data;
    logic [15:0]      write_hit;
    logic [15:0]      read_hit;

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            write_hit[b] = row_write_enable[b/8] && row_write_index[b/8] == 3'(b % 8);
            read_hit[b] = row_read_enable[b/8] && row_read_index[b/8] == 3'(b % 8);
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 16; b++) begin
            if (rst) begin
                bank_chip_enable[b] <= 1'b0;
                bank_write_enable[b] <= 1'b0;
            end else begin
                bank_chip_enable[b] <= write_hit[b] || read_hit[b];
                bank_write_enable[b] <= write_hit[b];
            end
            bank_address[b] <= write_hit[b] ? row_write_address[b/8] : row_read_address[b/8];
        end
        for (int r = 0; r < 2; r++) begin
            bank_write_data[r] <= row_write_data[r];
        end
    end

    // Banks
    logic [15:0][31:0] bank_read_data;

    for (genvar b = 0; b < 16; b++) begin : g_bank
        rxfe_sram_256x32 u_sram (
            .clk          (clk),
            .chip_enable  (bank_chip_enable[b]),
            .write_enable (bank_write_enable[b]),
            .address      (bank_address[b]),
            .write_data   (bank_write_data[b/8]),
            .read_data    (bank_read_data[b])
        );
    end

    // Carry the request through the access
    logic [3:0]                 stage_valid;
    logic [3:0][TAG_WIDTH-1:0]  stage_tag;
    logic [3:0]                 stage_row;
    logic [1:0][2:0]            select_drive;
    logic [1:0][2:0]            select_access;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[2:0], request_valid};
        end
        stage_tag <= {stage_tag[2:0], request_tag};
        stage_row <= {stage_row[2:0], read_bank[3]};
        select_drive <= row_read_index;
        select_access <= select_drive;
    end

    // Mux eight banks within each row in the access cycle
    logic [1:0][31:0] row_read_data;

    always_ff @(posedge clk) begin
        for (int r = 0; r < 2; r++) begin
            row_read_data[r] <= bank_read_data[8*r + int'(select_access[r])];
        end
    end

    // Mux the two rows
    always_ff @(posedge clk) begin
        if (rst) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stage_valid[3];
        end
        result_tag <= stage_tag[3];
        result_data <= row_read_data[stage_row[3]];
    end

endmodule
