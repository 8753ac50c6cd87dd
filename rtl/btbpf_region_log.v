// ============================================================
// btbpf_region_log.v : regions of the history entries
// ============================================================

module btbpf_region_log #(
    parameter DEPTH = 8
) (
    input             clk,
    input             core_rst,
    input  [1:0]      hist_wr_valid,
    input  [11:0]     hist_wr_ptr0,
    input  [11:0]     hist_wr_ptr1,
    input  [1:0]      hist_wr_change,
    input  [5:0]      hist_wr_region0,
    input  [5:0]      hist_wr_region1,
    input  [11:0]     query_slot,
    output reg [5:0]  query_region_q,
    output reg        query_known_q
);

    // A record holds no region. The log keeps the slots of the last DEPTH
    // entries whose region differs from the entry appended before them, and
    // gives a record the region of the last such change at or before it.
    // Entries older than a change that had to be dropped, and entries from
    // before a core reset, have no known region. The log follows the writes
    // of each cycle at its end, so it always describes what the macros hold.
    // The answer for a slot is registered, and a write of that slot in the
    // cycle of the query gives the answer, so that it describes the slot at
    // the next edge.

    // ------------------------------------------------------------
    // Ages
    // ------------------------------------------------------------
    // The age of a slot is the number of entries written after it; the
    // newest entry has age 0 and an entry is overwritten past age 4095.
    reg  [11:0] head_q;
    reg  [DEPTH*12-1:0] change_slot_q;
    reg  [DEPTH*6-1:0]  change_region_q;
    reg  [DEPTH-1:0] change_valid_q;
    reg  [11:0] unknown_slot_q;
    reg         unknown_valid_q;
    reg  [5:0]  base_region_q;

    wire [1:0]  written = {1'b0, hist_wr_valid[0]} + {1'b0, hist_wr_valid[1]};

    wire [11:0] query_age   = head_q - 12'd1 - query_slot;
    wire [11:0] unknown_age = head_q - 12'd1 - unknown_slot_q;

    wire [DEPTH-1:0] at_or_before;
    wire [DEPTH-1:0] overwritten;

    genvar k;
    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : gen_age
            wire [11:0] age = head_q - 12'd1 - change_slot_q[k * 12 +: 12];

            assign at_or_before[k] = change_valid_q[k] & (age >= query_age);
            assign overwritten[k]  = change_valid_q[k] & ({1'b0, age} + {11'd0, written} > 13'd4095);
        end
    endgenerate

    // ------------------------------------------------------------
    // Query
    // ------------------------------------------------------------
    // Changes are kept newest first, so the first one at or before the slot
    // gives its region.
    reg  [5:0] query_region;
    wire       query_known = ~(unknown_valid_q & (query_age >= unknown_age));

    integer q;
    always @(*) begin
        query_region = base_region_q;
        for (q = DEPTH - 1; q >= 0; q = q - 1)
            if (at_or_before[q])
                query_region = change_region_q[q * 6 +: 6];
    end

    wire query_write0 = hist_wr_valid[0] & (hist_wr_ptr0 == query_slot);
    wire query_write1 = hist_wr_valid[1] & (hist_wr_ptr1 == query_slot);

    always @(posedge clk) begin
        query_region_q <= query_write1 ? hist_wr_region1 : query_write0 ? hist_wr_region0 : query_region;
        query_known_q  <= query_write0 | query_write1 | query_known;
    end

    // ------------------------------------------------------------
    // Update
    // ------------------------------------------------------------
    // New changes enter at the front, lane 0's entry before lane 1's. A change
    // pushed out at the back while still live makes every older entry
    // unknown; one overwritten by the writer only moves the base region.
    wire        push0 = hist_wr_valid[0] & hist_wr_change[0];
    wire        push1 = hist_wr_valid[1] & hist_wr_change[1];
    wire        push_two = push0 & push1;
    wire        push_one = push0 ^ push1;

    wire [11:0] one_slot   = push0 ? hist_wr_ptr0 : hist_wr_ptr1;
    wire [5:0]  one_region = push0 ? hist_wr_region0 : hist_wr_region1;

    wire [DEPTH-1:0] kept = change_valid_q & ~overwritten;

    wire [DEPTH*12-1:0] next_slot;
    wire [DEPTH*6-1:0]  next_region;
    wire [DEPTH-1:0]    next_valid;

    generate
        for (k = 0; k < DEPTH; k = k + 1) begin : gen_shift
            wire [11:0] slot_by_one   = (k == 0) ? one_slot   : change_slot_q[(k == 0 ? 0 : k - 1) * 12 +: 12];
            wire [5:0]  region_by_one = (k == 0) ? one_region : change_region_q[(k == 0 ? 0 : k - 1) * 6 +: 6];
            wire        valid_by_one  = (k == 0) ? 1'b1       : kept[k == 0 ? 0 : k - 1];

            wire [11:0] slot_by_two   = (k == 0) ? hist_wr_ptr1    :
                                        (k == 1) ? hist_wr_ptr0    : change_slot_q[(k < 2 ? 0 : k - 2) * 12 +: 12];
            wire [5:0]  region_by_two = (k == 0) ? hist_wr_region1 :
                                        (k == 1) ? hist_wr_region0 : change_region_q[(k < 2 ? 0 : k - 2) * 6 +: 6];
            wire        valid_by_two  = (k < 2)  ? 1'b1            : kept[k < 2 ? 0 : k - 2];

            assign next_slot[k * 12 +: 12] = push_two ? slot_by_two   : push_one ? slot_by_one   : change_slot_q[k * 12 +: 12];
            assign next_region[k * 6 +: 6] = push_two ? region_by_two : push_one ? region_by_one : change_region_q[k * 6 +: 6];
            assign next_valid[k]           = push_two ? valid_by_two  : push_one ? valid_by_one  : kept[k];
        end
    endgenerate

    // The newest live change pushed out at the back, if any
    wire        out_newer  = push_two & kept[DEPTH-2];
    wire        out_older  = (push_two | push_one) & kept[DEPTH-1];
    wire        pushed_out = out_newer | out_older;
    wire [11:0] out_slot   = out_newer ? change_slot_q[(DEPTH-2) * 12 +: 12] : change_slot_q[(DEPTH-1) * 12 +: 12];
    wire [5:0]  out_region = out_newer ? change_region_q[(DEPTH-2) * 6 +: 6] : change_region_q[(DEPTH-1) * 6 +: 6];

    // The newest change overwritten now gives the base, unless a live one is
    // pushed out, which is newer still.
    reg [5:0] overwritten_region;

    integer n;
    always @(*) begin
        overwritten_region = base_region_q;
        for (n = DEPTH - 1; n >= 0; n = n - 1)
            if (overwritten[n])
                overwritten_region = change_region_q[n * 6 +: 6];
    end

    wire [5:0]  base_next          = pushed_out ? out_region : overwritten_region;
    wire [11:0] unknown_slot_next  = pushed_out ? out_slot - 12'd1 : unknown_slot_q;
    wire        unknown_valid_next = pushed_out | (unknown_valid_q & ({1'b0, unknown_age} + {11'd0, written} <= 13'd4095));

    always @(posedge clk) begin
        if (core_rst) begin
            // Nothing written before the reset has a known region.
            head_q          <= 12'd0;
            change_valid_q  <= {DEPTH{1'b0}};
            unknown_slot_q  <= 12'hfff;
            unknown_valid_q <= 1'b1;
            base_region_q   <= 6'd0;
        end else begin
            head_q          <= head_q + {10'd0, written};
            unknown_slot_q  <= unknown_slot_next;
            unknown_valid_q <= unknown_valid_next;
            base_region_q   <= base_next;
            change_valid_q  <= next_valid;
        end
    end

    always @(posedge clk) begin
        change_slot_q   <= next_slot;
        change_region_q <= next_region;
    end

endmodule
