// ============================================================
// btbpf_recorder.v : commit intake, record packing and append
// ============================================================

module btbpf_recorder (
    input             clk,
    input             core_rst,
    input             core_ready,
    input             ctrl_enable,
    input             cmt0_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [99:0]     cmt0_data,
    input             cmt1_valid,
    input  [99:0]     cmt1_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [1:0]  hist_wr_valid,
    output reg [11:0] hist_wr_ptr0,
    output reg [11:0] hist_wr_ptr1,
    output reg [63:0] hist_wr_data0,
    output reg [63:0] hist_wr_data1,
    output reg [1:0]  hist_wr_change,
    output reg [5:0]  hist_wr_region0,
    output reg [5:0]  hist_wr_region1,
    output reg [11:0] hist_head,
    output reg [1:0]  update_valid,
    output reg [7:0]  update_set0,
    output reg [20:0] update_tag0,
    output reg [11:0] update_ptr0,
    output reg [7:0]  update_set1,
    output reg [20:0] update_tag1,
    output reg [11:0] update_ptr1,
    output [1:0]      event_records,
    output reg [1:0]  event_far_dropped,
    output reg [1:0]  event_triggers
);

    // ------------------------------------------------------------
    // Commit port registers
    // ------------------------------------------------------------
    reg        lane0_accept_q;
    reg        lane0_taken_q;
    reg        lane0_miss_q;
    reg [1:0]  lane0_class_q;
    reg [47:2] lane0_address_q;
    reg [47:2] lane0_target_q;

    reg        lane1_accept_q;
    reg        lane1_taken_q;
    reg        lane1_miss_q;
    reg [1:0]  lane1_class_q;
    reg [47:2] lane1_address_q;
    reg [47:2] lane1_target_q;

    always @(posedge clk) begin
        lane0_accept_q  <= cmt0_valid & core_ready;
        lane0_taken_q   <= cmt0_data[98];
        lane0_miss_q    <= cmt0_data[99];
        lane0_class_q   <= cmt0_data[97:96];
        lane0_address_q <= cmt0_data[47:2];
        lane0_target_q  <= cmt0_data[95:50];

        lane1_accept_q  <= cmt1_valid & core_ready;
        lane1_taken_q   <= cmt1_data[98];
        lane1_miss_q    <= cmt1_data[99];
        lane1_class_q   <= cmt1_data[97:96];
        lane1_address_q <= cmt1_data[47:2];
        lane1_target_q  <= cmt1_data[95:50];
    end

    wire lane0_append = lane0_accept_q & lane0_taken_q & ctrl_enable;
    wire lane1_append = lane1_accept_q & lane1_taken_q & ctrl_enable;

    // ------------------------------------------------------------
    // Word offsets
    // ------------------------------------------------------------
    wire [45:0] lane0_offset = lane0_target_q - lane0_address_q;
    wire [45:0] lane1_offset = lane1_target_q - lane1_address_q;

    // An offset is kept when it fits 22 signed bits and is not one of
    // the 64 marker codes at the bottom of that range.
    wire lane0_fits   = lane0_offset[45:21] == {25{lane0_offset[21]}};
    wire lane1_fits   = lane1_offset[45:21] == {25{lane1_offset[21]}};
    wire lane0_code   = lane0_offset[21:6] == 16'h8000;
    wire lane1_code   = lane1_offset[21:6] == 16'h8000;
    wire lane0_kept   = lane0_fits & ~lane0_code;
    wire lane1_kept   = lane1_fits & ~lane1_code;

    // ------------------------------------------------------------
    // Region rule
    // ------------------------------------------------------------
    reg  [5:0] region_q;

    wire [5:0] lane0_region   = lane0_address_q[47:42];
    wire [5:0] lane1_region   = lane1_address_q[47:42];
    wire [5:0] lane1_previous = lane0_append ? lane0_region : region_q;

    wire lane0_record = lane0_kept & (lane0_region == region_q);
    wire lane1_record = lane1_kept & (lane1_region == lane1_previous);

    // ------------------------------------------------------------
    // Records and markers
    // ------------------------------------------------------------
    wire [21:0] lane0_field = lane0_record ? lane0_offset[21:0] : {16'h8000, lane0_region};
    wire [21:0] lane1_field = lane1_record ? lane1_offset[21:0] : {16'h8000, lane1_region};

    wire [63:0] lane0_entry = {lane0_class_q, lane0_field, lane0_address_q[41:2]};
    wire [63:0] lane1_entry = {lane1_class_q, lane1_field, lane1_address_q[41:2]};

    // ------------------------------------------------------------
    // Index keys
    // ------------------------------------------------------------
    wire [7:0]  lane0_set = lane0_address_q[9:2];
    wire [7:0]  lane1_set = lane1_address_q[9:2];
    wire [20:0] lane0_tag = lane0_address_q[30:10] ^ {4'd0, lane0_address_q[47:31]};
    wire [20:0] lane1_tag = lane1_address_q[30:10] ^ {4'd0, lane1_address_q[47:31]};

    // ------------------------------------------------------------
    // Slot packing
    // ------------------------------------------------------------
    wire        slot0_valid   = lane0_append | lane1_append;
    wire        slot1_valid   = lane0_append & lane1_append;
    wire [63:0] slot0_entry   = lane0_append ? lane0_entry : lane1_entry;
    wire        slot0_trigger = lane0_append ? lane0_miss_q : lane1_miss_q;
    wire [7:0]  slot0_set     = lane0_append ? lane0_set : lane1_set;
    wire [20:0] slot0_tag     = lane0_append ? lane0_tag : lane1_tag;

    wire [1:0] append_count  = {1'b0, lane0_append} + {1'b0, lane1_append};
    wire [1:0] far_count     = {1'b0, lane0_append & ~lane0_kept} + {1'b0, lane1_append & ~lane1_kept};
    wire [1:0] trigger_count = {1'b0, lane0_append & lane0_miss_q} + {1'b0, lane1_append & lane1_miss_q};

    wire [5:0] region_next = lane1_append ? lane1_region : lane0_append ? lane0_region : region_q;

    // The region of an entry is its branch's, and an entry whose region differs
    // from the previous entry's is a region change for the region log.
    wire [5:0] slot0_region = lane0_append ? lane0_region : lane1_region;
    wire       slot0_change = slot0_region != region_q;
    wire       slot1_change = lane1_region != lane0_region;

    // ------------------------------------------------------------
    // Append registers
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst) begin
            hist_wr_valid     <= 2'b00;
            hist_head         <= 12'd0;
            region_q          <= 6'd0;
            update_valid      <= 2'b00;
            event_far_dropped <= 2'd0;
            event_triggers    <= 2'd0;
        end else begin
            hist_wr_valid     <= {slot1_valid, slot0_valid};
            hist_head         <= hist_head + {10'd0, append_count};
            region_q          <= region_next;
            update_valid      <= {slot1_valid & lane1_miss_q, slot0_valid & slot0_trigger};
            event_far_dropped <= far_count;
            event_triggers    <= trigger_count;
        end
    end

    always @(posedge clk) begin
        hist_wr_ptr0  <= hist_head;
        hist_wr_ptr1  <= hist_head + 12'd1;
        hist_wr_data0 <= slot0_entry;
        hist_wr_data1 <= lane1_entry;

        hist_wr_change  <= {slot1_change, slot0_change};
        hist_wr_region0 <= slot0_region;
        hist_wr_region1 <= lane1_region;

        update_set0   <= slot0_set;
        update_tag0   <= slot0_tag;
        update_ptr0   <= hist_head + 12'd1;
        update_set1   <= lane1_set;
        update_tag1   <= lane1_tag;
        update_ptr1   <= hist_head + 12'd2;
    end

    assign event_records = {hist_wr_valid[1], hist_wr_valid[0] & ~hist_wr_valid[1]};

endmodule
