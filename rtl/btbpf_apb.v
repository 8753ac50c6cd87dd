// ============================================================
// btbpf_apb.v : APB registers, resets and clock crossings
// ============================================================

module btbpf_apb #(
    parameter NUM_ENGINES = 8
) (
    input             pclk,
    input             presetn,
    input             clk,
    input             rst_n,
    input             scan_en,
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input  [11:0]     apb_paddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]     apb_pwdata,
    input  [3:0]      apb_pstrb,
    input  [2:0]      apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0]     apb_prdata,
    output            apb_pready,
    output            apb_pslverr,
    output            core_rst,
    output reg        core_open,
    output            core_ready,
    output reg        ctrl_enable,
    output reg [11:0] ctrl_max_len,
    input             sweep_done,
    output reg [3:0]  counter_index,
    input  [31:0]     counter_data
);

    localparam [3:0] ENGINE_COUNT = NUM_ENGINES;

    // ------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------
    wire apb_rst;

    btbpf_reset_sync u_apb_reset_sync (
        .clk     (pclk),
        .reset_n (presetn),
        .reset   (apb_rst)
    );

    btbpf_reset_sync u_core_reset_sync (
        .clk     (clk),
        .reset_n (rst_n),
        .reset   (core_rst)
    );

    // ------------------------------------------------------------
    // Crossings into pclk
    // ------------------------------------------------------------
    reg  ctrl_ack;
    reg  count_ack;
    reg  core_busy;
    wire ctrl_ack_seen;
    wire count_ack_seen;
    wire core_reset_seen;
    wire core_open_seen;

    btbpf_sync u_ctrl_ack_sync (
        .clk (pclk),
        .d   (ctrl_ack),
        .q   (ctrl_ack_seen)
    );

    btbpf_sync u_count_ack_sync (
        .clk (pclk),
        .d   (count_ack),
        .q   (count_ack_seen)
    );

    btbpf_sync u_core_reset_seen_sync (
        .clk (pclk),
        .d   (core_busy),
        .q   (core_reset_seen)
    );

    btbpf_sync u_core_open_sync (
        .clk (pclk),
        .d   (core_open),
        .q   (core_open_seen)
    );

    // ------------------------------------------------------------
    // Crossings into clk
    // ------------------------------------------------------------
    reg  ctrl_req;
    reg  count_req;
    wire ctrl_req_seen;
    wire count_req_seen;
    wire apb_reset_seen;

    btbpf_sync u_ctrl_req_sync (
        .clk (clk),
        .d   (ctrl_req),
        .q   (ctrl_req_seen)
    );

    btbpf_sync u_count_req_sync (
        .clk (clk),
        .d   (count_req),
        .q   (count_req_seen)
    );

    btbpf_sync u_apb_reset_seen_sync (
        .clk (clk),
        .d   (apb_rst),
        .q   (apb_reset_seen)
    );

    // ------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------
    wire select_ctrl    = apb_paddr == 12'h000;
    wire select_max_len = apb_paddr == 12'h004;
    wire select_status  = apb_paddr == 12'h008;
    wire select_config  = apb_paddr == 12'h00c;
    wire select_counter = (apb_paddr[11:6] == 6'b000100) & (apb_paddr[1:0] == 2'b00);

    wire select_writable = select_ctrl | select_max_len;
    wire select_readonly = select_status | select_config | select_counter;

    wire access_error = ~(select_writable | select_readonly)
                      | (apb_pwrite & select_readonly)
                      | (select_counter & core_reset_seen);

    wire counter_read = select_counter & ~apb_pwrite & ~core_reset_seen;

    // ------------------------------------------------------------
    // Access sequencing
    // ------------------------------------------------------------
    reg        pready_q;
    reg        pslverr_q;
    reg        read_pending;
    reg [31:0] prdata_q;

    // The response is decoded at the setup edge, so register accesses
    // need no wait state. An access whose setup edge fell in the APB
    // reset is decoded one edge later instead.
    wire setup_phase  = apb_psel & ~apb_penable;
    wire late_access  = apb_psel & apb_penable & ~pready_q & ~read_pending;
    wire respond      = setup_phase | late_access;
    wire complete     = apb_psel & apb_penable & pready_q & ~apb_rst;
    wire count_return = read_pending & count_req & count_ack_seen;

    always @(posedge pclk) begin
        if (apb_rst) begin
            pready_q     <= 1'b0;
            pslverr_q    <= 1'b0;
            read_pending <= 1'b0;
        end else if (respond) begin
            pready_q     <= ~counter_read;
            pslverr_q    <= access_error;
            read_pending <= counter_read;
        end else if (count_return) begin
            pready_q     <= 1'b1;
            read_pending <= 1'b0;
        end else if (complete) begin
            pready_q     <= 1'b0;
        end
    end

    // The response flop still holds its last value in the first cycle of an
    // APB reset, so the reset masks it to keep an access from completing at
    // the edge that resets the slave.
    assign apb_pready  = pready_q & ~apb_rst;
    assign apb_pslverr = pslverr_q;
    assign apb_prdata  = prdata_q;

    // ------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------
    reg        enable_reg;
    reg [11:0] max_len_reg;
    wire       register_clk;

    wire register_write = complete & apb_pwrite & select_writable;

    btbpf_clock_gate u_register_gate (
        .clk         (pclk),
        .enable      (register_write | apb_rst),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
    );

    always @(posedge register_clk) begin
        if (apb_rst) begin
            enable_reg  <= 1'b1;
            max_len_reg <= 12'h100;
        end else begin
            if (select_ctrl & apb_pstrb[0])
                enable_reg <= apb_pwdata[0];
            if (select_max_len & apb_pstrb[0])
                max_len_reg[7:0] <= apb_pwdata[7:0];
            if (select_max_len & apb_pstrb[1])
                max_len_reg[11:8] <= apb_pwdata[11:8];
        end
    end

    // ------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------
    reg  ctrl_pending;
    wire response_clk;

    // The core's reset counts as busy in the same read as CORE_RESET, since
    // the transfer that follows it is only queued at the next edge.
    wire ctrl_busy = ctrl_pending | ctrl_req | ctrl_ack_seen | core_reset_seen;

    wire [31:0] register_value = ({32{select_ctrl}}    & {31'd0, enable_reg})
                               | ({32{select_max_len}} & {20'd0, max_len_reg})
                               | ({32{select_status}}  & {29'd0, ctrl_busy, core_reset_seen, core_open_seen})
                               | ({32{select_config}}  & {28'd0, ENGINE_COUNT});

    reg [31:0] count_snapshot;

    btbpf_clock_gate u_response_gate (
        .clk         (pclk),
        .enable      (respond | count_return | apb_rst),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        if (apb_rst)
            prdata_q <= 32'd0;
        else if (count_return)
            prdata_q <= count_snapshot;
        else
            prdata_q <= register_value;
    end

    // ------------------------------------------------------------
    // Counter read request
    // ------------------------------------------------------------
    always @(posedge pclk) begin
        if (apb_rst) begin
            count_req     <= 1'b0;
            counter_index <= 4'd0;
        end else begin
            if (read_pending & ~count_req & ~count_ack_seen)
                count_req <= 1'b1;
            else if (count_req & count_ack_seen)
                count_req <= 1'b0;
            if (respond & counter_read)
                counter_index <= apb_paddr[5:2];
        end
    end

    // ------------------------------------------------------------
    // Control transfer request
    // ------------------------------------------------------------
    reg        held_enable;
    reg [11:0] held_max_len;
    wire       held_clk;

    wire transfer_start = ctrl_pending & ~ctrl_req & ~ctrl_ack_seen & ~core_reset_seen & ~apb_rst;

    // The APB reset does not clear the request, because a reset must not
    // retire a transfer. It falls on the acknowledge or when the core is
    // seen in reset, which also clears it at power-up.
    always @(posedge pclk) begin
        ctrl_req     <= transfer_start | (ctrl_req & ~ctrl_ack_seen & ~core_reset_seen);
        ctrl_pending <= apb_rst | core_reset_seen | register_write | (ctrl_pending & ~transfer_start);
    end

    btbpf_clock_gate u_held_gate (
        .clk         (pclk),
        .enable      (transfer_start | (apb_rst & ~ctrl_req)),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always @(posedge held_clk) begin
        held_enable  <= enable_reg;
        held_max_len <= max_len_reg;
    end

    // ------------------------------------------------------------
    // Core side of the crossings
    // ------------------------------------------------------------
    // Each acknowledge follows its synchronized request and has no reset, so
    // a request that is held across a core reset is never taken twice. The
    // core takes control only while it is neither in reset nor sweeping: a
    // request seen then is left unanswered, and the APB side withdraws it on
    // CORE_RESET and sends the current values again after the sweep.
    reg  control_fresh;
    wire snapshot_clk;

    wire core_sweeping = core_rst | ~sweep_done;
    wire control_take  = ctrl_req_seen & ~ctrl_ack & ~core_sweeping;
    wire count_take    = count_req_seen & ~count_ack;
    wire snapshot_load = count_take;

    always @(posedge clk) begin
        ctrl_ack  <= ctrl_req_seen & (ctrl_ack | ~core_sweeping);
        count_ack <= count_req_seen;
        core_busy <= core_sweeping;
    end

    always @(posedge clk) begin
        if (core_rst) begin
            ctrl_enable   <= 1'b1;
            ctrl_max_len  <= 12'h100;
            control_fresh <= 1'b0;
        end else if (control_take) begin
            ctrl_enable   <= held_enable;
            ctrl_max_len  <= held_max_len;
            control_fresh <= 1'b1;
        end
    end

    // The snapshot is loaded on a new request only and holds until the next,
    // so the APB side samples a stable value, across a core reset too.
    btbpf_clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk)
        count_snapshot <= counter_data;

    // From its load until the synchronized request falls the APB side may
    // sample the snapshot at any edge, so its clock stays shut while the
    // acknowledge is out, core reset included.
    always @(posedge clk)
        if (count_ack & count_req_seen)
            assert (~snapshot_load);

    // ------------------------------------------------------------
    // Port opening
    // ------------------------------------------------------------
    always @(posedge clk) begin
        if (core_rst)
            core_open <= 1'b0;
        else if (sweep_done & (control_fresh | apb_reset_seen))
            core_open <= 1'b1;
    end

    assign core_ready = core_open & ~core_rst;

endmodule
