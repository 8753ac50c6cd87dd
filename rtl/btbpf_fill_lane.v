// ============================================================
// btbpf_fill_lane.v : fill lane with issue stage and skid buffer
// ============================================================

module btbpf_fill_lane (
    input          clk,
    input          core_rst,
    input          scan_en,
    input          grant,
    input  [69:0]  grant_data,
    output         space,
    output         fill_valid,
    input          fill_ready,
    output [71:0]  fill_data,
    output [2:0]   queued_valid,
    output [137:0] queued_address,
    output         sent_valid,
    output [45:0]  sent_address
);

    reg        issue_valid_q;
    reg [69:0] issue_data_q;
    reg        out_valid_q;
    reg [69:0] out_data_q;
    reg        hold_valid_q;
    reg [69:0] hold_data_q;
    reg        sent_valid_q;
    reg [45:0] sent_address_q;

    // ------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------
    // The grant is decided from these flops alone, so a lane takes a new
    // entry while any of its three places is free. A full lane with a
    // stalled port keeps its issue entry in place.
    assign space      = ~(issue_valid_q & out_valid_q & hold_valid_q);
    assign fill_valid = out_valid_q & ~core_rst;
    assign fill_data  = {out_data_q, 2'b00};

    wire transfer = fill_valid & fill_ready;

    wire out_stays   = out_valid_q & ~fill_ready;
    wire issue_stays = out_stays & hold_valid_q & issue_valid_q;

    // ------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst) begin
            issue_valid_q <= 1'b0;
            out_valid_q   <= 1'b0;
            hold_valid_q  <= 1'b0;
            sent_valid_q  <= 1'b0;
        end else begin
            issue_valid_q <= issue_stays ? 1'b1 : grant;
            out_valid_q   <= out_stays | hold_valid_q | issue_valid_q;
            hold_valid_q  <= out_stays ? hold_valid_q | issue_valid_q : hold_valid_q & issue_valid_q;
            sent_valid_q  <= transfer;
        end
    end

    // ------------------------------------------------------------
    // Data
    // ------------------------------------------------------------
    // A grant always finds the issue register free, so its gate needs no
    // term from the port and the ready reaches flops only.
    wire issue_clk;

    btbpf_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (grant | core_rst),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge issue_clk)
        issue_data_q <= grant_data;

    always @(posedge clk) begin
        if (~out_stays)
            out_data_q <= hold_valid_q ? hold_data_q : issue_data_q;

        if (out_stays ? ~hold_valid_q : hold_valid_q)
            hold_data_q <= issue_data_q;

        sent_address_q <= out_data_q[45:0];
    end

    // ------------------------------------------------------------
    // Addresses for the duplicate filter
    // ------------------------------------------------------------
    // Every granted entry stays visible here until the filter holds it,
    // one edge after its transfer.
    assign queued_valid   = {hold_valid_q, out_valid_q, issue_valid_q};
    assign queued_address = {hold_data_q[45:0], out_data_q[45:0], issue_data_q[45:0]};
    assign sent_valid     = sent_valid_q;
    assign sent_address   = sent_address_q;

endmodule
