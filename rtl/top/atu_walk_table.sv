// ============================================================================
// atu_walk_table.sv: outstanding walks and the walk request port
// ============================================================================

module atu_walk_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Miss of a fresh store
    input  logic         issue_store,
    input  logic         miss_valid,
    input  logic [7:0]   miss_window,
    input  logic [26:0]  miss_page,
    input  logic [7:0]   next_window,
    input  logic [26:0]  next_page,
    input  logic         waiting_any,
    output logic         miss_has_entry,
    output logic [2:0]   miss_entry,

    // Oldest queued store without an entry
    input  logic         grant_request,
    input  logic [7:0]   grant_window,
    input  logic [26:0]  grant_page,
    input  logic         grant_head,
    output logic         grant_done,
    output logic [2:0]   grant_entry,

    // Queue head
    input  logic [2:0]   head_entry,
    input  logic         head_release,
    output logic         head_arrived,
    output logic         head_fault,
    output logic [63:0]  head_translation,

    // Invalidation and configuration
    input  logic         event_flush,
    input  logic         event_invalidate,
    input  logic [7:0]   event_window,
    input  logic         cache_enable,

    // Install
    output logic [7:0]   install_pending,
    output logic [7:0]   entry_stale,
    input  logic [2:0]   install_select,
    output logic [7:0][7:0]  window_table,
    output logic [7:0][26:0] page_table,
    output logic [7:0][63:0] translation_table,
    input  logic         install_done,

    // Walk ports
    output logic         walk_req_valid,
    output logic [63:0]  walk_req,
    input  logic         walk_req_ready,
    input  logic         walk_rsp_valid,
    input  logic [127:0] walk_rsp,
    output logic         walk_rsp_ready
);

    logic [7:0]  busy;
    logic [7:0]  stale;
    logic [7:0]  requested;
    logic [7:0]  arrived;
    logic [7:0]  fault;
    // Packed, since synthesis maps an unpacked counter array to memory
    // words of four entries each, whose register names the RTL comparison
    // of sign-off could not pair with the RTL's (top-signoff-2).
    logic [7:0][6:0] waiters;
    logic [7:0]  window      [8];
    logic [26:0] page        [8];
    logic [63:0] translation [8];

    // ========================================================================
    // Join, allocation and grant
    // ========================================================================

    logic [7:0]  slot_match;
    logic [7:0]  slot_match_next;
    logic        load_match;
    logic [6:0]  grant_match;
    logic [6:0]  join_match;
    logic        join_blocked;
    logic        join_found;
    logic [2:0]  join_entry;
    logic        free_found;
    logic [2:0]  free_entry;
    logic        allocate;
    logic        grant_join;
    logic [7:0]  load;
    logic [7:0]  load_window;
    logic [26:0] load_page;
    logic [7:0]  increment;

    // Join compare of the issuing store
    // The window and page of the slot that issues next are compared with
    // every entry a cycle ahead. An entry loaded in that cycle is compared
    // through its load value.
    assign load_match = (load_window == next_window) && (load_page == next_page);

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            slot_match_next[e] = load[e] ? load_match
                                         : ((window[e] == next_window) && (page[e] == next_page));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_match <= '0;
        end else begin
            slot_match <= slot_match_next;
        end
    end

    // A store behind an invalidate of its window must not join an older
    // walk. An issuing store comes with no invalidate of its own, so only
    // the oldest waiting store meets one.
    assign join_blocked = event_flush || (!issue_store && event_invalidate && (event_window == grant_window));

    always_comb begin
        join_found = 1'b0;
        join_entry = 3'd0;
        free_found = 1'b0;
        free_entry = 3'd0;
        for (int e = 6; e >= 0; e--) begin
            grant_match[e] = (window[e] == grant_window) && (page[e] == grant_page);
            join_match[e]  = busy[e] && !stale[e] && (issue_store ? slot_match[e] : grant_match[e]);
            if (join_match[e]) begin
                join_found = 1'b1;
                join_entry = 3'(e);
            end
            if (!busy[e]) begin
                free_found = 1'b1;
                free_entry = 3'(e);
            end
        end
    end

    assign allocate       = miss_valid && !(join_found && !join_blocked) && !waiting_any && free_found;
    assign miss_has_entry = (join_found && !join_blocked) || (!waiting_any && free_found);
    assign miss_entry     = (join_found && !join_blocked) ? join_entry : free_entry;

    // Entry 7 only serves the queue head, so the head can always walk
    assign grant_join = grant_request && !issue_store && join_found && !join_blocked;

    always_comb begin
        grant_done  = 1'b0;
        grant_entry = 3'd0;
        if (grant_request && !issue_store) begin
            if (grant_join) begin
                grant_done  = 1'b1;
                grant_entry = join_entry;
            end else if (free_found) begin
                grant_done  = 1'b1;
                grant_entry = free_entry;
            end else if (grant_head && !busy[7]) begin
                grant_done  = 1'b1;
                grant_entry = 3'd7;
            end
        end
    end

    // Loads take the issuing store, or else the oldest waiting store
    assign load_window = issue_store ? miss_window : grant_window;
    assign load_page   = issue_store ? miss_page : grant_page;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            load[e]      = (allocate && (free_entry == 3'(e)))
                        || (grant_done && !grant_join && (grant_entry == 3'(e)));
            increment[e] = (miss_valid && miss_has_entry && (miss_entry == 3'(e)))
                        || (grant_done && (grant_entry == 3'(e)));
        end
    end

    // ========================================================================
    // Response register
    // ========================================================================

    logic        response_valid;
    logic        response_fence;
    logic [7:0]  response_select;
    logic        response_fault;
    logic [63:0] response_translation;
    logic        response_clock;
    logic        fence_send;
    logic        fence_wait;
    logic        response_open;
    logic [7:0]  response_take;
    logic        response_stale;
    logic [7:0]  window_event;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_rsp_ready <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            walk_rsp_ready <= 1'b1;
            response_valid <= walk_rsp_valid && walk_rsp_ready;
        end
    end

    atu_clock_gate u_response_gate (
        .clk         (clk),
        .enable      (walk_rsp_valid && walk_rsp_ready),
        .test_enable (scan_en),
        .gclk        (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_fence       <= walk_rsp[127];
        response_select      <= 8'd1 << walk_rsp[2:0];
        response_fault       <= walk_rsp[3];
        response_translation <= {walk_rsp[4], walk_rsp[67:41], walk_rsp[40:17], walk_rsp[16:5]};
    end

    // The entry is held one-hot, so each entry's update takes its own bit.
    // Responses before the answer to the fence belong to an older reset.
    assign response_open = response_valid && !fence_wait && !response_fence;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            window_event[e]  = event_invalidate && (event_window == window[e]);
            response_take[e] = response_open && response_select[e] && busy[e] && requested[e] && !arrived[e];
        end
    end

    assign response_stale = |(response_select & (stale | window_event)) || event_flush;

    // ========================================================================
    // Entry state
    // ========================================================================

    logic [7:0] release_hit;
    logic [7:0] retire;
    logic [7:0] request_pick;
    logic [7:0] entry_clock;
    logic [7:0] translation_clock;

    for (genvar e = 0; e < 8; e++) begin : g_entry
        assign release_hit[e] = head_release && (head_entry == 3'(e));
        assign retire[e]      = busy[e] && arrived[e] && (waiters[e] == 7'd0)
                             && !install_pending[e] && !increment[e];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                busy[e]            <= 1'b0;
                stale[e]           <= 1'b0;
                requested[e]       <= 1'b0;
                arrived[e]         <= 1'b0;
                fault[e]           <= 1'b0;
                install_pending[e] <= 1'b0;
                waiters[e]         <= 7'd0;
            end else begin
                if (load[e]) begin
                    busy[e]            <= 1'b1;
                    stale[e]           <= 1'b0;
                    requested[e]       <= 1'b0;
                    arrived[e]         <= 1'b0;
                    install_pending[e] <= 1'b0;
                end else begin
                    if (retire[e]) begin
                        busy[e] <= 1'b0;
                    end
                    if (busy[e] && (event_flush || window_event[e])) begin
                        stale[e] <= 1'b1;
                    end
                    if (request_pick[e]) begin
                        requested[e] <= 1'b1;
                    end
                    if (response_take[e]) begin
                        arrived[e]         <= 1'b1;
                        fault[e]           <= response_fault;
                        install_pending[e] <= !response_stale && !response_fault && cache_enable;
                    end else if (install_done && (install_select == 3'(e))) begin
                        install_pending[e] <= 1'b0;
                    end
                end

                if (increment[e] && !release_hit[e]) begin
                    waiters[e] <= waiters[e] + 7'd1;
                end else if (release_hit[e] && !increment[e]) begin
                    waiters[e] <= waiters[e] - 7'd1;
                end
            end
        end

        atu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (load[e]),
            .test_enable (scan_en),
            .gclk        (entry_clock[e])
        );

        logic [7:0]  window_q;
        logic [26:0] page_q;
        logic [63:0] translation_q;

        always_ff @(posedge entry_clock[e]) begin
            window_q <= load_window;
            page_q   <= load_page;
        end

        assign window[e] = window_q;
        assign page[e]   = page_q;

        atu_clock_gate u_translation_gate (
            .clk         (clk),
            .enable      (response_take[e]),
            .test_enable (scan_en),
            .gclk        (translation_clock[e])
        );

        always_ff @(posedge translation_clock[e]) begin
            translation_q <= response_translation;
        end

        assign translation[e] = translation_q;
    end

    assign entry_stale = stale;

    // Queue head
    // The head's entry is read into registers, so the drain decision and the
    // put header start from flops. The queue holds a head back for the
    // cycle after its entry changes.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_arrived <= 1'b0;
            head_fault   <= 1'b0;
        end else begin
            head_arrived <= arrived[head_entry];
            head_fault   <= fault[head_entry];
        end
    end

    always_ff @(posedge clk) begin
        head_translation <= translation[head_entry];
    end

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            window_table[e]      = window[e];
            page_table[e]        = page[e];
            translation_table[e] = translation[e];
        end
    end

    // ========================================================================
    // Request register and the fence after reset
    // ========================================================================

    logic       request_free;
    logic [7:0] request_ready;
    logic       request_found;
    logic [2:0] request_entry;

    // The lowest entry that still needs its request is chosen a cycle ahead,
    // so the request word is selected by a register. An entry stays busy and
    // unrequested until it is picked, so the choice holds.
    always_comb begin
        for (int e = 0; e < 8; e++) begin
            request_ready[e] = busy[e] && !requested[e] && !request_pick[e];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            request_found <= 1'b0;
            request_entry <= 3'd0;
        end else begin
            request_found <= 1'b0;
            request_entry <= 3'd0;
            for (int e = 7; e >= 0; e--) begin
                if (request_ready[e]) begin
                    request_found <= 1'b1;
                    request_entry <= 3'(e);
                end
            end
        end
    end

    // A new request loads only into an empty request register, so the late
    // ready input reaches the valid flag alone. Requests can then leave
    // every other cycle, which is far above the rate of misses.
    assign request_free = !walk_req_valid;

    always_comb begin
        for (int e = 0; e < 8; e++) begin
            request_pick[e] = request_free && !fence_send && !fence_wait && request_found
                           && (request_entry == 3'(e));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walk_req_valid <= 1'b0;
            fence_send     <= 1'b1;
            fence_wait     <= 1'b1;
        end else begin
            if (walk_req_valid && walk_req_ready) begin
                walk_req_valid <= 1'b0;
            end else if (request_free) begin
                if (fence_send) begin
                    walk_req_valid <= 1'b1;
                    fence_send     <= 1'b0;
                end else begin
                    walk_req_valid <= !fence_wait && request_found;
                end
            end

            if (response_valid && fence_wait && !fence_send && response_fence) begin
                fence_wait <= 1'b0;
            end
        end
    end

    // Request word
    logic request_load;
    logic request_clock;

    assign request_load = !rst_n || (request_free && (fence_send || (!fence_wait && request_found)));

    atu_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (request_load),
        .test_enable (scan_en),
        .gclk        (request_clock)
    );

    always_ff @(posedge request_clock) begin
        if (!rst_n) begin
            walk_req <= 64'd0;
        end else if (fence_send) begin
            walk_req <= {1'b1, 63'd0};
        end else begin
            walk_req <= {26'd0, page[request_entry], window[request_entry], request_entry};
        end
    end

endmodule
