// ============================================================
// btbpf.v : BTB stream prefetcher top level
// ============================================================

module btbpf #(
    parameter NUM_ENGINES = 8
) (
    input          clk,
    input          rst_n,
    input          pclk,
    input          presetn,
    input          cmt0_valid,
    input          cmt1_valid,
    output         cmt0_ready,
    output         cmt1_ready,
    input  [99:0]  cmt0_data,
    input  [99:0]  cmt1_data,
    input          miss_valid,
    output         miss_ready,
    input  [47:0]  miss_pc,
    output         fill0_valid,
    output         fill1_valid,
    input          fill0_ready,
    input          fill1_ready,
    output [71:0]  fill0_data,
    output [71:0]  fill1_data,
    input          apb_psel,
    input          apb_penable,
    input          apb_pwrite,
    input  [11:0]  apb_paddr,
    input  [31:0]  apb_pwdata,
    input  [3:0]   apb_pstrb,
    input  [2:0]   apb_pprot,
    output [31:0]  apb_prdata,
    output         apb_pready,
    output         apb_pslverr,
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

    localparam WIDTH = $clog2(NUM_ENGINES + 1);

    // Channel of each history bank, two bits per bank from bank 0 up
    // (0 1 2 0 1 2 0 1 2 0 1 2 0 1 2 1). Neighbouring banks, 15 and 0
    // included, always differ.
    localparam [31:0] BANK_CHANNELS = 32'h6492_4924;

    // A stream stops four entries before the writer wraps onto its pointer,
    // because it sees the write pointer one cycle late and two entries can
    // be written in a cycle.
    localparam [11:0] OVERWRITE_DISTANCE = 12'd4092;

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // ============================================================
    // Control and counters
    // ============================================================
    wire        core_rst;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        core_open;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        core_ready;
    wire        ctrl_enable;
    wire [11:0] ctrl_max_len;
    wire        sweep_done;
    wire [3:0]  counter_index;
    wire [31:0] counter_data;

    btbpf_apb #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_apb (
        .pclk          (pclk),
        .presetn       (presetn),
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_pprot     (apb_pprot),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .core_rst      (core_rst),
        .core_open     (core_open),
        .core_ready    (core_ready),
        .ctrl_enable   (ctrl_enable),
        .ctrl_max_len  (ctrl_max_len),
        .sweep_done    (sweep_done),
        .counter_index (counter_index),
        .counter_data  (counter_data)
    );

    assign cmt0_ready = core_ready;
    assign cmt1_ready = core_ready;
    assign miss_ready = core_ready;

    wire [1:0]       event_records;
    wire [1:0]       event_far_dropped;
    wire [1:0]       event_triggers;
    wire [1:0]       event_updates_dropped;
    wire             event_misses;
    wire             event_index_hits;
    wire [1:0]       event_stream_started;
    wire [1:0]       event_hit_in_stream;
    wire [WIDTH-1:0] event_end_head;
    wire [WIDTH-1:0] event_end_check;
    wire [WIDTH-1:0] event_end_overwrite;
    wire [WIDTH-1:0] event_end_max_len;
    wire             event_end_replaced;
    wire [1:0]       event_fills;
    wire [WIDTH:0]   event_duplicates;
    wire [WIDTH-1:0] event_busy;

    btbpf_counters #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_counters (
        .clk                   (clk),
        .core_rst              (core_rst),
        .event_records         (event_records),
        .event_far_dropped     (event_far_dropped),
        .event_triggers        (event_triggers),
        .event_updates_dropped (event_updates_dropped),
        .event_misses          (event_misses),
        .event_index_hits      (event_index_hits),
        .event_stream_started  (event_stream_started),
        .event_hit_in_stream   (event_hit_in_stream),
        .event_end_head        (event_end_head),
        .event_end_check       (event_end_check),
        .event_end_overwrite   (event_end_overwrite),
        .event_end_max_len     (event_end_max_len),
        .event_end_replaced    (event_end_replaced),
        .event_fills           (event_fills),
        .event_duplicates      (event_duplicates),
        .event_busy            (event_busy),
        .read_index            (counter_index),
        .read_data             (counter_data)
    );

    // ============================================================
    // Record side
    // ============================================================
    wire [1:0]  hist_wr_valid;
    wire [11:0] hist_wr_ptr0;
    wire [11:0] hist_wr_ptr1;
    wire [63:0] hist_wr_data0;
    wire [63:0] hist_wr_data1;
    wire [1:0]  hist_wr_change;
    wire [5:0]  hist_wr_region0;
    wire [5:0]  hist_wr_region1;
    wire [11:0] hist_head;

    wire [1:0]  update_valid;
    wire [7:0]  update_set0;
    wire [20:0] update_tag0;
    wire [11:0] update_ptr0;
    wire [7:0]  update_set1;
    wire [20:0] update_tag1;
    wire [11:0] update_ptr1;

    btbpf_recorder u_recorder (
        .clk               (clk),
        .core_rst          (core_rst),
        .core_ready        (core_ready),
        .ctrl_enable       (ctrl_enable),
        .cmt0_valid        (cmt0_valid),
        .cmt0_data         (cmt0_data),
        .cmt1_valid        (cmt1_valid),
        .cmt1_data         (cmt1_data),
        .hist_wr_valid     (hist_wr_valid),
        .hist_wr_ptr0      (hist_wr_ptr0),
        .hist_wr_ptr1      (hist_wr_ptr1),
        .hist_wr_data0     (hist_wr_data0),
        .hist_wr_data1     (hist_wr_data1),
        .hist_wr_change    (hist_wr_change),
        .hist_wr_region0   (hist_wr_region0),
        .hist_wr_region1   (hist_wr_region1),
        .hist_head         (hist_head),
        .update_valid      (update_valid),
        .update_set0       (update_set0),
        .update_tag0       (update_tag0),
        .update_ptr0       (update_ptr0),
        .update_set1       (update_set1),
        .update_tag1       (update_tag1),
        .update_ptr1       (update_ptr1),
        .event_records     (event_records),
        .event_far_dropped (event_far_dropped),
        .event_triggers    (event_triggers)
    );

    wire        lookup_valid;
    wire [11:0] lookup_ptr;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] lookup_pc;
    /* verilator lint_on UNUSEDSIGNAL */

    btbpf_index u_index (
        .clk                   (clk),
        .core_rst              (core_rst),
        .core_ready            (core_ready),
        .ctrl_enable           (ctrl_enable),
        .scan_en               (scan_en),
        .miss_valid            (miss_valid),
        .miss_pc               (miss_pc),
        .update_valid          (update_valid),
        .update_set0           (update_set0),
        .update_tag0           (update_tag0),
        .update_ptr0           (update_ptr0),
        .update_set1           (update_set1),
        .update_tag1           (update_tag1),
        .update_ptr1           (update_ptr1),
        .lookup_valid          (lookup_valid),
        .lookup_ptr            (lookup_ptr),
        .lookup_pc             (lookup_pc),
        .sweep_done            (sweep_done),
        .event_misses          (event_misses),
        .event_index_hits      (event_index_hits),
        .event_updates_dropped (event_updates_dropped)
    );

    // ============================================================
    // History
    // ============================================================
    wire [15:0]  read_select;
    wire [23:0]  read_row;
    wire [191:0] read_data;

    btbpf_history #(
        .BANK_CHANNELS (BANK_CHANNELS)
    ) u_history (
        .clk           (clk),
        .core_rst      (core_rst),
        .scan_en       (scan_en),
        .hist_wr_valid (hist_wr_valid),
        .hist_wr_ptr0  (hist_wr_ptr0),
        .hist_wr_ptr1  (hist_wr_ptr1),
        .hist_wr_data0 (hist_wr_data0),
        .hist_wr_data1 (hist_wr_data1),
        .read_select   (read_select),
        .read_row      (read_row),
        .read_data     (read_data)
    );

    // ============================================================
    // Regions of the history entries
    // ============================================================
    // The start check of a record compares the region of the entry before
    // the lookup pointer, which the log gives one cycle after the start.
    wire [5:0] start_check_region;
    wire       start_check_known;

    btbpf_region_log u_region_log (
        .clk             (clk),
        .core_rst        (core_rst),
        .hist_wr_valid   (hist_wr_valid),
        .hist_wr_ptr0    (hist_wr_ptr0),
        .hist_wr_ptr1    (hist_wr_ptr1),
        .hist_wr_change  (hist_wr_change),
        .hist_wr_region0 (hist_wr_region0),
        .hist_wr_region1 (hist_wr_region1),
        .query_slot      (lookup_ptr - 12'd1),
        .query_region_q  (start_check_region),
        .query_known_q   (start_check_known)
    );

    // ============================================================
    // Stream starts
    // ============================================================
    wire                   start_check_grant;
    wire                   start_first_grant;
    wire [11:0]            start_ptr;
    wire [47:2]            start_pc;
    wire                   start_replay;
    wire                   start_direct;
    wire                   start_possible;
    wire                   wait_take;
    wire [NUM_ENGINES-1:0] start_engine;
    wire [2:0]             return_wait;
    wire [12:0]            start_span;
    wire [11:0]            start_read_ptr;
    wire [12:0]            start_remaining;
    wire                   start_exhausted;
    wire                   start_need_check;
    wire                   start_in_flight;
    wire                   start_at_head;
    wire                   start_overwrite;

    wire [NUM_ENGINES-1:0] engine_active;
    wire [NUM_ENGINES-1:0] engine_free;
    wire [NUM_ENGINES-1:0] engine_covered;
    wire [NUM_ENGINES-1:0] engine_ahead;
    wire [NUM_ENGINES-1:0] hold_engine;
    wire [NUM_ENGINES*NUM_ENGINES-1:0] hold_rows;
    wire [NUM_ENGINES-1:0] cut_engine;
    wire [NUM_ENGINES*12-1:0] cut_ptr;
    wire [NUM_ENGINES*12-1:0] engine_range_start;
    wire [NUM_ENGINES-1:0] engine_check_wait;
    wire [NUM_ENGINES-1:0] engine_check_passed;
    wire [NUM_ENGINES-1:0] engine_end_head;
    wire [NUM_ENGINES-1:0] engine_end_check;
    wire [NUM_ENGINES-1:0] engine_end_overwrite;
    wire [NUM_ENGINES-1:0] engine_end_max_len;
    wire [NUM_ENGINES-1:0] engine_end_replaced;
    wire [NUM_ENGINES-1:0] engine_duplicate_drop;

    btbpf_engine_control #(
        .NUM_ENGINES        (NUM_ENGINES),
        .OVERWRITE_DISTANCE (OVERWRITE_DISTANCE)
    ) u_engine_control (
        .clk                   (clk),
        .core_rst              (core_rst),
        .ctrl_enable           (ctrl_enable),
        .ctrl_max_len          (ctrl_max_len),
        .lookup_valid          (lookup_valid),
        .lookup_ptr            (lookup_ptr),
        .lookup_pc             (lookup_pc[47:2]),
        .hist_head             (hist_head),
        .start_check_grant     (start_check_grant),
        .start_first_grant     (start_first_grant),
        .start_check_region    (start_check_region),
        .start_check_known     (start_check_known),
        .return_wait           (return_wait),
        .return_data           (read_data),
        .engine_active         (engine_active),
        .engine_free           (engine_free),
        .engine_covered        (engine_covered),
        .engine_ahead          (engine_ahead),
        .engine_end_head       (engine_end_head),
        .engine_end_check      (engine_end_check),
        .engine_end_overwrite  (engine_end_overwrite),
        .engine_end_max_len    (engine_end_max_len),
        .engine_end_replaced   (engine_end_replaced),
        .engine_duplicate_drop (engine_duplicate_drop),
        .engine_range_start    (engine_range_start),
        .engine_check_wait     (engine_check_wait),
        .engine_check_passed   (engine_check_passed),
        .start_ptr             (start_ptr),
        .start_pc              (start_pc),
        .start_direct          (start_direct),
        .start_possible        (start_possible),
        .start_replay          (start_replay),
        .wait_take             (wait_take),
        .start_engine          (start_engine),
        .hold_engine           (hold_engine),
        .hold_rows             (hold_rows),
        .cut_engine            (cut_engine),
        .cut_ptr               (cut_ptr),
        .start_span            (start_span),
        .start_read_ptr        (start_read_ptr),
        .start_remaining       (start_remaining),
        .start_exhausted       (start_exhausted),
        .start_need_check      (start_need_check),
        .start_in_flight       (start_in_flight),
        .start_at_head         (start_at_head),
        .start_overwrite       (start_overwrite),
        .event_stream_started  (event_stream_started),
        .event_hit_in_stream   (event_hit_in_stream),
        .event_end_head        (event_end_head),
        .event_end_check       (event_end_check),
        .event_end_overwrite   (event_end_overwrite),
        .event_end_max_len     (event_end_max_len),
        .event_end_replaced    (event_end_replaced),
        .event_duplicates      (event_duplicates),
        .event_busy            (event_busy)
    );

    // ============================================================
    // Engines
    // ============================================================
    wire [NUM_ENGINES-1:0]    engine_request;
    wire [NUM_ENGINES*12-1:0] engine_request_ptr;
    wire [NUM_ENGINES-1:0]    engine_request_check;
    wire [NUM_ENGINES-1:0]    engine_read_grant;
    wire [NUM_ENGINES*6-1:0]  engine_region_next;
    wire [NUM_ENGINES*3-1:0]  engine_window_match;
    wire [NUM_ENGINES-1:0]    engine_check_fail;
    wire [NUM_ENGINES-1:0]    engine_head_valid;
    wire [NUM_ENGINES*70-1:0] engine_head_data;
    wire [NUM_ENGINES-1:0]    engine_pop;

    wire [NUM_ENGINES*3-1:0]  return_mine;
    wire [2:0]                return_check;
    wire [2:0]                return_duplicate;
    wire [137:0]              channel_address;

    genvar e;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_engine
            btbpf_engine #(
                .NUM_ENGINES        (NUM_ENGINES),
                .OVERWRITE_DISTANCE (OVERWRITE_DISTANCE)
            ) u_engine (
                .clk              (clk),
                .core_rst         (core_rst),
                .scan_en          (scan_en),
                .start            (start_engine[e]),
                .start_ptr        (start_ptr),
                .start_pc         (start_pc),
                .start_span       (start_span),
                .start_read_ptr   (start_read_ptr),
                .start_remaining  (start_remaining),
                .start_exhausted  (start_exhausted),
                .start_need_check (start_need_check),
                .start_in_flight  (start_in_flight),
                .start_at_head    (start_at_head),
                .start_overwrite  (start_overwrite),
                .start_checked    (start_replay),
                .start_check_region (start_check_region),
                .start_check_known  (start_check_known),
                .lookup_ptr       (start_ptr),
                .covered          (engine_covered[e]),
                .ahead            (engine_ahead[e]),
                .hold_start       (hold_engine[e]),
                .hold_row         (hold_rows[e * NUM_ENGINES +: NUM_ENGINES]),
                .hold_ptrs        (engine_range_start),
                .cut              (cut_engine[e]),
                .cut_ptr          (cut_ptr[e * 12 +: 12]),
                .range_start      (engine_range_start[e * 12 +: 12]),
                .check_wait       (engine_check_wait[e]),
                .check_passed     (engine_check_passed[e]),
                .hist_head        (hist_head),
                .hist_wr_valid    (hist_wr_valid),
                .hist_wr_ptr0     (hist_wr_ptr0),
                .hist_wr_ptr1     (hist_wr_ptr1),
                .hist_wr_region0  (hist_wr_region0),
                .hist_wr_region1  (hist_wr_region1),
                .request          (engine_request[e]),
                .request_ptr      (engine_request_ptr[e * 12 +: 12]),
                .request_check    (engine_request_check[e]),
                .read_grant       (engine_read_grant[e]),
                .return_mine      (return_mine[e * 3 +: 3]),
                .return_check     (return_check),
                .return_data      (read_data),
                .return_duplicate (return_duplicate),
                .channel_address  (channel_address),
                .window_match     (engine_window_match[e * 3 +: 3]),
                .region_next      (engine_region_next[e * 6 +: 6]),
                .check_fail       (engine_check_fail[e]),
                .head_valid       (engine_head_valid[e]),
                .head_data        (engine_head_data[e * 70 +: 70]),
                .pop              (engine_pop[e]),
                .active           (engine_active[e]),
                .free             (engine_free[e]),
                .end_head         (engine_end_head[e]),
                .end_check        (engine_end_check[e]),
                .end_overwrite    (engine_end_overwrite[e]),
                .end_max_len      (engine_end_max_len[e]),
                .end_replaced     (engine_end_replaced[e]),
                .duplicate_drop   (engine_duplicate_drop[e])
            );
        end
    endgenerate

    // ============================================================
    // Arbiters, duplicate filter and fill lanes
    // ============================================================
    btbpf_fill_arb #(
        .NUM_ENGINES   (NUM_ENGINES),
        .BANK_CHANNELS (BANK_CHANNELS)
    ) u_fill_arb (
        .clk                  (clk),
        .core_rst             (core_rst),
        .scan_en              (scan_en),
        .engine_request       (engine_request),
        .engine_request_ptr   (engine_request_ptr),
        .engine_request_check (engine_request_check),
        .engine_read_grant    (engine_read_grant),
        .lookup_valid         (lookup_valid),
        .lookup_ptr           (lookup_ptr),
        .hist_head            (hist_head),
        .start_direct         (start_direct),
        .start_possible       (start_possible),
        .wait_take            (wait_take),
        .start_engine         (start_engine),
        .start_check_grant    (start_check_grant),
        .start_first_grant    (start_first_grant),
        .hist_wr_valid        (hist_wr_valid),
        .hist_wr_bank0        (hist_wr_ptr0[3:0]),
        .hist_wr_bank1        (hist_wr_ptr1[3:0]),
        .read_select          (read_select),
        .read_row             (read_row),
        .read_data            (read_data),
        .engine_region_next   (engine_region_next),
        .engine_window_match  (engine_window_match),
        .engine_check_fail    (engine_check_fail),
        .return_mine          (return_mine),
        .return_wait          (return_wait),
        .return_check         (return_check),
        .return_duplicate     (return_duplicate),
        .channel_address      (channel_address),
        .engine_head_valid    (engine_head_valid),
        .engine_head_data     (engine_head_data),
        .engine_pop           (engine_pop),
        .fill0_valid          (fill0_valid),
        .fill0_ready          (fill0_ready),
        .fill0_data           (fill0_data),
        .fill1_valid          (fill1_valid),
        .fill1_ready          (fill1_ready),
        .fill1_data           (fill1_data),
        .event_fills          (event_fills)
    );

endmodule
