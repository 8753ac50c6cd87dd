// ============================================================
// btbpf_engine.v : stream engine with window and end detection
// ============================================================

module btbpf_engine #(
    parameter        NUM_ENGINES        = 8,
    parameter [11:0] OVERWRITE_DISTANCE = 12'd4092
) (
    input                       clk,
    input                       core_rst,
    input                       scan_en,

    input                       start,
    input  [11:0]               start_ptr,
    input  [47:2]               start_pc,
    input  [12:0]               start_span,
    input  [11:0]               start_read_ptr,
    input  [12:0]               start_remaining,
    input                       start_exhausted,
    input                       start_need_check,
    input                       start_in_flight,
    input                       start_at_head,
    input                       start_overwrite,
    input                       start_checked,
    input  [5:0]                start_check_region,
    input                       start_check_known,

    input  [11:0]               lookup_ptr,
    output                      covered,
    output                      ahead,

    // Holds and cuts by later streams
    input                       hold_start,
    input  [NUM_ENGINES-1:0]    hold_row,
    input  [NUM_ENGINES*12-1:0] hold_ptrs,
    input                       cut,
    input  [11:0]               cut_ptr,
    output [11:0]               range_start,
    output                      check_wait,
    output                      check_passed,

    input  [11:0]               hist_head,
    input  [1:0]                hist_wr_valid,
    input  [11:0]               hist_wr_ptr0,
    input  [11:0]               hist_wr_ptr1,
    input  [5:0]                hist_wr_region0,
    input  [5:0]                hist_wr_region1,
    output                      request,
    output [11:0]               request_ptr,
    output                      request_check,
    input                       read_grant,

    input  [2:0]                return_mine,
    input  [2:0]                return_check,
    input  [191:0]              return_data,
    input  [2:0]                return_duplicate,
    input  [137:0]              channel_address,
    output [2:0]                window_match,
    output [5:0]                region_next,
    output                      check_fail,

    output                      head_valid,
    output [69:0]               head_data,
    input                       pop,

    output                      active,
    output                      free,
    output                      end_head,
    output                      end_check,
    output                      end_overwrite,
    output                      end_max_len,
    output                      end_replaced,
    output                      duplicate_drop
);

    localparam [15:0] MARKER_CODE = 16'h8000;

    // ------------------------------------------------------------
    // Stream state
    // ------------------------------------------------------------
    reg        active_q;
    reg        need_check_q;
    reg        check_flight_q;
    reg        check_passed_q;
    reg [5:0]  check_region_q;
    reg        check_known_q;
    reg [11:0] ptr_q;
    reg [12:0] remaining_q;
    reg [12:0] requested_q;
    reg        exhausted_q;
    reg [5:0]  region_q;
    reg [2:0]  occupancy_q;
    reg        dropped_q;
    reg        at_head_q;
    reg        overwrite_q;
    reg        request_q;
    reg [3:0]  slot_valid_q;
    reg [1:0]  read_slot_q;
    reg [1:0]  write_slot_q;

    reg [47:2] pc_q;
    reg [11:0] range_start_q;
    reg [12:0] range_span_q;

    // ------------------------------------------------------------
    // Returned entries
    // ------------------------------------------------------------
    wire [2:0] check_select  = return_mine & return_check;
    wire [2:0] record_select = return_mine & ~return_check;
    wire       check_arrive  = |check_select;
    wire       record_arrive = |record_select;

    wire [63:0] record = ({64{record_select[0]}} & return_data[63:0])
                       | ({64{record_select[1]}} & return_data[127:64])
                       | ({64{record_select[2]}} & return_data[191:128]);

    wire [61:0] check_entry = ({62{check_select[0]}} & return_data[61:0])
                            | ({62{check_select[1]}} & return_data[125:64])
                            | ({62{check_select[2]}} & return_data[189:128]);

    // Start check
    // A marker carries its region. A record does not, so its region comes
    // from the region log at the start, or from the append that wrote the
    // check entry while the engine still had to read it. A record whose
    // region the log no longer knows fails.
    wire check_marker = check_entry[61:46] == MARKER_CODE;
    wire check_low    = check_entry[39:0] == pc_q[41:2];
    wire check_high   = check_entry[45:40] == pc_q[47:42];
    wire region_match = check_known_q & (check_region_q == pc_q[47:42]);
    wire check_bad    = check_arrive & ~(check_low & (check_marker ? check_high : region_match));
    wire check_good   = check_arrive & ~check_bad;

    // Record, marker or duplicate
    wire record_marker    = record[61:46] == MARKER_CODE;
    wire record_duplicate = |(record_select & return_duplicate);
    wire record_kept      = record_arrive & ~check_bad;
    wire push             = record_kept & ~record_marker & ~record_duplicate;
    wire dropped          = record_kept & (record_marker | record_duplicate);
    wire marker_kept      = record_kept & record_marker;

    // The arbiter registers this value with the tags of the next return,
    // which keeps the region of a channel address off the duplicate path.
    assign region_next = start       ? start_pc[47:42] :
                         marker_kept ? record[45:40] :
                                       region_q;

    assign check_fail     = check_bad;
    assign duplicate_drop = record_kept & ~record_marker & record_duplicate;

    // ------------------------------------------------------------
    // Stream end
    // ------------------------------------------------------------
    assign end_check     = active_q & check_bad;
    assign end_overwrite = active_q & ~check_bad & overwrite_q;
    assign end_head      = active_q & ~check_bad & ~overwrite_q & at_head_q;
    assign end_max_len   = active_q & ~check_bad & ~overwrite_q & ~at_head_q & exhausted_q;

    wire stream_end = end_check | end_overwrite | end_head | end_max_len;

    assign end_replaced = start & active_q & ~stream_end;

    // ------------------------------------------------------------
    // Cut by a later stream
    // ------------------------------------------------------------
    // A later stream whose start check has passed cuts this one at its start
    // pointer. The hold has kept the pointer from passing that entry, so the
    // cut only shortens the range. A cut beyond the present range is void.
    wire        grant_record  = read_grant & ~need_check_q;
    wire [12:0] cut_offset    = {1'b0, cut_ptr - range_start_q};
    wire        cut_apply     = cut & (cut_offset < range_span_q);
    wire [12:0] cut_remaining = cut_offset - requested_q - {12'd0, grant_record};
    wire        cut_last      = cut_apply & (cut_remaining == 13'd0);

    // ------------------------------------------------------------
    // Holds
    // ------------------------------------------------------------
    // While a later stream's start check is outstanding, this engine
    // requests no entry from that stream's start pointer on. The flag is
    // formed for the pointer after this cycle's grant, like the head and
    // overwrite flags. A hold set in this cycle's start lies at the lookup
    // pointer and can only be reached through this cycle's grant.
    wire [11:0] ptr_step = ptr_q + 12'd1;
    wire [NUM_ENGINES-1:0] hold_here;
    wire [NUM_ENGINES-1:0] hold_step;

    genvar h;
    generate
        for (h = 0; h < NUM_ENGINES; h = h + 1) begin : gen_hold
            assign hold_here[h] = hold_row[h] & (hold_ptrs[h * 12 +: 12] == ptr_q);
            assign hold_step[h] = hold_row[h] & (hold_ptrs[h * 12 +: 12] == ptr_step);
        end
    endgenerate

    // The check read is no entry of the stream and is never held.
    wire hold_reach = read_grant ? |hold_step | (hold_start & (lookup_ptr == ptr_step)) : |hold_here;
    wire hold_next  = hold_reach & ~(need_check_q & ~read_grant);

    // ------------------------------------------------------------
    // Next read
    // ------------------------------------------------------------
    wire [11:0] distance = hist_head - ptr_q;

    // The flags below look one read ahead, so the request register already
    // knows whether the pointer after this cycle's grant may be read.
    wire active_next    = active_q & ~stream_end;
    wire at_head_next   = read_grant ? distance == 12'd1 : distance == 12'd0;
    wire overwrite_next = read_grant ? distance > OVERWRITE_DISTANCE : distance >= OVERWRITE_DISTANCE;
    wire exhausted_next = grant_record ? remaining_q == 13'd1 : exhausted_q;

    // Occupancy counts window entries and records in flight. A pop frees its
    // slot for requests one cycle late and a dropped return two cycles late,
    // which keeps the insertion grant and the duplicate result away from the
    // request register and the occupancy adder.
    wire room_next = grant_record ? occupancy_q < 3'd3 : occupancy_q < 3'd4;

    wire request_next = active_next & ~at_head_next & ~overwrite_next & ~exhausted_next & room_next & ~hold_next;

    wire [2:0] occupancy_next = occupancy_q + {2'b00, grant_record} - {2'b00, pop} - {2'b00, dropped_q};

    // ------------------------------------------------------------
    // Region of the check entry
    // ------------------------------------------------------------
    // The region log answers for the entry before the lookup pointer one
    // cycle after the start, which is before the check can return. An engine
    // that reads its check entry itself then follows the appends to that
    // entry until the read, so it compares the region of what it reads.
    reg started_q;

    wire check_write0 = need_check_q & hist_wr_valid[0] & (hist_wr_ptr0 == ptr_q);
    wire check_write1 = need_check_q & hist_wr_valid[1] & (hist_wr_ptr1 == ptr_q);

    always @(posedge clk) begin
        started_q <= start & ~core_rst;

        if (check_write1) begin
            check_region_q <= hist_wr_region1;
            check_known_q  <= 1'b1;
        end else if (check_write0) begin
            check_region_q <= hist_wr_region0;
            check_known_q  <= 1'b1;
        end else if (started_q) begin
            check_region_q <= start_check_region;
            check_known_q  <= start_check_known;
        end
    end

    // ------------------------------------------------------------
    // State registers
    // ------------------------------------------------------------
    wire [3:0] push_mask = {3'b000, push} << write_slot_q;
    wire [3:0] pop_mask  = {3'b000, pop} << read_slot_q;

    // A start keeps the window, which then fills the records of a replaced
    // stream ahead of the new one. Other windows may have dropped copies of
    // those records. Reads in flight are discarded.
    wire [3:0] slot_valid_next = (slot_valid_q | push_mask) & ~pop_mask;
    wire [2:0] window_count    = {2'b00, slot_valid_next[0]} + {2'b00, slot_valid_next[1]}
                               + {2'b00, slot_valid_next[2]} + {2'b00, slot_valid_next[3]};

    always @(posedge clk) begin
        if (core_rst) begin
            active_q       <= 1'b0;
            need_check_q   <= 1'b0;
            check_flight_q <= 1'b0;
            check_passed_q <= 1'b0;
            exhausted_q    <= 1'b0;
            occupancy_q    <= 3'd0;
            dropped_q      <= 1'b0;
            at_head_q      <= 1'b0;
            overwrite_q    <= 1'b0;
            request_q      <= 1'b0;
            slot_valid_q   <= 4'b0000;
            read_slot_q    <= 2'd0;
            write_slot_q   <= 2'd0;
        end else if (start) begin
            active_q       <= 1'b1;
            need_check_q   <= start_need_check;
            check_flight_q <= ~start_need_check & ~start_checked;
            check_passed_q <= start_checked;
            exhausted_q    <= start_exhausted;
            occupancy_q    <= window_count + {2'b00, start_in_flight};
            dropped_q      <= 1'b0;
            at_head_q      <= start_at_head;
            overwrite_q    <= start_overwrite;
            request_q      <= ~start_at_head & ~start_overwrite & ~start_exhausted & ~window_count[2];
            slot_valid_q   <= slot_valid_next;
            read_slot_q    <= read_slot_q + {1'b0, pop};
            write_slot_q   <= write_slot_q + {1'b0, push};
        end else if (check_bad) begin
            active_q       <= 1'b0;
            check_flight_q <= 1'b0;
            occupancy_q    <= 3'd0;
            dropped_q      <= 1'b0;
            request_q      <= 1'b0;
            slot_valid_q   <= 4'b0000;
            read_slot_q    <= 2'd0;
            write_slot_q   <= 2'd0;
        end else begin
            active_q       <= active_next;
            need_check_q   <= need_check_q & ~read_grant;
            check_flight_q <= (check_flight_q & ~check_arrive) | (need_check_q & read_grant);
            check_passed_q <= check_passed_q | check_good;
            exhausted_q    <= exhausted_next | cut_last;
            occupancy_q    <= occupancy_next;
            dropped_q      <= dropped;
            at_head_q      <= at_head_next;
            overwrite_q    <= overwrite_next;
            request_q      <= request_next & ~cut_last;
            slot_valid_q   <= slot_valid_next;
            read_slot_q    <= read_slot_q + {1'b0, pop};
            write_slot_q   <= write_slot_q + {1'b0, push};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            ptr_q       <= start_read_ptr;
            remaining_q <= start_remaining;
            requested_q <= {12'd0, start_in_flight};
        end else begin
            ptr_q       <= ptr_q + {11'd0, read_grant};
            remaining_q <= cut_apply ? cut_remaining : remaining_q - {12'd0, grant_record};
            requested_q <= requested_q + {12'd0, grant_record};
        end

        region_q <= region_next;
    end

    // ------------------------------------------------------------
    // Start registers
    // ------------------------------------------------------------
    wire start_clk;

    btbpf_clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start | core_rst),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    always @(posedge start_clk) begin
        pc_q          <= start_pc;
        range_start_q <= start_ptr;
    end

    wire span_clk;

    btbpf_clock_gate u_span_gate (
        .clk         (clk),
        .enable      (start | cut_apply | core_rst),
        .test_enable (scan_en),
        .gated_clk   (span_clk)
    );

    always @(posedge span_clk)
        range_span_q <= start ? start_span : cut_offset;

    // ------------------------------------------------------------
    // Window
    // ------------------------------------------------------------
    wire [69:0]  slot_entry = {record[63:40], region_q, record[39:0]};
    wire [279:0] slot_data;

    genvar i;
    genvar c;
    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_slot
            wire       slot_clk;
            reg [69:0] entry_q;

            // The slot is written by every return aimed at it, kept or not,
            // so the duplicate result stays out of the gate enable.
            btbpf_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      ((record_arrive & (write_slot_q == i)) | core_rst),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk)
                entry_q <= slot_entry;

            assign slot_data[i * 70 +: 70] = entry_q;
        end

        for (c = 0; c < 3; c = c + 1) begin : gen_match
            wire [3:0] slot_hit;

            for (i = 0; i < 4; i = i + 1) begin : gen_compare
                assign slot_hit[i] = slot_valid_q[i] & (slot_data[i * 70 +: 46] == channel_address[c * 46 +: 46]);
            end

            assign window_match[c] = |slot_hit;
        end
    endgenerate

    assign head_valid = slot_valid_q[read_slot_q];
    assign head_data  = slot_data[read_slot_q * 70 +: 70];

    // ------------------------------------------------------------
    // Range of a running stream
    // ------------------------------------------------------------
    wire [12:0] lookup_offset = {1'b0, lookup_ptr - range_start_q};
    wire        in_span       = active_q & (lookup_offset < range_span_q);

    assign covered = in_span & (lookup_offset <= requested_q);
    assign ahead   = in_span & (lookup_offset > requested_q);

    // ------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------
    // A check is awaited while its read is in flight, or while an active
    // engine still has to issue it. An engine that ends before issuing its
    // check read never reads it, and its holds are released.
    assign request       = request_q;
    assign request_ptr   = ptr_q;
    assign request_check = need_check_q;
    assign active        = active_q;
    assign free          = ~active_q & (occupancy_q == 3'd0);
    assign range_start   = range_start_q;
    assign check_wait    = check_flight_q | (need_check_q & active_q);
    assign check_passed  = check_passed_q;

endmodule
