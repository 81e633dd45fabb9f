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
    input  logic [2:0]   slot_op,
    input  logic         slot_used,
    input  logic [7:0]   slot_key,
    input  logic [47:0]  slot_data,
    input  logic         slot_hit,
    input  logic         slot_kill,
    input  logic [63:0]  slot_translation,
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
    input  logic         head_data_ok,
    input  logic [127:0] head_header,
    input  logic [511:0] head_line,
    output logic         head_leave,

    // East port
    output logic         put_valid,
    output logic [95:0]  put_header,
    output logic [511:0] put_line,
    input  logic         put_credit,
    output logic [1:0]   slot_return
);

    localparam logic [2:0] TYPE_STORE      = 3'd1;
    localparam logic [2:0] TYPE_CONFIG     = 3'd2;
    localparam logic [2:0] TYPE_INVALIDATE = 3'd3;
    localparam logic [2:0] TYPE_STATUS     = 3'd4;

    // ========================================================================
    // Issue sequence
    // ========================================================================

    logic [2:0] issue_phase;
    logic       flush_pending;
    logic       issuing;

    // Slot k of an accepted flit issues k+1 cycles after the verdict
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_phase   <= 3'b000;
            flush_pending <= 1'b0;
        end else begin
            issue_phase   <= {issue_phase[1:0], flit_accept};
            flush_pending <= lost_flush;
        end
    end

    // The slot of the next cycle is copied into the issue registers
    assign issuing     = |issue_phase;
    assign next_select = issue_phase[1] ? 2'd2 : (issue_phase[0] ? 2'd1 : 2'd0);

    // ========================================================================
    // Slot decode
    // ========================================================================

    logic        store_slot;
    logic        status_slot;
    logic        config_slot;
    logic        invalidate_slot;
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

    assign store_slot      = issuing && slot_used && (slot_op == TYPE_STORE);
    assign status_slot     = issuing && slot_used && (slot_op == TYPE_STATUS);
    assign config_slot     = issuing && slot_used && (slot_op == TYPE_CONFIG);
    assign invalidate_slot = issuing && slot_used && (slot_op == TYPE_INVALIDATE);
    assign reserved_slot   = issuing && slot_used && (slot_op[2:1] == 2'b11);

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
    assign event_flush      = flush_pending || (invalidate_slot && slot_data[0]);
    assign event_invalidate = invalidate_slot && !slot_data[0];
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

    always_comb begin
        if (status_slot) begin
            write_header = {32'd0, status_header};
            write_line   = status_line;
        end else if (hit_use) begin
            write_header = {32'd0, store_header};
            write_line   = slot_line;
        end else begin
            write_header = miss_header;
            write_line   = slot_line;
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

    assign head_walked = !queue_empty && head_miss && !head_waiting && head_arrived;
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
    logic [6:0] credit_count;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_input <= 1'b0;
            credit_count <= 7'd0;
        end else begin
            credit_input <= put_credit;
            credit_count <= credit_count + 7'(credit_input) - 7'(fresh_east || drain);
        end
    end

    assign credit_free = (credit_count != 7'd0);

    // ========================================================================
    // Transport and output registers
    // ========================================================================

    logic         transport_valid;
    logic         transport_clock;
    logic [95:0]  transport_header;
    logic [511:0] transport_line;
    logic         output_clock;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            put_valid       <= 1'b0;
            slot_return     <= 2'd0;
        end else begin
            transport_valid <= fresh_east || drain;
            put_valid       <= transport_valid;
            slot_return     <= 2'(transport_valid) + 2'(permission_drop) + 2'(overflow_drop) + 2'(head_drop);
        end
    end

    atu_clock_gate u_transport_gate (
        .clk         (clk),
        .enable      (fresh_east || drain),
        .test_enable (scan_en),
        .gclk        (transport_clock)
    );

    // The register loads for a fresh put or a drain, so the late choice
    // between them is the last select of each bit
    always_ff @(posedge transport_clock) begin
        if (!fresh_east) begin
            transport_header <= drain_header;
            transport_line   <= head_line;
        end else if (status_slot) begin
            transport_header <= status_header;
            transport_line   <= status_line;
        end else begin
            transport_header <= store_header;
            transport_line   <= slot_line;
        end
    end

    atu_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (transport_valid),
        .test_enable (scan_en),
        .gclk        (output_clock)
    );

    always_ff @(posedge output_clock) begin
        put_header <= transport_header;
        put_line   <= transport_line;
    end

endmodule
