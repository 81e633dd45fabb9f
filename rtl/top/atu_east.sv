// ============================================================================
// atu_east.sv: slot issue, replay drain and the put output
// ============================================================================

module atu_east (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Verdicts from the front
    input  logic         flit_accept,
    input  logic         lost_flush,

    // Slot being issued, from the issue registers
    output logic [1:0]   next_select,
    output logic [1:0]   ahead_select,
    input  logic [2:0]   next_op,
    input  logic         next_used,
    input  logic         next_flag,
    input  logic [7:0]   slot_key,
    input  logic [47:0]  slot_data,
    input  logic         slot_hit,
    input  logic         slot_kill,
    input  logic [63:0]  slot_translation,
    input  logic [9:0]   slot_status,
    input  logic [511:0] slot_line,

    // Configuration
    input  logic         cache_enable,
    input  logic [35:0]  status_target,
    input  logic [47:0]  status_address,
    output logic         config_write,
    output logic [7:0]   config_address,
    output logic [47:0]  config_data,
    input  logic         config_unlisted,

    // Status put and counters
    input  logic [511:0] status_line,
    output logic         fault_drop,
    output logic [1:0]   permission_drops,
    output logic         protocol_error,
    output logic         overflow_drop,

    // Invalidation events at their place in the stream
    output logic         event_flush,
    output logic         event_invalidate,
    output logic [7:0]   event_window,

    // Walk table
    output logic         issue_store,
    output logic         miss_valid,
    output logic [7:0]   miss_window,
    output logic [26:0]  miss_page,
    input  logic         miss_has_entry,
    input  logic [2:0]   miss_entry,
    input  logic         head_arrived,
    input  logic         head_fault,
    input  logic [63:0]  head_translation,
    output logic         head_release,

    // Replay queue
    output logic         queue_write,
    output logic         write_store,
    output logic         write_miss,
    output logic         write_waiting,
    output logic [2:0]   write_entry,
    output logic [7:0]   write_window,
    output logic [127:0] write_header,
    output logic [511:0] write_line,
    input  logic         window_queued,
    input  logic         queue_full,
    input  logic         queue_empty,
    input  logic         head_miss,
    input  logic         head_waiting,
    input  logic         head_steady,
    input  logic         head_data_ok,
    input  logic [127:0] head_header,
    input  logic [511:0] head_line,
    output logic         head_leave,

    // East port
    output logic         put_valid,
    output logic [95:0]  put_header,
    output logic [511:0] put_line,
    input  logic         put_credit,
    input  logic         grant_open,
    output logic [1:0]   slot_return
);

    localparam logic [2:0] TYPE_STORE      = 3'd1;
    localparam logic [2:0] TYPE_CONFIG     = 3'd2;
    localparam logic [2:0] TYPE_INVALIDATE = 3'd3;
    localparam logic [2:0] TYPE_STATUS     = 3'd4;

    // ========================================================================
    // Issue sequence
    // ========================================================================

    logic [1:0] issue_phase;
    logic       flush_pending;
    logic       issue_next;

    // Slot k of an accepted flit issues k+1 cycles after the verdict
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_phase   <= 2'b00;
            flush_pending <= 1'b0;
        end else begin
            issue_phase   <= {issue_phase[0], flit_accept};
            flush_pending <= lost_flush;
        end
    end

    // The slot of the next cycle is copied into the issue registers
    assign issue_next   = issue_phase[0] || issue_phase[1] || flit_accept;
    assign next_select  = issue_phase[1] ? 2'd2 : (issue_phase[0] ? 2'd1 : 2'd0);
    assign ahead_select = issue_phase[0] ? 2'd2 : (flit_accept ? 2'd1 : 2'd0);

    // ========================================================================
    // Slot decode
    // ========================================================================

    logic        store_slot;
    logic        status_slot;
    logic        config_slot;
    logic        invalidate_slot;
    logic        flush_slot;
    logic        reserved_slot;
    logic [7:0]  store_window;
    logic [26:0] store_page;
    logic [20:0] store_offset;
    logic        credit_free;
    logic        hit_use;
    logic        permission_drop;
    logic        store_east;
    logic        store_queue;
    logic        status_east;
    logic        status_queue;
    logic        fresh_east;

    // The kind of the issuing slot is decoded a cycle ahead, from the slot
    // being copied into the issue registers, because every issue decision
    // and event starts from it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            store_slot      <= 1'b0;
            status_slot     <= 1'b0;
            config_slot     <= 1'b0;
            invalidate_slot <= 1'b0;
            flush_slot      <= 1'b0;
            reserved_slot   <= 1'b0;
        end else begin
            store_slot      <= issue_next && next_used && (next_op == TYPE_STORE);
            status_slot     <= issue_next && next_used && (next_op == TYPE_STATUS);
            config_slot     <= issue_next && next_used && (next_op == TYPE_CONFIG);
            invalidate_slot <= issue_next && next_used && (next_op == TYPE_INVALIDATE) && !next_flag;
            flush_slot      <= issue_next && next_used && (next_op == TYPE_INVALIDATE) && next_flag;
            reserved_slot   <= issue_next && next_used && (next_op[2:1] == 2'b11);
        end
    end

    assign store_window = slot_key;
    assign store_page   = slot_data[26:0];
    assign store_offset = slot_data[47:27];

    // A lost flush in this cycle comes before slot 0 of the accepted flit
    assign hit_use = slot_hit && !slot_kill && !flush_pending && cache_enable;

    assign permission_drop = store_slot && hit_use && !slot_translation[63];
    assign store_east      = store_slot && hit_use && slot_translation[63] && !window_queued && credit_free;
    assign store_queue     = store_slot && !permission_drop && !store_east;
    assign status_east     = status_slot && queue_empty && credit_free;
    assign status_queue    = status_slot && !status_east;
    assign fresh_east      = store_east || status_east;

    // Events
    assign event_flush      = flush_pending || flush_slot;
    assign event_invalidate = invalidate_slot;
    assign event_window     = slot_key;

    // Configuration writes
    assign config_write   = config_slot;
    assign config_address = slot_key;
    assign config_data    = slot_data;

    // ========================================================================
    // Put headers
    // ========================================================================

    logic [95:0]  store_header;
    logic [95:0]  status_header;
    logic [127:0] miss_header;

    assign store_header  = {4'd0, store_window, slot_translation[62:36], store_offset,
                            slot_translation[35:12], slot_translation[11:0]};
    assign status_header = {4'd1, 8'd0, status_address, status_target};

    // A queued miss keeps its page for a late walk grant, and the fields of
    // its header that the walk response does not give
    assign miss_header = {36'd0, store_window, 27'd0, store_offset, 1'b0, store_window, store_page};

    // ========================================================================
    // Queue write and walk request
    // ========================================================================

    assign queue_write   = (store_queue || status_queue) && !queue_full;
    assign overflow_drop = (store_queue || status_queue) && queue_full;

    assign issue_store = store_slot;
    assign miss_valid  = store_slot && !hit_use && !queue_full;
    assign miss_window = store_window;
    assign miss_page   = store_page;

    assign write_store   = store_slot;
    assign write_miss    = store_slot && !hit_use;
    assign write_waiting = store_slot && !hit_use && !miss_has_entry;
    assign write_entry   = miss_entry;
    assign write_window  = store_window;

    // The line and header muxes take their status selects from registered
    // copies of the op decode, one per 64-bit slice and one per header.
    for (genvar b = 0; b < 8; b++) begin : g_write_line
        assign write_line[64 * b +: 64] = slot_status[b] ? status_line[64 * b +: 64] : slot_line[64 * b +: 64];
    end

    always_comb begin
        if (slot_status[8]) begin
            write_header = {32'd0, status_header};
        end else if (hit_use) begin
            write_header = {32'd0, store_header};
        end else begin
            write_header = miss_header;
        end
    end

    // ========================================================================
    // Replay head
    // ========================================================================

    logic        head_walked;
    logic        head_drop;
    logic        head_ready;
    logic        drain;
    logic [95:0] drain_header;

    assign head_walked = !queue_empty && head_miss && !head_waiting && head_steady && head_arrived;
    assign head_drop   = head_walked && (head_fault || !head_translation[63]);
    assign head_ready  = !queue_empty && head_data_ok && (!head_miss || (head_walked && !head_drop));
    assign drain       = head_ready && credit_free && !fresh_east;
    assign head_leave  = drain || head_drop;
    assign head_release = head_leave && head_miss;

    assign drain_header = head_miss
        ? {4'd0, head_header[34:27], head_translation[62:36], head_header[56:36],
           head_translation[35:12], head_translation[11:0]}
        : head_header[95:0];

    // Drop counts
    assign fault_drop       = head_drop && head_fault;
    assign permission_drops = 2'(permission_drop) + 2'(head_drop && !head_fault);
    assign protocol_error   = reserved_slot || (config_slot && config_unlisted);

    // ========================================================================
    // Credits
    // ========================================================================

    logic       credit_input;
    logic       credit_on;
    logic       credit_grant;
    logic       credit_used;
    logic [6:0] credit_count;

    // Grants count from the edge at which host_credit[15] first rises after
    // a core reset: credit_on rises at that edge, as the ready bit does, and
    // the grant sampled there is counted one edge later.
    assign credit_grant = credit_input && credit_on;
    assign credit_used  = fresh_east || drain;

    // The free flag is kept as a register beside the count
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_on    <= 1'b0;
            credit_input <= 1'b0;
            credit_count <= 7'd0;
            credit_free  <= 1'b0;
        end else begin
            credit_on    <= credit_on || grant_open;
            credit_input <= put_credit;
            credit_count <= credit_count + 7'(credit_grant) - 7'(credit_used);
            if (credit_grant && !credit_used) begin
                credit_free <= 1'b1;
            end else if (credit_used && !credit_grant) begin
                credit_free <= (credit_count != 7'd1);
            end
        end
    end

    // ========================================================================
    // Transport and output registers
    // ========================================================================

    // A fresh put and a drain load separate transport registers, so the late
    // choice between them is made from a register at the output stage.
    logic         transport_valid;
    logic [8:0]   transport_fresh;
    logic         fresh_clock;
    logic [95:0]  fresh_header;
    logic [511:0] fresh_line;
    logic         drain_clock;
    logic [95:0]  drained_header;
    logic [511:0] drained_line;
    logic         output_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            put_valid       <= 1'b0;
            slot_return     <= 2'd0;
        end else begin
            transport_valid <= credit_used;
            put_valid       <= transport_valid;
            slot_return     <= 2'(transport_valid) + 2'(permission_drop) + 2'(overflow_drop) + 2'(head_drop);
        end
    end

    // One select copy per 64-bit slice and one for the header, kept apart
    for (genvar c = 0; c < 9; c++) begin : g_fresh
        logic fresh_q;

        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fresh_q <= 1'b0;
            end else begin
                fresh_q <= fresh_east;
            end
        end

        assign transport_fresh[c] = fresh_q;
    end

    atu_clock_gate u_fresh_gate (
        .clk         (clk),
        .enable      (fresh_east),
        .test_enable (scan_en),
        .gclk        (fresh_clock)
    );

    always_ff @(posedge fresh_clock) begin
        fresh_header <= slot_status[9] ? status_header : store_header;
        fresh_line   <= write_line;
    end

    atu_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain),
        .test_enable (scan_en),
        .gclk        (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
        drained_header <= drain_header;
        drained_line   <= head_line;
    end

    atu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (transport_valid),
        .test_enable (scan_en),
        .gclk        (output_clock)
    );

    always_ff @(posedge output_clock) begin
        put_header <= transport_fresh[8] ? fresh_header : drained_header;
    end

    for (genvar b = 0; b < 8; b++) begin : g_output
        always_ff @(posedge output_clock) begin
            put_line[64 * b +: 64] <= transport_fresh[b] ? fresh_line[64 * b +: 64] : drained_line[64 * b +: 64];
        end
    end

endmodule
