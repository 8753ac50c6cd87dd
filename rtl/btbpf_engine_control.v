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
    input  [11:0]                         hist_head,
    input                                 start_check_grant,
    input                                 start_first_grant,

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
    input  [1:0]                          lane_duplicate_drop,
    input  [NUM_ENGINES*12-1:0]           engine_range_start,
    input  [NUM_ENGINES-1:0]              engine_check_wait,
    input  [NUM_ENGINES-1:0]              engine_check_passed,

    output                                start_valid,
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

    output reg                            event_stream_started,
    output reg                            event_hit_in_stream,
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
    // The start reads go out with the lookup unless their bank is written
    // in that cycle. An engine that starts without them makes them itself,
    // from a pointer one entry before the hit, on the entry that the start
    // check compares.
    wire [11:0] distance = hist_head - lookup_ptr;

    assign start_span       = {ctrl_max_len == 12'd0, ctrl_max_len};
    assign start_need_check = ~start_check_grant;
    assign start_in_flight  = start_first_grant;
    assign start_exhausted  = start_first_grant & (ctrl_max_len == 12'd1);
    assign start_remaining  = start_span - {12'd0, start_first_grant};

    assign start_read_ptr = start_first_grant ? lookup_ptr + 12'd1 :
                            start_check_grant ? lookup_ptr :
                                                lookup_ptr - 12'd1;

    assign start_at_head = start_first_grant ? distance == 12'd1 :
                           start_check_grant ? distance == 12'd0 :
                                               distance == 12'hfff;

    assign start_overwrite = start_first_grant ? distance > OVERWRITE_DISTANCE :
                             start_check_grant ? distance >= OVERWRITE_DISTANCE :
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
    wire [NUM_ENGINES-1:0] target     = |engine_free ? first_free : oldest;

    wire lookup_enabled = lookup_valid & ctrl_enable;
    wire hit_in_stream  = lookup_enabled & |engine_covered;

    assign start_valid  = lookup_enabled & ~|engine_covered;
    assign start_engine = {NUM_ENGINES{start_valid}} & target;

    // Engines whose range holds the new stream ahead of their next pointer
    // hold short of it, so no entry is requested twice. They are cut there
    // only once the new stream's start check has passed.
    assign hold_engine = {NUM_ENGINES{start_valid}} & engine_ahead & ~target;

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
    reg [1:0]             lane_drop_q;
    reg                   end_replaced_q;

    always @(posedge clk) begin
        if (core_rst) begin
            end_head_q           <= {NUM_ENGINES{1'b0}};
            end_check_q          <= {NUM_ENGINES{1'b0}};
            end_overwrite_q      <= {NUM_ENGINES{1'b0}};
            end_max_len_q        <= {NUM_ENGINES{1'b0}};
            duplicate_drop_q     <= {NUM_ENGINES{1'b0}};
            lane_drop_q          <= 2'b00;
            end_replaced_q       <= 1'b0;

            event_stream_started <= 1'b0;
            event_hit_in_stream  <= 1'b0;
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
            lane_drop_q          <= lane_duplicate_drop;
            end_replaced_q       <= |engine_end_replaced;

            event_stream_started <= start_valid;
            event_hit_in_stream  <= hit_in_stream;
            event_end_head       <= count_ones(end_head_q);
            event_end_check      <= count_ones(end_check_q);
            event_end_overwrite  <= count_ones(end_overwrite_q);
            event_end_max_len    <= count_ones(end_max_len_q);
            event_end_replaced   <= end_replaced_q;
            event_duplicates     <= {1'b0, count_ones(duplicate_drop_q)} + {{(WIDTH - 1){1'b0}}, lane_drop_q[0]}
                                                                        + {{(WIDTH - 1){1'b0}}, lane_drop_q[1]};
            event_busy           <= count_ones(engine_active);
        end
    end

endmodule
