// ============================================================
// btbpf_counters.v : event counters and their read multiplexer
// ============================================================

module btbpf_counters #(
    parameter NUM_ENGINES = 8
) (
    input                                   clk,
    input                                   core_rst,
    input  [1:0]                            event_records,
    input  [1:0]                            event_far_dropped,
    input  [1:0]                            event_triggers,
    input  [1:0]                            event_updates_dropped,
    input                                   event_misses,
    input                                   event_index_hits,
    input  [1:0]                            event_stream_started,
    input  [1:0]                            event_hit_in_stream,
    input  [$clog2(NUM_ENGINES + 1) - 1:0]  event_end_head,
    input  [$clog2(NUM_ENGINES + 1) - 1:0]  event_end_check,
    input  [$clog2(NUM_ENGINES + 1) - 1:0]  event_end_overwrite,
    input  [$clog2(NUM_ENGINES + 1) - 1:0]  event_end_max_len,
    input                                   event_end_replaced,
    input  [1:0]                            event_fills,
    input  [$clog2(NUM_ENGINES + 1):0]      event_duplicates,
    input  [$clog2(NUM_ENGINES + 1) - 1:0]  event_busy,
    input  [3:0]                            read_index,
    output [31:0]                           read_data
);

    localparam WIDTH = $clog2(NUM_ENGINES + 1);

    // ------------------------------------------------------------
    // Increments in counter order
    // ------------------------------------------------------------
    wire [511:0] increment;

    assign increment[ 31:  0] = {30'd0, event_records};
    assign increment[ 63: 32] = {30'd0, event_far_dropped};
    assign increment[ 95: 64] = {30'd0, event_triggers};
    assign increment[127: 96] = {30'd0, event_updates_dropped};
    assign increment[159:128] = {31'd0, event_misses};
    assign increment[191:160] = {31'd0, event_index_hits};
    assign increment[223:192] = {30'd0, event_stream_started};
    assign increment[255:224] = {30'd0, event_hit_in_stream};
    assign increment[287:256] = {{(32 - WIDTH){1'b0}}, event_end_head};
    assign increment[319:288] = {{(32 - WIDTH){1'b0}}, event_end_check};
    assign increment[351:320] = {{(32 - WIDTH){1'b0}}, event_end_overwrite};
    assign increment[383:352] = {{(32 - WIDTH){1'b0}}, event_end_max_len};
    assign increment[415:384] = {31'd0, event_end_replaced};
    assign increment[447:416] = {30'd0, event_fills};
    assign increment[479:448] = {{(31 - WIDTH){1'b0}}, event_duplicates};
    assign increment[511:480] = {{(32 - WIDTH){1'b0}}, event_busy};

    // ------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------
    wire [511:0] count;

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_counter
            reg [31:0] value;

            always @(posedge clk) begin
                if (core_rst)
                    value <= 32'd0;
                else
                    value <= value + increment[i * 32 +: 32];
            end

            assign count[i * 32 +: 32] = value;
        end
    endgenerate

    // ------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------
    assign read_data = count[read_index * 32 +: 32];

endmodule
