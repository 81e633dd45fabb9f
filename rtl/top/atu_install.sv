// ============================================================================
// atu_install.sv: writes walk responses into the translation cache
// ============================================================================

module atu_install (
    input  logic         clk,
    input  logic         rst_n,

    // Walk table
    input  logic [7:0]   install_pending,
    input  logic [7:0]   entry_stale,
    output logic [2:0]   select_entry,
    input  logic [7:0][7:0]  window_table,
    input  logic [7:0][26:0] page_table,
    input  logic [7:0][63:0] translation_table,
    output logic         done,

    // Invalidation and configuration
    input  logic         event_flush,
    input  logic         event_invalidate,
    input  logic [7:0]   event_window,
    input  logic         cache_enable,

    // Macro port
    output logic         read_request,
    output logic         write_request,
    output logic [7:0]   set,
    output logic [1:0]   way,
    output logic [1:0][26:0] tag,
    output logic [1:0][63:0] entry,
    input  logic         grant,
    input  logic         touch_pending,

    // Set read back
    input  logic         read_back,
    input  logic [107:0] read_tags,
    input  logic [3:0]   read_valid,
    input  logic [5:0]   read_lru,

    // Later changes to the set
    input  logic         touch_valid,
    input  logic [7:0]   touch_set,
    input  logic [1:0]   touch_way,
    input  logic         clear_valid,
    input  logic [7:0]   clear_set,
    input  logic [3:0]   clear_mask
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_READ,
        STATE_WAIT,
        STATE_WRITE
    } state_t;

    state_t     state;
    logic       abort;
    logic [2:0] lowest_pending;
    logic       start;
    logic [7:0] window;
    logic [3:0] same_match;
    logic       same_found;
    logic [1:0] same_way;
    logic       keep_same;
    logic [1:0] keep_way;
    logic [3:0] valid_copy;
    logic [5:0] lru_copy;
    logic [3:0] valid_next;
    logic [5:0] lru_next;
    logic [1:0] lru_way;

    function automatic logic [5:0] lru_touch(input logic [5:0] lru, input logic [1:0] touched);
        logic [5:0] next;
        next = lru;
        case (touched)
            2'd0: next = {lru[5:3], 3'b111};
            2'd1: next = {lru[5], 2'b11, lru[2:1], 1'b0};
            2'd2: next = {1'b1, lru[4], 1'b0, lru[2], 1'b0, lru[0]};
            default: next = {1'b0, 1'b0, lru[3], 1'b0, lru[1:0]};
        endcase
        return next;
    endfunction

    // Entry selection
    always_comb begin
        lowest_pending = 3'd0;
        for (int e = 7; e >= 0; e--) begin
            if (install_pending[e]) begin
                lowest_pending = 3'(e);
            end
        end
    end

    // A stale walk, a flush or a disabled cache stops the install at any step
    assign abort = (state != STATE_IDLE)
                && (entry_stale[select_entry]
                 || event_flush
                 || (event_invalidate && (event_window == window))
                 || !cache_enable);

    // Write data
    // The set and window are taken with the entry number. The rest is copied
    // during the read, one copy for each pair of ways, since the macros need
    // it no earlier than the write. Each copy has its own entry select, and
    // synthesis must keep the copies apart.
    assign start = (state == STATE_IDLE) && (|install_pending) && !touch_pending;

    always_ff @(posedge clk) begin
        if (start) begin
            set    <= page_table[lowest_pending][7:0];
            window <= window_table[lowest_pending];
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_pair
        (* fsm_encoding = "none" *)
        logic [2:0] tag_select;
        (* fsm_encoding = "none" *)
        logic [2:0] entry_select;

        (* keep *)
        always_ff @(posedge clk) begin
            if (start) begin
                tag_select <= lowest_pending;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (start) begin
                entry_select <= lowest_pending;
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (state == STATE_READ) begin
                tag[p] <= {window, page_table[tag_select][26:8]};
            end
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (state == STATE_READ) begin
                entry[p] <= translation_table[entry_select];
            end
        end
    end

    assign read_request  = (state == STATE_READ) && !abort;
    assign write_request = (state == STATE_WRITE) && !abort;
    assign done          = abort || ((state == STATE_WRITE) && grant);

    // Same tag in the set read back
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            same_match[w] = read_valid[w] && (read_tags[27 * w +: 27] == tag[0]);
        end
    end

    assign same_found = |same_match;
    assign same_way   = {same_match[3] || same_match[2], same_match[3] || same_match[1]};

    // Copies of the set state, kept current until the write
    always_comb begin
        valid_next = (state == STATE_WAIT) ? read_valid : valid_copy;
        lru_next   = (state == STATE_WAIT) ? read_lru : lru_copy;
        if (clear_valid && (clear_set == set)) begin
            valid_next = valid_next & ~clear_mask;
        end
        if (touch_valid && (touch_set == set)) begin
            lru_next = lru_touch(lru_next, touch_way);
        end
    end

    // Way choice
    // The way holding the same tag is reused, else the lowest invalid way,
    // else the least recently used way.
    always_comb begin
        if (!lru_copy[0] && !lru_copy[1] && !lru_copy[2]) begin
            lru_way = 2'd0;
        end else if (lru_copy[0] && !lru_copy[3] && !lru_copy[4]) begin
            lru_way = 2'd1;
        end else if (lru_copy[1] && lru_copy[3] && !lru_copy[5]) begin
            lru_way = 2'd2;
        end else begin
            lru_way = 2'd3;
        end

        if (keep_same) begin
            way = keep_way;
        end else if (!valid_copy[0]) begin
            way = 2'd0;
        end else if (!valid_copy[1]) begin
            way = 2'd1;
        end else if (!valid_copy[2]) begin
            way = 2'd2;
        end else if (!valid_copy[3]) begin
            way = 2'd3;
        end else begin
            way = lru_way;
        end
    end

    // Sequence
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state        <= STATE_IDLE;
            select_entry <= 3'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state        <= STATE_READ;
                        select_entry <= lowest_pending;
                    end
                end
                STATE_READ: begin
                    if (abort) begin
                        state <= STATE_IDLE;
                    end else if (grant) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (abort) begin
                        state <= STATE_IDLE;
                    end else if (read_back) begin
                        state <= STATE_WRITE;
                    end
                end
                default: begin
                    if (abort || grant) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        valid_copy <= valid_next;
        lru_copy   <= lru_next;
        if ((state == STATE_WAIT) && read_back) begin
            keep_same <= same_found;
            keep_way  <= same_way;
        end
    end

endmodule
