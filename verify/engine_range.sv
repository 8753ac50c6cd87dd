// ============================================================
// engine_range.sv : range, hold and cut properties of one engine
// ============================================================

module engine_range (
    input          clk,
    input          core_rst,
    input          start,
    input  [11:0]  lookup_ptr,
    input  [11:0]  max_len,
    input          check_grant,
    input          first_grant,
    input          replay,
    input          start_at_head,
    input          start_overwrite,
    input          hold_start,
    input          hold_release,
    input          cut,
    input  [11:0]  hist_head,
    input  [1:0]   hist_wr_valid,
    input  [11:0]  hist_wr_ptr0,
    input  [11:0]  hist_wr_ptr1,
    input          read_grant,
    input  [2:0]   return_mine,
    input  [2:0]   return_check,
    input  [191:0] return_data,
    input  [2:0]   return_duplicate,
    input          pop
);

    // One later stream holds the engine at a fixed point. The point is the
    // lookup pointer of the start that sets the hold, and the cut that a
    // passed check brings is made at it.
    (* anyconst *) reg [11:0] hold_point;
    reg held_q = 1'b0;

    // ------------------------------------------------------------
    // Start values as the engine control forms them
    // ------------------------------------------------------------
    // A replayed start has passed its check and makes no read.
    wire        check_done = check_grant | replay;
    wire        in_flight  = check_grant & first_grant & ~replay;
    wire [12:0] span       = {max_len == 12'd0, max_len};
    wire [11:0] read_ptr   = in_flight  ? lookup_ptr + 12'd1 :
                             check_done ? lookup_ptr :
                                          lookup_ptr - 12'd1;

    wire        request;
    wire        covered;
    wire        ahead;
    wire        active;
    wire        head_valid;

    // Engine state, made ports of the engine by the proof script
    wire        need_check_q;
    wire [12:0] requested;
    wire [12:0] remaining;
    wire [12:0] limit;
    wire [11:0] start_ptr;
    wire        exhausted_q;
    wire        request_q;
    wire [11:0] ptr_q;

    btbpf_engine u_engine (
        .clk              (clk),
        .core_rst         (core_rst),
        .scan_en          (1'b0),
        .start            (start),
        .start_ptr        (lookup_ptr),
        .start_pc         (46'd0),
        .start_span       (span),
        .start_read_ptr   (read_ptr),
        .start_remaining  (span - {12'd0, in_flight}),
        .start_exhausted  (in_flight & (max_len == 12'd1)),
        .start_need_check (~check_done),
        .start_in_flight  (in_flight),
        .start_at_head    (start_at_head),
        .start_overwrite  (start_overwrite),
        .start_checked    (replay),
        .start_check_region (6'd0),
        .start_check_known  (1'b0),
        .lookup_ptr       (lookup_ptr),
        .covered          (covered),
        .ahead            (ahead),
        .hold_start       (hold_start),
        .hold_row         ({7'd0, held_q}),
        .hold_ptrs        ({84'd0, hold_point}),
        .cut              (cut),
        .cut_ptr          (hold_point),
        .range_start      (),
        .check_wait       (),
        .check_passed     (),
        .hist_head        (hist_head),
        .hist_wr_valid    (hist_wr_valid),
        .hist_wr_ptr0     (hist_wr_ptr0),
        .hist_wr_ptr1     (hist_wr_ptr1),
        .hist_wr_region0  (6'd0),
        .hist_wr_region1  (6'd0),
        .request          (request),
        .request_ptr      (),
        .request_check    (),
        .read_grant       (read_grant),
        .return_mine      (return_mine),
        .return_check     (return_check),
        .return_data      (return_data),
        .return_duplicate (return_duplicate),
        .channel_address  (138'd0),
        .window_match     (),
        .region_next      (),
        .check_fail       (),
        .head_valid       (head_valid),
        .head_data        (),
        .pop              (pop),
        .active           (active),
        .free             (),
        .end_head         (),
        .end_check        (),
        .end_overwrite    (),
        .end_max_len      (),
        .end_replaced     (),
        .duplicate_drop   (),
        .need_check_q     (need_check_q),
        .requested_q      (requested),
        .remaining_q      (remaining),
        .range_span_q     (limit),
        .range_start_q    (start_ptr),
        .exhausted_q      (exhausted_q),
        .request_q        (request_q),
        .ptr_q            (ptr_q)
    );

    // ------------------------------------------------------------
    // Environment
    // ------------------------------------------------------------
    reg started   = 1'b0;
    reg clk_state = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    // The hold as the engine control keeps it for one holder: set by a start
    // elsewhere whose pointer lies ahead, cleared by this engine's own start,
    // by a reset, by a release or once the cut is made.
    always @(posedge clk)
        if (core_rst || start)
            held_q <= 1'b0;
        else if (hold_start)
            held_q <= 1'b1;
        else if (hold_release || cut)
            held_q <= 1'b0;

    // One step of the proof is half a clock period.
    always @($global_clock)
        clk_state <= clk;

    always @(*) begin
        assume (clk != clk_state);
        if (!started)
            assume (core_rst);
        assume (!read_grant || request);
        assume (!pop || head_valid);
        assume (!hold_start || (ahead && !start && lookup_ptr == hold_point && !held_q));
        assume (!cut || (held_q && !start && !hold_start));
        assume (!start || !core_rst);
        assume (!first_grant || check_grant);
        assume ($onehot0(return_mine));
    end

    // ------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------
    wire        grant_record = read_grant & ~need_check_q;
    wire [12:0] hold_offset  = {1'b0, hold_point - start_ptr};

    always @(*) begin
        if (started && !core_rst && active) begin
            assert (requested <= limit && requested + remaining == limit);
            assert (limit != 13'd0 && limit <= 13'd4096);
            assert (exhausted_q == (remaining == 13'd0));
            assert (!request_q || !exhausted_q);
            if (need_check_q)
                assert (ptr_q == start_ptr - 12'd1 && requested == 13'd0);
            else
                assert (ptr_q == start_ptr + requested[11:0]);
            if (grant_record)
                assert (requested < limit);
            // A held engine never passes the hold point, which stays inside
            // its range, and is never granted the entry there.
            if (held_q)
                assert (hold_offset >= requested && hold_offset < limit && hold_offset != 13'd0);
            if (held_q && grant_record)
                assert (ptr_q != hold_point);
        end
    end

    // ------------------------------------------------------------
    // Reachable cuts
    // ------------------------------------------------------------
    always @(*) begin
        if (started && !core_rst) begin
            cover (held_q && request_q && ptr_q + 12'd1 == hold_point);
            cover (cut && grant_record && hold_point == ptr_q + 12'd1);
            cover (cut && !read_grant && limit - requested > 13'd2);
            cover (held_q && !request && ptr_q == hold_point && !exhausted_q);
        end
    end

endmodule
