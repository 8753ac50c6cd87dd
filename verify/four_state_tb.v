// ============================================================
// four_state_tb.v : no unknown control output after reset
// ============================================================

`timescale 1ns/1ps

module four_state_tb;

    reg          clk;
    reg          rst_n;
    reg          pclk;
    reg          presetn;
    reg          cmt0_valid;
    reg          cmt1_valid;
    wire         cmt0_ready;
    wire         cmt1_ready;
    reg  [99:0]  cmt0_data;
    reg  [99:0]  cmt1_data;
    reg          miss_valid;
    wire         miss_ready;
    reg  [47:0]  miss_pc;
    wire         fill0_valid;
    wire         fill1_valid;
    reg          fill0_ready;
    reg          fill1_ready;
    wire [71:0]  fill0_data;
    wire [71:0]  fill1_data;
    reg          apb_psel;
    reg          apb_penable;
    reg          apb_pwrite;
    reg  [11:0]  apb_paddr;
    reg  [31:0]  apb_pwdata;
    reg  [3:0]   apb_pstrb;
    reg  [2:0]   apb_pprot;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    btbpf dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .cmt0_valid  (cmt0_valid),
        .cmt1_valid  (cmt1_valid),
        .cmt0_ready  (cmt0_ready),
        .cmt1_ready  (cmt1_ready),
        .cmt0_data   (cmt0_data),
        .cmt1_data   (cmt1_data),
        .miss_valid  (miss_valid),
        .miss_ready  (miss_ready),
        .miss_pc     (miss_pc),
        .fill0_valid (fill0_valid),
        .fill1_valid (fill1_valid),
        .fill0_ready (fill0_ready),
        .fill1_ready (fill1_ready),
        .fill0_data  (fill0_data),
        .fill1_data  (fill1_data),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_pstrb   (apb_pstrb),
        .apb_pprot   (apb_pprot),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Clocks
    // pclk starts a third of a period late, so its edges drift against clk.
    initial begin
        clk = 1'b0;
        forever begin
            #0.5555;
            clk = ~clk;
        end
    end

    initial begin
        pclk = 1'b0;
        #3.3;
        forever begin
            #5;
            pclk = ~pclk;
        end
    end

    // Unknown control outputs
    reg     checking;
    integer errors;
    integer fills;

    initial begin
        checking = 1'b0;
        errors   = 0;
        fills    = 0;
    end

    always @(posedge clk) begin
        if (fill0_valid === 1'b1 && fill0_ready === 1'b1) begin
            fills = fills + 1;
        end
        if (fill1_valid === 1'b1 && fill1_ready === 1'b1) begin
            fills = fills + 1;
        end
    end

    always @(negedge clk) begin
        if (checking && ^{cmt0_ready, cmt1_ready, miss_ready, fill0_valid, fill1_valid} === 1'bx) begin
            if (errors < 20) begin
                $error("four_state: core outputs cmt0_ready %b cmt1_ready %b miss_ready %b fill0_valid %b fill1_valid %b",
                       cmt0_ready, cmt1_ready, miss_ready, fill0_valid, fill1_valid);
            end
            errors = errors + 1;
        end
    end

    always @(negedge pclk) begin
        if (checking && ^{apb_pready, apb_pslverr} === 1'bx) begin
            if (errors < 20) begin
                $error("four_state: APB outputs apb_pready %b apb_pslverr %b",
                       apb_pready, apb_pslverr);
            end
            errors = errors + 1;
        end
    end

    // APB access, returns once apb_pready completes it
    task apb_access(input write, input [11:0] address, input [31:0] data);
        integer wait_cycles;
        begin
            @(posedge pclk);
            #1;
            apb_psel    = 1'b1;
            apb_pwrite  = write;
            apb_paddr   = address;
            apb_pwdata  = data;
            apb_pstrb   = 4'hf;
            @(posedge pclk);
            #1;
            apb_penable = 1'b1;
            wait_cycles = 0;
            @(posedge pclk);
            while (apb_pready !== 1'b1 && wait_cycles < 64) begin
                wait_cycles = wait_cycles + 1;
                @(posedge pclk);
            end
            if (apb_pready !== 1'b1) begin
                $error("four_state: APB access to 0x%03h never completed", address);
                errors = errors + 1;
            end
            #1;
            apb_psel    = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite  = 1'b0;
        end
    endtask

    // Commit of one taken branch on each lane
    task commit_pair(input [47:0] address, input btb_miss);
        begin
            @(posedge clk);
            #0.1;
            cmt0_valid = 1'b1;
            cmt1_valid = 1'b1;
            cmt0_data  = {btb_miss, 1'b1, 2'd1, address + 48'h40, address};
            cmt1_data  = {1'b0, 1'b1, 2'd0, address + 48'h80, address + 48'h44};
            @(posedge clk);
            while (cmt0_ready !== 1'b1) begin
                @(posedge clk);
            end
            #0.1;
            cmt0_valid = 1'b0;
            cmt1_valid = 1'b0;
        end
    endtask

    integer cycle;

    initial begin
        rst_n       = 1'b0;
        presetn     = 1'b0;
        cmt0_valid  = 1'b0;
        cmt1_valid  = 1'b0;
        cmt0_data   = 100'd0;
        cmt1_data   = 100'd0;
        miss_valid  = 1'b0;
        miss_pc     = 48'd0;
        fill0_ready = 1'b1;
        fill1_ready = 1'b1;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_paddr   = 12'd0;
        apb_pwdata  = 32'd0;
        apb_pstrb   = 4'd0;
        apb_pprot   = 3'd0;
        scan_en     = 1'b0;
        scan_in     = 16'd0;

        // Both resets for ten pclk cycles, checked from the fifth on
        #50;
        checking = 1'b1;
        #50;
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Wait for the core ports to open after the index sweep
        cycle = 0;
        while (cmt0_ready !== 1'b1 && cycle < 2000) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        if (cmt0_ready !== 1'b1) begin
            $error("four_state: core ports still closed %0d cycles after reset", cycle);
            errors = errors + 1;
        end

        // Trigger and the stream behind it, then a miss on the trigger
        commit_pair(48'h0000_1234_5000, 1'b1);
        commit_pair(48'h0000_1234_6000, 1'b0);
        commit_pair(48'h0000_1234_7000, 1'b0);
        commit_pair(48'h0000_1234_8000, 1'b0);
        repeat (8) @(posedge clk);
        #0.1;
        miss_valid = 1'b1;
        miss_pc    = 48'h0000_1234_5000;
        @(posedge clk);
        #0.1;
        miss_valid = 1'b0;
        repeat (40) @(posedge clk);

        // Registers, a counter and an unmapped offset
        apb_access(1'b1, 12'h004, 32'h0000_0040);
        apb_access(1'b0, 12'h008, 32'd0);
        apb_access(1'b0, 12'h00c, 32'd0);
        apb_access(1'b0, 12'h100, 32'd0);
        apb_access(1'b0, 12'h7f0, 32'd0);
        apb_access(1'b1, 12'h000, 32'h0000_0001);
        repeat (100) @(posedge clk);

        if (errors == 0) begin
            $display("four_state: PASS, no unknown control output after reset, %0d fills", fills);
        end
        else begin
            $error("four_state: FAIL, %0d unknown samples", errors);
        end
        $finish;
    end

endmodule
