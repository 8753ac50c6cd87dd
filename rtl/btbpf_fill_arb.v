// ============================================================
// btbpf_fill_arb.v : read and insertion arbiters, filter, lanes
// ============================================================

module btbpf_fill_arb #(
    parameter        NUM_ENGINES   = 8,
    parameter [31:0] BANK_CHANNELS = 32'h6492_4924
) (
    input                          clk,
    input                          core_rst,
    input                          scan_en,

    input  [NUM_ENGINES-1:0]       engine_request,
    input  [NUM_ENGINES*12-1:0]    engine_request_ptr,
    input  [NUM_ENGINES-1:0]       engine_request_check,
    output [NUM_ENGINES-1:0]       engine_read_grant,

    input                          lookup_valid,
    input  [11:0]                  lookup_ptr,
    input  [11:0]                  hist_head,
    input                          start_direct,
    input                          start_possible,
    input                          wait_take,
    input  [NUM_ENGINES-1:0]       start_engine,
    output                         start_check_grant,
    output                         start_first_grant,

    input  [1:0]                   hist_wr_valid,
    input  [3:0]                   hist_wr_bank0,
    input  [3:0]                   hist_wr_bank1,

    output [15:0]                  read_select,
    output [23:0]                  read_row,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [191:0]                 read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  [NUM_ENGINES*6-1:0]     engine_region_next,
    input  [NUM_ENGINES*3-1:0]     engine_window_match,
    input  [NUM_ENGINES-1:0]       engine_check_fail,
    output [NUM_ENGINES*3-1:0]     return_mine,
    output [2:0]                   return_wait,
    output [2:0]                   return_check,
    output [2:0]                   return_duplicate,
    output [137:0]                 channel_address,

    input  [NUM_ENGINES-1:0]       engine_head_valid,
    input  [NUM_ENGINES*70-1:0]    engine_head_data,
    output [NUM_ENGINES-1:0]       engine_pop,

    output                         fill0_valid,
    input                          fill0_ready,
    output [71:0]                  fill0_data,
    output                         fill1_valid,
    input                          fill1_ready,
    output [71:0]                  fill1_data,

    output reg [1:0]               event_fills
);

    localparam [15:0] MARKER_CODE = 16'h8000;

    genvar e;
    genvar f;
    genvar c;
    genvar i;
    integer k;

    // ============================================================
    // Read arbiter
    // ============================================================

    // ------------------------------------------------------------
    // Stream start reads
    // ------------------------------------------------------------
    // A lookup reads the entry before its pointer and the entry at it in
    // the same cycle. Neighbouring banks sit on different channels, so the
    // two reads never compete with each other. A replayed start makes no
    // read, because its check has passed and its engine's window may still
    // hold the records of the stream that it replaces.
    wire [11:0] check_ptr = lookup_ptr - 12'd1;

    wire check_written = (hist_wr_valid[0] & (hist_wr_bank0 == check_ptr[3:0]))
                       | (hist_wr_valid[1] & (hist_wr_bank1 == check_ptr[3:0]));
    wire first_written = (hist_wr_valid[0] & (hist_wr_bank0 == lookup_ptr[3:0]))
                       | (hist_wr_valid[1] & (hist_wr_bank1 == lookup_ptr[3:0]));

    assign start_check_grant = lookup_valid & ~check_written;
    assign start_first_grant = start_check_grant & ~first_written & (lookup_ptr != hist_head);

    wire [1:0] check_channel = BANK_CHANNELS[check_ptr[3:0] * 2 +: 2];
    wire [1:0] first_channel = BANK_CHANNELS[lookup_ptr[3:0] * 2 +: 2];

    wire [2:0] check_channel_hot = 3'b001 << check_channel;
    wire [2:0] first_channel_hot = 3'b001 << first_channel;

    // Channels are held for a lookup before its start is confirmed, to keep
    // the range check of the running streams off the grant path. The first
    // read is made only by a lookup that can start at once.
    wire [2:0] start_reserved = ({3{start_check_grant}} & check_channel_hot)
                              | ({3{start_first_grant & start_possible}} & first_channel_hot);

    wire       check_issue      = (start_direct | wait_take) & start_check_grant;
    wire [2:0] start_check_read = {3{check_issue}} & check_channel_hot;
    wire [2:0] start_first_read = {3{start_direct & start_first_grant}} & first_channel_hot;

    // ------------------------------------------------------------
    // Engine candidates
    // ------------------------------------------------------------
    wire [NUM_ENGINES-1:0]     read_candidate;
    wire [NUM_ENGINES*2-1:0]   engine_channel;
    wire [NUM_ENGINES*16-1:0]  engine_bank_hot;

    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_candidate
            wire [3:0] bank    = engine_request_ptr[e * 12 +: 4];
            wire [1:0] channel = BANK_CHANNELS[bank * 2 +: 2];

            wire written = (hist_wr_valid[0] & (hist_wr_bank0 == bank))
                         | (hist_wr_valid[1] & (hist_wr_bank1 == bank));

            // The bank table uses channels 0 to 2 only, so code 3 reads as free.
            wire [3:0] reserved_hot = {1'b0, start_reserved};

            assign read_candidate[e]             = engine_request[e] & ~written & ~reserved_hot[channel];
            assign engine_channel[e * 2 +: 2]    = channel;
            assign engine_bank_hot[e * 16 +: 16] = 16'd1 << bank;
        end
    endgenerate

    // ------------------------------------------------------------
    // One grant per channel, least recently served first
    // ------------------------------------------------------------
    wire [NUM_ENGINES*NUM_ENGINES-1:0] read_ahead;

    btbpf_order #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_read_order (
        .clk      (clk),
        .core_rst (core_rst),
        .served   (engine_read_grant),
        .ahead    (read_ahead)
    );

    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_read_grant
            wire [NUM_ENGINES-1:0] rival;

            for (f = 0; f < NUM_ENGINES; f = f + 1) begin : gen_rival
                assign rival[f] = read_candidate[f]
                                & (engine_channel[f * 2 +: 2] == engine_channel[e * 2 +: 2])
                                & read_ahead[f * NUM_ENGINES + e];
            end

            assign engine_read_grant[e] = read_candidate[e] & ~|rival;
        end
    endgenerate

    // ------------------------------------------------------------
    // Channel addresses and return tags
    // ------------------------------------------------------------
    // Tags travel with a read for three edges, through the bank address,
    // macro and field registers. A start or a failed start check of an
    // engine drops every tag that the engine still has in flight.
    wire [NUM_ENGINES-1:0] kill = start_engine | engine_check_fail;

    reg [NUM_ENGINES*3-1:0] stage0_engine_q;
    reg [NUM_ENGINES*3-1:0] stage1_engine_q;
    reg [NUM_ENGINES*3-1:0] stage2_engine_q;
    reg [2:0]               stage0_check_q;
    reg [2:0]               stage1_check_q;
    reg [2:0]               stage2_check_q;
    reg [2:0]               stage0_wait_q;
    reg [2:0]               stage1_wait_q;
    reg [2:0]               stage2_wait_q;

    wire [NUM_ENGINES*3-1:0] stage0_engine_next;
    wire [2:0]               stage0_check_next;
    wire [NUM_ENGINES*3-1:0] kill_all = {3{kill}};

    reg [15:0] select_next;

    always @(*) begin
        select_next = ({16{check_issue}} & (16'd1 << check_ptr[3:0]))
                    | ({16{start_direct & start_first_grant}} & (16'd1 << lookup_ptr[3:0]));
        for (k = 0; k < NUM_ENGINES; k = k + 1)
            select_next = select_next | ({16{engine_read_grant[k]}} & engine_bank_hot[k * 16 +: 16]);
    end

    assign read_select = select_next;

    generate
        for (c = 0; c < 3; c = c + 1) begin : gen_channel
            wire [NUM_ENGINES-1:0] granted;
            reg  [7:0]             row;

            for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_engine
                assign granted[e] = engine_read_grant[e] & (engine_channel[e * 2 +: 2] == c);
            end

            always @(*) begin
                row = ({8{start_check_read[c]}} & check_ptr[11:4])
                    | ({8{start_first_read[c]}} & lookup_ptr[11:4]);
                for (k = 0; k < NUM_ENGINES; k = k + 1)
                    row = row | ({8{granted[k]}} & engine_request_ptr[k * 12 + 4 +: 8]);
            end

            assign read_row[c * 8 +: 8] = row;

            assign stage0_engine_next[c * NUM_ENGINES +: NUM_ENGINES] = (granted & ~kill)
                                                                      | ({NUM_ENGINES{(start_direct & start_check_read[c]) | start_first_read[c]}} & start_engine);
            assign stage0_check_next[c] = start_check_read[c] | |(granted & engine_request_check);
        end
    endgenerate

    always @(posedge clk) begin
        if (core_rst) begin
            stage0_engine_q <= {(NUM_ENGINES * 3){1'b0}};
            stage1_engine_q <= {(NUM_ENGINES * 3){1'b0}};
            stage2_engine_q <= {(NUM_ENGINES * 3){1'b0}};
            stage0_wait_q   <= 3'b000;
            stage1_wait_q   <= 3'b000;
            stage2_wait_q   <= 3'b000;
        end else begin
            stage0_engine_q <= stage0_engine_next;
            stage1_engine_q <= stage0_engine_q & ~kill_all;
            stage2_engine_q <= stage1_engine_q & ~kill_all;
            stage0_wait_q   <= {3{wait_take}} & start_check_read;
            stage1_wait_q   <= stage0_wait_q;
            stage2_wait_q   <= stage1_wait_q;
        end
    end

    always @(posedge clk) begin
        stage0_check_q <= stage0_check_next;
        stage1_check_q <= stage0_check_q;
        stage2_check_q <= stage1_check_q;
    end

    // Region of each return, taken from its engine one cycle ahead
    reg [17:0] stage2_region_q;
    reg [17:0] stage2_region_next;

    always @(*) begin
        stage2_region_next = 18'd0;
        for (k = 0; k < NUM_ENGINES * 3; k = k + 1)
            stage2_region_next[(k / NUM_ENGINES) * 6 +: 6] = stage2_region_next[(k / NUM_ENGINES) * 6 +: 6]
                                                           | ({6{stage1_engine_q[k]}} & engine_region_next[(k % NUM_ENGINES) * 6 +: 6]);
    end

    always @(posedge clk)
        stage2_region_q <= stage2_region_next;

    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_return
            for (c = 0; c < 3; c = c + 1) begin : gen_channel
                assign return_mine[e * 3 + c] = stage2_engine_q[c * NUM_ENGINES + e];
            end
        end
    endgenerate

    assign return_check = stage2_check_q;
    assign return_wait  = stage2_wait_q;

    // ============================================================
    // Insertion arbiter
    // ============================================================

    // ------------------------------------------------------------
    // First two heads in round-robin order
    // ------------------------------------------------------------
    wire [NUM_ENGINES*NUM_ENGINES-1:0] fill_ahead;

    btbpf_order #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_fill_order (
        .clk      (clk),
        .core_rst (core_rst),
        .served   (engine_pop),
        .ahead    (fill_ahead)
    );

    // Returns {at least two, at least one} as a balanced tree.
    function [1:0] at_least;
        input [15:0] bits;
        reg   [15:0] any;
        reg   [15:0] two;
        integer      width;
        integer      j;
        begin
            any = bits;
            two = 16'd0;
            for (width = 8; width >= 1; width = width / 2) begin
                for (j = 0; j < width; j = j + 1) begin
                    two[j] = two[2 * j] | two[2 * j + 1] | (any[2 * j] & any[2 * j + 1]);
                    any[j] = any[2 * j] | any[2 * j + 1];
                end
            end
            at_least = {two[0], any[0]};
        end
    endfunction

    wire [NUM_ENGINES-1:0] head_first;
    wire [NUM_ENGINES-1:0] head_second;

    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_head_rank
            wire [15:0] ahead_heads;
            wire [1:0]  ahead_count;

            for (f = 0; f < 16; f = f + 1) begin : gen_column
                if (f < NUM_ENGINES) begin : gen_engine
                    assign ahead_heads[f] = engine_head_valid[f] & fill_ahead[f * NUM_ENGINES + e];
                end else begin : gen_pad
                    assign ahead_heads[f] = 1'b0;
                end
            end

            assign ahead_count    = at_least(ahead_heads);
            assign head_first[e]  = engine_head_valid[e] & ~ahead_count[0];
            assign head_second[e] = engine_head_valid[e] & ahead_count[0] & ~ahead_count[1];
        end
    endgenerate

    // ------------------------------------------------------------
    // Lane grants
    // ------------------------------------------------------------
    wire                   lane0_space;
    wire                   lane1_space;
    wire [NUM_ENGINES-1:0] lane0_grant;
    wire [NUM_ENGINES-1:0] lane1_grant;
    reg  [69:0]            lane0_data;
    reg  [69:0]            lane1_data;

    assign lane0_grant = {NUM_ENGINES{lane0_space}} & head_first;
    assign lane1_grant = lane0_space ? {NUM_ENGINES{lane1_space}} & head_second
                                     : {NUM_ENGINES{lane1_space}} & head_first;
    assign engine_pop  = lane0_grant | lane1_grant;

    always @(*) begin
        lane0_data = 70'd0;
        lane1_data = 70'd0;
        for (k = 0; k < NUM_ENGINES; k = k + 1) begin
            lane0_data = lane0_data | ({70{lane0_grant[k]}} & engine_head_data[k * 70 +: 70]);
            lane1_data = lane1_data | ({70{lane1_grant[k]}} & engine_head_data[k * 70 +: 70]);
        end
    end

    // ------------------------------------------------------------
    // Fill lanes
    // ------------------------------------------------------------
    wire         push0 = |lane0_grant;
    wire         push1 = |lane1_grant;
    wire         sent0;
    wire         sent1;
    wire [45:0]  sent0_address;
    wire [45:0]  sent1_address;
    wire [2:0]   lane0_queued_valid;
    wire [2:0]   lane1_queued_valid;
    wire [137:0] lane0_queued_address;
    wire [137:0] lane1_queued_address;

    btbpf_fill_lane u_lane0 (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .grant          (push0),
        .grant_data     (lane0_data),
        .space          (lane0_space),
        .fill_valid     (fill0_valid),
        .fill_ready     (fill0_ready),
        .fill_data      (fill0_data),
        .queued_valid   (lane0_queued_valid),
        .queued_address (lane0_queued_address),
        .sent_valid     (sent0),
        .sent_address   (sent0_address)
    );

    btbpf_fill_lane u_lane1 (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .grant          (push1),
        .grant_data     (lane1_data),
        .space          (lane1_space),
        .fill_valid     (fill1_valid),
        .fill_ready     (fill1_ready),
        .fill_data      (fill1_data),
        .queued_valid   (lane1_queued_valid),
        .queued_address (lane1_queued_address),
        .sent_valid     (sent1),
        .sent_address   (sent1_address)
    );

    // ============================================================
    // Duplicate filter
    // ============================================================

    // ------------------------------------------------------------
    // Entering records
    // ------------------------------------------------------------
    wire [1:0] entering;

    generate
        for (c = 0; c < 3; c = c + 1) begin : gen_entering
            wire [39:0] address = read_data[c * 64 +: 40];

            assign channel_address[c * 46 +: 46] = {stage2_region_q[c * 6 +: 6], address};

            if (c < 2) begin : gen_lower_channel
                wire [NUM_ENGINES-1:0] owner = stage2_engine_q[c * NUM_ENGINES +: NUM_ENGINES];
                wire [15:0]            code  = read_data[c * 64 + 46 +: 16];

                // A record whose engine's start check fails in this cycle is
                // discarded, so no copy on a higher channel is compared with it.
                assign entering[c] = |(owner & ~engine_check_fail) & ~stage2_check_q[c] & (code != MARKER_CODE);
            end
        end
    endgenerate

    // ------------------------------------------------------------
    // Filter entries
    // ------------------------------------------------------------
    reg  [4:0]    filter_write_q;
    reg  [31:0]   filter_valid_q;
    wire [1471:0] filter_entry;

    // The filter keeps the last 32 transfers on the ports rather than the
    // last 32 grants, because a stalled lane can hold an entry back for any
    // number of fills on the other lane.
    wire [45:0] push_first  = sent0 ? sent0_address : sent1_address;
    wire [45:0] push_second = sent1_address;

    // Entries are written in pairs of opposite parity, so each entry has a
    // single data source.
    wire [45:0] even_data = filter_write_q[0] ? push_second : push_first;
    wire [45:0] odd_data  = filter_write_q[0] ? push_first : push_second;

    wire [4:0]  second_slot   = filter_write_q + 5'd1;
    wire [31:0] write_first   = {31'd0, sent0 | sent1} << filter_write_q;
    wire [31:0] write_second  = {31'd0, sent0 & sent1} << second_slot;
    wire [31:0] filter_write  = write_first | write_second;

    always @(posedge clk) begin
        if (core_rst) begin
            filter_write_q <= 5'd0;
            filter_valid_q <= 32'd0;
        end else begin
            filter_write_q <= filter_write_q + {4'd0, sent0} + {4'd0, sent1};
            filter_valid_q <= filter_valid_q | filter_write;
        end
    end

    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_filter
            wire       entry_clk;
            reg [45:0] entry_q;

            btbpf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (filter_write[i] | core_rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= (i % 2 == 0) ? even_data : odd_data;

            assign filter_entry[i * 46 +: 46] = entry_q;
        end
    endgenerate

    // ------------------------------------------------------------
    // Duplicate result
    // ------------------------------------------------------------
    // A record is a duplicate when its address is in the filter, in a fill
    // lane, in any window, or in a record that enters on a lower channel in
    // the same cycle. No two kept entries can then share an address, so the
    // fills need no compare. Windows are never discarded while they hold
    // records, and a record discarded by its failing start check does not
    // count as entering, so every copy compared will be filled.
    wire [7:0]   lane_valid   = {sent1, lane1_queued_valid, sent0, lane0_queued_valid};
    wire [367:0] lane_address = {sent1_address, lane1_queued_address, sent0_address, lane0_queued_address};

    generate
        for (c = 0; c < 3; c = c + 1) begin : gen_duplicate
            wire [45:0]            address = channel_address[c * 46 +: 46];
            wire [31:0]            filter_hit;
            wire [7:0]             lane_hit;
            wire [NUM_ENGINES-1:0] window_hit;
            wire [2:0]             lower_hit;

            for (i = 0; i < 32; i = i + 1) begin : gen_filter_compare
                assign filter_hit[i] = filter_valid_q[i] & (filter_entry[i * 46 +: 46] == address);
            end

            for (i = 0; i < 8; i = i + 1) begin : gen_lane_compare
                assign lane_hit[i] = lane_valid[i] & (lane_address[i * 46 +: 46] == address);
            end

            for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_window
                assign window_hit[e] = engine_window_match[e * 3 + c];
            end

            for (i = 0; i < 3; i = i + 1) begin : gen_lower
                if (i < c) begin : gen_compare
                    assign lower_hit[i] = entering[i] & (channel_address[i * 46 +: 46] == address);
                end else begin : gen_none
                    assign lower_hit[i] = 1'b0;
                end
            end

            assign return_duplicate[c] = |filter_hit | |lane_hit | |window_hit | |lower_hit;
        end
    endgenerate

    // ------------------------------------------------------------
    // Fill count
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst)
            event_fills <= 2'd0;
        else
            event_fills <= {1'b0, sent0} + {1'b0, sent1};
    end

endmodule
