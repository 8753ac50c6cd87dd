// ============================================================
// btbpf_index.v : trigger index with lookup and update queue
// ============================================================

module btbpf_index (
    input             clk,
    input             core_rst,
    input             core_ready,
    input             ctrl_enable,
    input             scan_en,
    input             miss_valid,
    input  [47:0]     miss_pc,
    input  [1:0]      update_valid,
    input  [7:0]      update_set0,
    input  [20:0]     update_tag0,
    input  [11:0]     update_ptr0,
    input  [7:0]      update_set1,
    input  [20:0]     update_tag1,
    input  [11:0]     update_ptr1,
    output reg        lookup_valid,
    output reg [11:0] lookup_ptr,
    output reg [47:0] lookup_pc,
    output reg        sweep_done,
    output            event_misses,
    output            event_index_hits,
    output reg [1:0]  event_updates_dropped
);

    // ------------------------------------------------------------
    // Miss port register
    // ------------------------------------------------------------
    reg        miss_accept_q;
    reg [47:0] miss_pc_q;

    always @(posedge clk) begin
        miss_accept_q <= miss_valid & core_ready;
        miss_pc_q     <= miss_pc;
    end

    wire        lookup_now = miss_accept_q & ctrl_enable;
    wire [7:0]  miss_set   = miss_pc_q[9:2];
    wire [20:0] miss_tag   = miss_pc_q[30:10] ^ {4'd0, miss_pc_q[47:31]};

    assign event_misses = lookup_now;

    // ------------------------------------------------------------
    // Update queue
    // ------------------------------------------------------------
    reg  [2:0]   queue_count;
    reg  [1:0]   queue_write;
    reg  [1:0]   queue_read;
    wire [163:0] queue_entries;

    wire [40:0] arrival0 = {update_set0, update_tag0, update_ptr0};
    wire [40:0] arrival1 = {update_set1, update_tag1, update_ptr1};

    wire        first_valid  = update_valid[0] | update_valid[1];
    wire        second_valid = update_valid[0] & update_valid[1];
    wire [40:0] first_entry  = update_valid[0] ? arrival0 : arrival1;

    // Arrivals see the occupancy at the start of the cycle, so an entry
    // issued in the same cycle does not make room.
    wire room_one = ~queue_count[2];
    wire room_two = ~queue_count[2] & ~(queue_count[1] & queue_count[0]);

    wire enqueue_first  = first_valid & room_one;
    wire enqueue_second = second_valid & room_two;

    wire [1:0] dropped = {1'b0, first_valid & ~room_one} + {1'b0, second_valid & ~room_two};

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : gen_queue
            localparam [1:0] SLOT = slot;
            reg [40:0] entry;

            wire load_first  = enqueue_first & (queue_write == SLOT);
            wire load_second = enqueue_second & (queue_write + 2'd1 == SLOT);

            always @(posedge clk) begin
                if (load_first)
                    entry <= first_entry;
                else if (load_second)
                    entry <= arrival1;
            end

            assign queue_entries[slot * 41 +: 41] = entry;
        end
    endgenerate

    wire [40:0] queue_head = queue_entries[queue_read * 41 +: 41];
    wire [7:0]  head_set   = queue_head[40:33];
    wire [20:0] head_tag   = queue_head[32:12];
    wire [11:0] head_ptr   = queue_head[11:0];

    // ------------------------------------------------------------
    // Macro schedule
    // ------------------------------------------------------------
    reg        read_lookup_q;
    reg        read_update_q;
    reg        write_pending;
    reg [1:0]  write_way_q;
    reg [7:0]  write_set_q;
    reg [20:0] write_tag_q;
    reg [11:0] write_ptr_q;
    reg [7:0]  sweep_row;

    // Priority: sweep, lookup, update write, update read. A read is issued
    // only with both update stages empty, because its data must be taken
    // in the next cycle whatever the lookups do.
    wire sweep_now = ~sweep_done;
    wire write_now = write_pending & ~lookup_now & ~sweep_now;
    wire read_now  = (queue_count != 3'd0) & ~write_pending & ~read_update_q & ~lookup_now & ~sweep_now;

    wire [7:0] way_address = sweep_now     ? sweep_row
                           : lookup_now    ? miss_set
                           : write_pending ? write_set_q
                           :                 head_set;

    wire        way_write      = sweep_now | write_now;
    wire [33:0] way_write_data = sweep_now ? 34'd0 : {1'b1, write_tag_q, write_ptr_q};
    wire        way_read_all   = sweep_now | lookup_now | read_now;

    // ------------------------------------------------------------
    // Index ways
    // ------------------------------------------------------------
    wire [135:0] way_read_data;

    genvar way;
    generate
        for (way = 0; way < 4; way = way + 1) begin : gen_way
            localparam [1:0] WAY = way;

            btbpf_sram_index u_way (
                .clk        (clk),
                .enable     (way_read_all | (write_now & (write_way_q == WAY))),
                .write      (way_write),
                .address    (way_address),
                .write_data (way_write_data),
                .read_data  (way_read_data[way * 34 +: 34])
            );
        end
    endgenerate

    // ------------------------------------------------------------
    // Compare stage registers
    // ------------------------------------------------------------
    reg [7:0]  compare_set_q;
    reg [20:0] compare_tag_q;
    reg [11:0] update_ptr_q;
    reg [47:0] lookup_pc_q;

    always @(posedge clk) begin
        if (core_rst) begin
            read_lookup_q <= 1'b0;
            read_update_q <= 1'b0;
        end else begin
            read_lookup_q <= lookup_now;
            read_update_q <= read_now;
        end
    end

    always @(posedge clk) begin
        compare_set_q <= lookup_now ? miss_set : head_set;
        compare_tag_q <= lookup_now ? miss_tag : head_tag;
        update_ptr_q  <= head_ptr;
        lookup_pc_q   <= miss_pc_q;
    end

    // ------------------------------------------------------------
    // Tag compare
    // ------------------------------------------------------------
    wire [3:0]  way_valid;
    wire [3:0]  way_match;
    wire [47:0] way_ptr_masked;

    generate
        for (way = 0; way < 4; way = way + 1) begin : gen_compare
            wire [33:0] entry = way_read_data[way * 34 +: 34];

            assign way_valid[way]                 = entry[33];
            assign way_match[way]                 = entry[33] & (entry[32:12] == compare_tag_q);
            assign way_ptr_masked[way * 12 +: 12] = entry[11:0] & {12{way_match[way]}};
        end
    endgenerate

    wire        hit     = |way_match;
    wire [1:0]  hit_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
    wire [11:0] hit_ptr = way_ptr_masked[11:0] | way_ptr_masked[23:12] | way_ptr_masked[35:24] | way_ptr_masked[47:36];

    // ------------------------------------------------------------
    // Way choice for updates
    // ------------------------------------------------------------
    wire [767:0] plru_states;
    wire [2:0]   plru_state = plru_states[compare_set_q * 3 +: 3];

    wire [1:0] victim_way  = plru_state[0] ? {1'b1, plru_state[2]} : {1'b0, plru_state[1]};
    wire       any_invalid = ~&way_valid;
    wire [1:0] free_way    = ~way_valid[0] ? 2'd0
                           : ~way_valid[1] ? 2'd1
                           : ~way_valid[2] ? 2'd2
                           :                 2'd3;

    wire [1:0] chosen_way = hit         ? hit_way
                          : any_invalid ? free_way
                          :               victim_way;

    // ------------------------------------------------------------
    // Lookup result
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst)
            lookup_valid <= 1'b0;
        else
            lookup_valid <= read_lookup_q & hit;
    end

    always @(posedge clk) begin
        lookup_ptr <= hit_ptr;
        lookup_pc  <= lookup_pc_q;
    end

    assign event_index_hits = lookup_valid;

    // ------------------------------------------------------------
    // Update write stage
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst)
            write_pending <= 1'b0;
        else
            write_pending <= read_update_q | (write_pending & ~write_now);
    end

    always @(posedge clk) begin
        if (read_update_q) begin
            write_way_q <= chosen_way;
            write_set_q <= compare_set_q;
            write_tag_q <= compare_tag_q;
            write_ptr_q <= update_ptr_q;
        end
    end

    // ------------------------------------------------------------
    // Queue pointers and drop count
    // ------------------------------------------------------------
    wire [2:0] queue_added = {2'd0, enqueue_first} + {2'd0, enqueue_second};

    always @(posedge clk) begin
        if (core_rst) begin
            queue_count           <= 3'd0;
            queue_write           <= 2'd0;
            queue_read            <= 2'd0;
            event_updates_dropped <= 2'd0;
        end else begin
            queue_count           <= queue_count + queue_added - {2'd0, read_now};
            queue_write           <= queue_write + queue_added[1:0];
            queue_read            <= queue_read + {1'b0, read_now};
            event_updates_dropped <= dropped;
        end
    end

    // ------------------------------------------------------------
    // Invalidate sweep
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst) begin
            sweep_row  <= 8'd0;
            sweep_done <= 1'b0;
        end else if (sweep_now) begin
            sweep_row  <= sweep_row + 8'd1;
            sweep_done <= &sweep_row;
        end
    end

    // ------------------------------------------------------------
    // Pseudo-LRU state
    // ------------------------------------------------------------
    wire compare_valid = read_lookup_q | read_update_q;
    wire touch         = (read_lookup_q & hit) | read_update_q;

    genvar group;
    genvar set;
    generate
        for (group = 0; group < 16; group = group + 1) begin : gen_plru_group
            localparam [3:0] GROUP = group;

            wire group_selected = compare_set_q[7:4] == GROUP;
            wire group_touch    = touch & group_selected;
            wire group_clk;

            // The sixteen sets of a group share one gate, opened by any
            // compare in the group whether or not it touches.
            btbpf_clock_gate u_gate (
                .clk         (clk),
                .enable      (core_rst | (compare_valid & group_selected)),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            for (set = 0; set < 16; set = set + 1) begin : gen_plru_set
                localparam [3:0] SET = set;

                reg  [2:0] state;
                wire       set_touch = group_touch & (compare_set_q[3:0] == SET);

                always @(posedge group_clk) begin
                    if (core_rst) begin
                        state <= 3'd0;
                    end else if (set_touch) begin
                        state[0] <= ~chosen_way[1];
                        if (~chosen_way[1])
                            state[1] <= ~chosen_way[0];
                        if (chosen_way[1])
                            state[2] <= ~chosen_way[0];
                    end
                end

                assign plru_states[(group * 16 + set) * 3 +: 3] = state;
            end
        end
    endgenerate

endmodule
