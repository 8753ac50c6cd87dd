// ============================================================
// btbpf_order.v : least recently served order of the engines
// ============================================================

module btbpf_order #(
    parameter NUM_ENGINES = 8
) (
    input                                  clk,
    input                                  core_rst,
    input  [NUM_ENGINES-1:0]               served,
    output [NUM_ENGINES*NUM_ENGINES-1:0]   ahead
);

    // ahead[a * NUM_ENGINES + b] is set when engine a comes before engine b.
    // Served engines move behind all others and keep their own order.
    genvar a;
    genvar b;
    generate
        for (a = 0; a < NUM_ENGINES; a = a + 1) begin : gen_row
            for (b = 0; b < NUM_ENGINES; b = b + 1) begin : gen_column
                if (a < b) begin : gen_pair
                    reg ahead_q;

                    always @(posedge clk) begin
                        if (core_rst)
                            ahead_q <= 1'b1;
                        else if (served[a] & ~served[b])
                            ahead_q <= 1'b0;
                        else if (served[b] & ~served[a])
                            ahead_q <= 1'b1;
                    end

                    assign ahead[a * NUM_ENGINES + b] = ahead_q;
                    assign ahead[b * NUM_ENGINES + a] = ~ahead_q;
                end else if (a == b) begin : gen_self
                    assign ahead[a * NUM_ENGINES + b] = 1'b0;
                end
            end
        end
    endgenerate

endmodule
