// ============================================================
// btbpf_reset_sync.v : reset synchronizer, active-high output
// ============================================================

module btbpf_reset_sync (
    input  clk,
    input  reset_n,
    output reset
);

    reg stage1_q;
    reg stage2_q;

    // Reset is both asserted and released through the two flops, because
    // every register in the block resets synchronously.
    always @(posedge clk) begin
        stage1_q <= ~reset_n;
        stage2_q <= stage1_q;
    end

    assign reset = stage2_q;

endmodule
