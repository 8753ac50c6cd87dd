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
    wire [1:0]  shift = {1'b0, push0} + {1'b0, push1};

    reg  [(DEPTH+2)*12-1:0] next_slot;
    reg  [(DEPTH+2)*6-1:0]  next_region;
    reg  [DEPTH+1:0] next_valid;

    reg  [5:0]  base_next;
    reg  [11:0] unknown_slot_next;
    reg         unknown_valid_next;

    integer n;
    integer step;
    always @(*) begin
        step = {30'd0, shift};

        // Present entries, less those overwritten now
        next_slot   = {((DEPTH + 2) * 12){1'b0}};
        next_region = {((DEPTH + 2) * 6){1'b0}};
        next_valid  = {(DEPTH + 2){1'b0}};

        base_next = base_region_q;
        for (n = DEPTH - 1; n >= 0; n = n - 1)
            if (overwritten[n])
                base_next = change_region_q[n * 6 +: 6];

        unknown_valid_next = unknown_valid_q & ({1'b0, unknown_age} + {11'd0, written} <= 13'd4095);
        unknown_slot_next  = unknown_slot_q;

        // Shifted by the new changes
        for (n = 0; n < DEPTH; n = n + 1) begin
            next_slot[(n + step) * 12 +: 12] = change_slot_q[n * 12 +: 12];
            next_region[(n + step) * 6 +: 6] = change_region_q[n * 6 +: 6];
            next_valid[n + step]             = change_valid_q[n] & ~overwritten[n];
        end

        if (push0 & push1) begin
            next_slot[23:12]  = hist_wr_ptr0;
            next_region[11:6] = hist_wr_region0;
            next_valid[1]     = 1'b1;
            next_slot[11:0]   = hist_wr_ptr1;
            next_region[5:0]  = hist_wr_region1;
            next_valid[0]     = 1'b1;
        end else if (push0 | push1) begin
            next_slot[11:0]  = push0 ? hist_wr_ptr0 : hist_wr_ptr1;
            next_region[5:0] = push0 ? hist_wr_region0 : hist_wr_region1;
            next_valid[0]    = 1'b1;
        end

        // Live changes pushed out at the back; the newer one gives the base
        if (next_valid[DEPTH + 1]) begin
            base_next          = next_region[(DEPTH + 1) * 6 +: 6];
            unknown_slot_next  = next_slot[(DEPTH + 1) * 12 +: 12] - 12'd1;
            unknown_valid_next = 1'b1;
        end
        if (next_valid[DEPTH]) begin
            base_next          = next_region[DEPTH * 6 +: 6];
            unknown_slot_next  = next_slot[DEPTH * 12 +: 12] - 12'd1;
            unknown_valid_next = 1'b1;
        end
    end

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
            change_valid_q  <= next_valid[DEPTH-1:0];
        end
    end

    always @(posedge clk) begin
        change_slot_q   <= next_slot[DEPTH*12-1:0];
        change_region_q <= next_region[DEPTH*6-1:0];
    end

endmodule
