// ============================================================
// btbpf_engine_control.v : stream starts, engine choice, events
// ============================================================

module btbpf_engine_control #(
    parameter        NUM_ENGINES        = 8,
    parameter [11:0] OVERWRITE_DISTANCE = 12'd4092
) (
    input                                 clk,
    input                                 core_rst,
    input                                 ctrl_enable,
    input  [11:0]                         ctrl_max_len,

    input                                 lookup_valid,
    input  [11:0]                         lookup_ptr,
    input  [47:2]                         lookup_pc,
    input  [11:0]                         hist_head,
    input                                 start_check_grant,
    input                                 start_first_grant,
    input  [5:0]                          start_check_region,
    input                                 start_check_known,
    input  [2:0]                          return_wait,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [191:0]                        return_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  [NUM_ENGINES-1:0]              engine_active,
    input  [NUM_ENGINES-1:0]              engine_free,
    input  [NUM_ENGINES-1:0]              engine_covered,
    input  [NUM_ENGINES-1:0]              engine_ahead,
    input  [NUM_ENGINES-1:0]              engine_end_head,
    input  [NUM_ENGINES-1:0]              engine_end_check,
    input  [NUM_ENGINES-1:0]              engine_end_overwrite,
    input  [NUM_ENGINES-1:0]              engine_end_max_len,
    input  [NUM_ENGINES-1:0]              engine_end_replaced,
    input  [NUM_ENGINES-1:0]              engine_duplicate_drop,
    input  [NUM_ENGINES*12-1:0]           engine_range_start,
    input  [NUM_ENGINES-1:0]              engine_check_wait,
    input  [NUM_ENGINES-1:0]              engine_check_passed,

    output [11:0]                         start_ptr,
    output [47:2]                         start_pc,
    output                                start_direct,
    output                                start_possible,
    output                                start_replay,
    output                                wait_take,
    output [NUM_ENGINES-1:0]              start_engine,
    output [NUM_ENGINES-1:0]              hold_engine,
    output [NUM_ENGINES*NUM_ENGINES-1:0]  hold_rows,
    output [NUM_ENGINES-1:0]              cut_engine,
    output [NUM_ENGINES*12-1:0]           cut_ptr,
    output [12:0]                         start_span,
    output [11:0]                         start_read_ptr,
    output [12:0]                         start_remaining,
    output                                start_exhausted,
    output                                start_need_check,
    output                                start_in_flight,
    output                                start_at_head,
    output                                start_overwrite,

    output reg [1:0]                      event_stream_started,
    output reg [1:0]                      event_hit_in_stream,
    output reg [$clog2(NUM_ENGINES+1)-1:0] event_end_head,
    output reg [$clog2(NUM_ENGINES+1)-1:0] event_end_check,
    output reg [$clog2(NUM_ENGINES+1)-1:0] event_end_overwrite,
    output reg [$clog2(NUM_ENGINES+1)-1:0] event_end_max_len,
    output reg                            event_end_replaced,
    output reg [$clog2(NUM_ENGINES+1):0]   event_duplicates,
    output reg [$clog2(NUM_ENGINES+1)-1:0] event_busy
);

    localparam WIDTH = $clog2(NUM_ENGINES + 1);

    // ------------------------------------------------------------
    // Start values
    // ------------------------------------------------------------
    // A waiting stream whose check has passed is replayed as a start. The
    // lookup of that cycle is then taken into the start register, whatever
    // it finds, because the engines compare their ranges with one pointer.
    reg        wait_valid_q;
    reg        wait_passed_q;
    reg [11:0] wait_ptr_q;
    reg [47:2] wait_pc_q;

    assign start_replay = wait_passed_q;
    assign start_ptr    = wait_passed_q ? wait_ptr_q : lookup_ptr;
    assign start_pc     = wait_passed_q ? wait_pc_q : lookup_pc;

    // The start reads go out with the lookup unless their bank is written
    // in that cycle. An engine that starts without them makes them itself,
    // from a pointer one entry before the hit, on the entry that the start
    // check compares. A replayed stream needs no check read.
    wire        check_done = start_check_grant | start_replay;
    wire        first_read = start_first_grant & ~start_replay;
    wire [11:0] distance   = hist_head - start_ptr;

    assign start_span       = {ctrl_max_len == 12'd0, ctrl_max_len};
    assign start_need_check = ~check_done;
    assign start_in_flight  = first_read;
    assign start_exhausted  = first_read & (ctrl_max_len == 12'd1);
    assign start_remaining  = start_span - {12'd0, first_read};

    assign start_read_ptr = first_read ? start_ptr + 12'd1 :
                            check_done ? start_ptr :
                                         start_ptr - 12'd1;

    assign start_at_head = first_read ? distance == 12'd1 :
                           check_done ? distance == 12'd0 :
                                        distance == 12'hfff;

    assign start_overwrite = first_read ? distance > OVERWRITE_DISTANCE :
                             check_done ? distance >= OVERWRITE_DISTANCE :
                                          (distance >= OVERWRITE_DISTANCE - 12'd1) & (distance != 12'hfff);

    // ------------------------------------------------------------
    // Engine choice
    // ------------------------------------------------------------
    wire [NUM_ENGINES*NUM_ENGINES-1:0] started_before;

    btbpf_order #(
        .NUM_ENGINES (NUM_ENGINES)
    ) u_age (
        .clk      (clk),
        .core_rst (core_rst),
        .served   (start_engine),
        .ahead    (started_before)
    );

    wire [NUM_ENGINES-1:0] oldest;

    genvar e;
    genvar f;
    generate
        for (e = 0; e < NUM_ENGINES; e = e + 1) begin : gen_oldest
            wire [NUM_ENGINES-1:0] older;

            for (f = 0; f < NUM_ENGINES; f = f + 1) begin : gen_column
                assign older[f] = started_before[f * NUM_ENGINES + e];
            end

            assign oldest[e] = ~|older;
        end
    endgenerate

    wire [NUM_ENGINES-1:0] first_free = engine_free & (~engine_free + 1'b1);
    wire                   any_free   = |engine_free;
    wire [NUM_ENGINES-1:0] target     = any_free ? first_free : oldest;

    wire lookup_enabled = lookup_valid & ctrl_enable;
    wire hit_new        = lookup_enabled & ~start_replay & ~|engine_covered;

    // A hit that finds no engine free waits for its check in the start
    // register, so that a stale hit never touches a running stream.
    assign wait_take    = lookup_enabled & start_check_grant & (start_replay | (hit_new & ~any_free & ~wait_valid_q));
    assign start_direct   = hit_new & any_free;
    assign start_possible = ~start_replay & any_free;

    // A replayed stream whose pointer an engine has requested by now starts
    // nothing, as a covered hit would.
    wire hit_in_stream  = lookup_enabled & ~wait_take & ~start_direct;
    wire replay_covered = start_replay & |engine_covered;

    wire start_valid = start_direct | (start_replay & ~|engine_covered);
    assign start_engine = {NUM_ENGINES{start_valid}} & target;

    // Engines whose range holds the new stream ahead of their next pointer
    // hold short of it, so no entry is requested twice. They are cut there
    // only once the new stream's start check has passed.
    assign hold_engine = {NUM_ENGINES{start_valid}} & engine_ahead & ~target;

    // ------------------------------------------------------------
    // Start register
    // ------------------------------------------------------------
    localparam [15:0] MARKER_CODE = 16'h8000;

    reg       wait_started_q;
    reg [5:0] wait_region_q;
    reg       wait_known_q;

    wire [61:0] wait_entry = ({62{return_wait[0]}} & return_data[61:0])
                           | ({62{return_wait[1]}} & return_data[125:64])
                           | ({62{return_wait[2]}} & return_data[189:128]);

    wire wait_arrive  = |return_wait;
    wire wait_marker  = wait_entry[61:46] == MARKER_CODE;
    wire wait_low     = wait_entry[39:0] == wait_pc_q[41:2];
    wire wait_high    = wait_entry[45:40] == wait_pc_q[47:42];
    wire wait_region  = wait_known_q & (wait_region_q == wait_pc_q[47:42]);
    wire wait_bad     = wait_arrive & ~(wait_low & (wait_marker ? wait_high : wait_region));
    wire wait_good    = wait_arrive & ~wait_bad;

    always @(posedge clk) begin
        if (core_rst) begin
            wait_valid_q  <= 1'b0;
            wait_passed_q <= 1'b0;
        end else if (wait_take) begin
            wait_valid_q  <= 1'b1;
            wait_passed_q <= 1'b0;
        end else if (wait_bad | start_replay) begin
            wait_valid_q  <= 1'b0;
            wait_passed_q <= 1'b0;
        end else begin
            wait_passed_q <= wait_passed_q | wait_good;
        end
    end

    // The region log answers one cycle after the lookup, before the check
    // returns.
    always @(posedge clk) begin
        wait_started_q <= wait_take & ~core_rst;

        if (wait_take) begin
            wait_ptr_q <= lookup_ptr;
            wait_pc_q  <= lookup_pc;
        end

        if (wait_started_q) begin
            wait_region_q <= start_check_region;
            wait_known_q  <= start_check_known;
        end
    end

    // ------------------------------------------------------------
    // Holds and cuts
    // ------------------------------------------------------------
    // Bit j of row a is set while engine a holds short of the start of the
    // stream in engine j. Column j is written at j's start. A bit clears when
    // engine a starts or stops, when j's check fails or will never be read,
    // and when the cut that it stands for has been applied. A passed check
    // cuts one engine at one point per cycle, the lowest-numbered first; the
    // others stay held until their turn.
    reg [NUM_ENGINES*NUM_ENGINES-1:0] hold_q;

    wire [NUM_ENGINES-1:0] hold_release = ~engine_check_wait & ~engine_check_passed;

    genvar a;
    genvar j;
    generate
        for (a = 0; a < NUM_ENGINES; a = a + 1) begin : gen_hold_row
            wire [NUM_ENGINES-1:0] row  = hold_q[a * NUM_ENGINES +: NUM_ENGINES];
            wire [NUM_ENGINES-1:0] due  = row & engine_check_passed;
            wire [NUM_ENGINES-1:0] pick = due & (~due + 1'b1);
            reg  [11:0]            point;

            integer k;
            always @(*) begin
                point = 12'd0;
                for (k = 0; k < NUM_ENGINES; k = k + 1)
                    point = point | ({12{pick[k]}} & engine_range_start[k * 12 +: 12]);
            end

            assign hold_rows[a * NUM_ENGINES +: NUM_ENGINES] = row;
            assign cut_engine[a]                             = |due;
            assign cut_ptr[a * 12 +: 12]                     = point;

            for (j = 0; j < NUM_ENGINES; j = j + 1) begin : gen_hold_bit
                always @(posedge clk) begin
                    if (core_rst)
                        hold_q[a * NUM_ENGINES + j] <= 1'b0;
                    else if (start_engine[j])
                        hold_q[a * NUM_ENGINES + j] <= hold_engine[a];
                    else if (start_engine[a] | ~engine_active[a] | hold_release[j] | pick[j])
                        hold_q[a * NUM_ENGINES + j] <= 1'b0;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------
    // Events
    // ------------------------------------------------------------
    function [WIDTH-1:0] count_ones;
        input [NUM_ENGINES-1:0] bits;
        integer k;
        begin
            count_ones = {WIDTH{1'b0}};
            for (k = 0; k < NUM_ENGINES; k = k + 1)
                count_ones = count_ones + {{(WIDTH - 1){1'b0}}, bits[k]};
        end
    endfunction

    // Engine events are taken into flops before they are added up, because
    // the start check and the duplicate result arrive late in the cycle.
    reg [NUM_ENGINES-1:0] end_head_q;
    reg [NUM_ENGINES-1:0] end_check_q;
    reg [NUM_ENGINES-1:0] end_overwrite_q;
    reg [NUM_ENGINES-1:0] end_max_len_q;
    reg [NUM_ENGINES-1:0] duplicate_drop_q;
    reg                   wait_bad_q;
    reg                   end_replaced_q;

    always @(posedge clk) begin
        if (core_rst) begin
            end_head_q           <= {NUM_ENGINES{1'b0}};
            end_check_q          <= {NUM_ENGINES{1'b0}};
            end_overwrite_q      <= {NUM_ENGINES{1'b0}};
            end_max_len_q        <= {NUM_ENGINES{1'b0}};
            duplicate_drop_q     <= {NUM_ENGINES{1'b0}};
            wait_bad_q           <= 1'b0;
            end_replaced_q       <= 1'b0;

            event_stream_started <= 2'd0;
            event_hit_in_stream  <= 2'd0;
            event_end_head       <= {WIDTH{1'b0}};
            event_end_check      <= {WIDTH{1'b0}};
            event_end_overwrite  <= {WIDTH{1'b0}};
            event_end_max_len    <= {WIDTH{1'b0}};
            event_end_replaced   <= 1'b0;
            event_duplicates     <= {(WIDTH + 1){1'b0}};
            event_busy           <= {WIDTH{1'b0}};
        end else begin
            end_head_q           <= engine_end_head;
            end_check_q          <= engine_end_check;
            end_overwrite_q      <= engine_end_overwrite;
            end_max_len_q        <= engine_end_max_len;
            duplicate_drop_q     <= engine_duplicate_drop;
            wait_bad_q           <= wait_bad;
            end_replaced_q       <= |engine_end_replaced;

            event_stream_started <= {1'b0, start_valid} + {1'b0, wait_bad_q};
            event_hit_in_stream  <= {1'b0, hit_in_stream} + {1'b0, replay_covered};
            event_end_head       <= count_ones(end_head_q);
            event_end_check      <= count_ones(end_check_q) + {{(WIDTH - 1){1'b0}}, wait_bad_q};
            event_end_overwrite  <= count_ones(end_overwrite_q);
            event_end_max_len    <= count_ones(end_max_len_q);
            event_end_replaced   <= end_replaced_q;
            event_duplicates     <= {1'b0, count_ones(duplicate_drop_q)};
            event_busy           <= count_ones(engine_active);
        end
    end

endmodule
