// ============================================================
// scan_shift_tb.v : shift patterns through every scan chain
// ============================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS     = 16;
    localparam MAX_LENGTH = 2048;
    localparam TAIL       = 128;
    localparam CYCLES     = MAX_LENGTH + TAIL;

    reg         clk;
    reg         pclk;
    reg         scan_en;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;

    wire        cmt0_ready;
    wire        cmt1_ready;
    wire        miss_ready;
    wire        fill0_valid;
    wire        fill1_valid;
    wire [71:0] fill0_data;
    wire [71:0] fill1_data;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    btbpf dut (
        .clk         (clk),
        .rst_n       (1'b0),
        .pclk        (pclk),
        .presetn     (1'b0),
        .cmt0_valid  (1'b0),
        .cmt1_valid  (1'b0),
        .cmt0_ready  (cmt0_ready),
        .cmt1_ready  (cmt1_ready),
        .cmt0_data   (100'd0),
        .cmt1_data   (100'd0),
        .miss_valid  (1'b0),
        .miss_ready  (miss_ready),
        .miss_pc     (48'd0),
        .fill0_valid (fill0_valid),
        .fill1_valid (fill1_valid),
        .fill0_ready (1'b0),
        .fill1_ready (1'b0),
        .fill0_data  (fill0_data),
        .fill1_data  (fill1_data),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (12'd0),
        .apb_pwdata  (32'd0),
        .apb_pstrb   (4'd0),
        .apb_pprot   (3'd0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Shift clocks, both domains at 100 MHz
    initial begin
        clk  = 1'b0;
        pclk = 1'b0;
        forever begin
            #5;
            clk  = ~clk;
            pclk = ~pclk;
        end
    end

    integer         length [0:CHAINS-1];
    reg             sent   [0:CHAINS*CYCLES-1];
    reg    [15:0]   lfsr   [0:CHAINS-1];
    reg    [127:0]  option;
    integer         chain;
    integer         cycle;
    integer         longest;
    integer         checked;
    integer         errors;
    reg             expected;

    initial begin
        errors  = 0;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $sformat(option, "length%0d=%%d", chain);
            if (!$value$plusargs(option, length[chain])) begin
                $error("scan_shift: no +length%0d given", chain);
                errors = errors + 1;
                length[chain] = 0;
            end
            if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $error("scan_shift: chain %0d has length %0d", chain, length[chain]);
                errors = errors + 1;
                length[chain] = 1;
            end
            if (length[chain] > longest) begin
                longest = length[chain];
            end
            lfsr[chain] = 16'hace1 ^ (chain * 16'h1357);
        end

        scan_en = 1'b1;
        scan_in = 16'd0;
        checked = 0;

        // Drive and compare on the falling edge
        for (cycle = 0; cycle < longest + TAIL; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    // SDFH has only QN, so each flop inverts the data it shifts
                    expected = sent[chain*CYCLES + cycle - length[chain]] ^ length[chain][0];
                    if (scan_out[chain] !== expected) begin
                        if (errors < 20) begin
                            $error("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                                   chain, cycle, scan_out[chain], expected);
                        end
                        errors = errors + 1;
                    end
                    checked = checked + 1;
                end
                lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
                sent[chain*CYCLES + cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
            end
        end

        if (errors == 0) begin
            $display("scan_shift: PASS, %0d chains, %0d bits compared", CHAINS, checked);
        end
        else begin
            $error("scan_shift: FAIL, %0d of %0d bits wrong", errors, checked);
        end
        $finish;
    end

endmodule
