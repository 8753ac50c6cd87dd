// ============================================================
// btbpf_history.v : history banks and their two read fields
// ============================================================

module btbpf_history #(
    parameter [31:0] BANK_CHANNELS = 32'h6492_4924
) (
    input          clk,
    input          core_rst,
    input          scan_en,
    input  [1:0]   hist_wr_valid,
    input  [11:0]  hist_wr_ptr0,
    input  [11:0]  hist_wr_ptr1,
    input  [63:0]  hist_wr_data0,
    input  [63:0]  hist_wr_data1,
    input  [15:0]  read_select,
    input  [23:0]  read_row,
    output [191:0] read_data
);

    // ------------------------------------------------------------
    // Write data by bank parity
    // ------------------------------------------------------------
    // The two entries of one cycle always fall in banks of opposite parity,
    // so each bank takes its data from one register without a multiplexer.
    wire        write_clk;
    reg  [63:0] even_data_q;
    reg  [63:0] odd_data_q;

    btbpf_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (hist_wr_valid[0] | core_rst),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk) begin
        even_data_q <= hist_wr_ptr0[0] ? hist_wr_data1 : hist_wr_data0;
        odd_data_q  <= hist_wr_ptr0[0] ? hist_wr_data0 : hist_wr_data1;
    end

    // ------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------
    wire [1023:0] bank_data;
    wire [15:0]   bank_selected;

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : gen_bank
            localparam [1:0] CHANNEL = BANK_CHANNELS[b * 2 +: 2];

            wire write0 = hist_wr_valid[0] & (hist_wr_ptr0[3:0] == b);
            wire write1 = hist_wr_valid[1] & (hist_wr_ptr1[3:0] == b);
            wire write  = write0 | write1;
            wire read   = read_select[b] & ~write;

            reg       enable_q;
            reg       write_q;
            reg [7:0] address_q;
            reg       selected_q;

            // Macro inputs come straight from these flops, which leaves the
            // whole next cycle for the wire to the far end of the strip.
            always @(posedge clk) begin
                if (core_rst) begin
                    enable_q   <= 1'b0;
                    write_q    <= 1'b0;
                    selected_q <= 1'b0;
                end else begin
                    enable_q   <= write | read;
                    write_q    <= write;
                    selected_q <= enable_q & ~write_q;
                end
            end

            always @(posedge clk) begin
                if (write0)
                    address_q <= hist_wr_ptr0[11:4];
                else if (write1)
                    address_q <= hist_wr_ptr1[11:4];
                else
                    address_q <= read_row[CHANNEL * 8 +: 8];
            end

            btbpf_sram_history u_sram (
                .clk        (clk),
                .enable     (enable_q),
                .write      (write_q),
                .address    (address_q),
                .write_data (b % 2 == 0 ? even_data_q : odd_data_q),
                .read_data  (bank_data[b * 64 +: 64])
            );

            assign bank_selected[b] = selected_q;
        end
    endgenerate

    // ------------------------------------------------------------
    // Read fields
    // ------------------------------------------------------------
    // Places a selected bank word on the channel of its bank.
    function [191:0] field_word;
        input [1:0]  channel;
        input        selected;
        input [63:0] word;
        begin
            field_word = {128'd0, {64{selected}} & word} << (channel * 64);
        end
    endfunction

    // Banks 0 to 7 form the west field and banks 8 to 15 the east field.
    // Each field registers one record per channel at its inner edge, so no
    // read crosses the strip in the cycle that it leaves the macro.
    reg [191:0] west_q;
    reg [191:0] east_q;
    reg [191:0] west_next;
    reg [191:0] east_next;

    integer k;

    always @(*) begin
        west_next = 192'd0;
        east_next = 192'd0;
        for (k = 0; k < 8; k = k + 1) begin
            west_next = west_next | field_word(BANK_CHANNELS[k * 2 +: 2], bank_selected[k], bank_data[k * 64 +: 64]);
            east_next = east_next | field_word(BANK_CHANNELS[(k + 8) * 2 +: 2], bank_selected[k + 8], bank_data[(k + 8) * 64 +: 64]);
        end
    end

    always @(posedge clk) begin
        west_q <= west_next;
        east_q <= east_next;
    end

    assign read_data = west_q | east_q;

endmodule
