// ============================================================================
// atu_lookup.sv: translation cache macros and lookup pipeline
// ============================================================================

module atu_lookup (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Row 0 of each flit
    input  logic         row0_valid,
    input  logic [511:0] row0,

    // Invalidation state
    input  logic [255:0] window_pending,
    input  logic         event_flush,
    input  logic         event_invalidate,
    input  logic [7:0]   event_window,

    // Install port
    input  logic         install_read_request,
    input  logic         install_write_request,
    input  logic [7:0]   install_set,
    input  logic [1:0]   install_way,
    input  logic [1:0][26:0] install_tag,
    input  logic [1:0][63:0] install_entry,
    output logic         install_grant,
    output logic         install_touch_pending,

    // Sweep port
    input  logic         sweep_read_request,
    input  logic [7:0]   sweep_set,
    output logic         sweep_grant,
    input  logic         clear_valid,
    input  logic [7:0]   clear_set,
    input  logic [3:0]   clear_mask,

    // Set read back to the install and the sweep
    output logic         read_install,
    output logic         read_sweep,
    output logic [7:0]   read_set,
    output logic [107:0] read_tags,
    output logic [3:0]   read_valid,
    output logic [5:0]   read_lru,

    // LRU update port
    output logic         touch_valid,
    output logic [7:0]   touch_set,
    output logic [1:0]   touch_way,

    // Slot results
    input  logic [1:0]   next_select,
    input  logic [1:0]   ahead_select,
    output logic [2:0]   next_op,
    output logic         next_used,
    output logic         next_flag,
    output logic [7:0]   compare_key,
    output logic [26:0]  compare_page,
    output logic [7:0]   result_key,
    output logic [47:0]  result_data,
    output logic         result_hit,
    output logic         result_kill,
    output logic [63:0]  result_translation,
    output logic [9:0]   result_status
);

    localparam logic [2:0] TYPE_STORE      = 3'd1;
    localparam logic [2:0] TYPE_CONFIG     = 3'd2;
    localparam logic [2:0] TYPE_INVALIDATE = 3'd3;
    localparam logic [2:0] TYPE_STATUS     = 3'd4;

    // Make a way the most recent. The six bits hold the way pairs 01, 02,
    // 03, 12, 13 and 23, and a bit is set when the lower way of its pair is
    // the more recent one.
    function automatic logic [5:0] lru_touch(input logic [5:0] lru, input logic [1:0] way);
        logic [5:0] next;
        next = lru;
        case (way)
            2'd0: next = {lru[5:3], 3'b111};
            2'd1: next = {lru[5], 2'b11, lru[2:1], 1'b0};
            2'd2: next = {1'b1, lru[4], 1'b0, lru[2], 1'b0, lru[0]};
            default: next = {1'b0, 1'b0, lru[3], 1'b0, lru[1:0]};
        endcase
        return next;
    endfunction

    // ========================================================================
    // Row 0 capture
    // ========================================================================

    logic         source_clock;
    logic [2:0]   source_type;
    logic [2:0]   source_used;
    logic [7:0]   source_key  [3];
    logic [47:0]  source_data [3];
    logic [2:0]   phase;
    logic [2:0]   row0_type;
    logic [2:0]   row0_used;

    assign row0_type = row0[2:0];

    always_comb begin
        case (row0_type)
            TYPE_STORE, TYPE_CONFIG, TYPE_INVALIDATE: row0_used = row0[18:16];
            TYPE_STATUS, 3'd6, 3'd7:                  row0_used = 3'b001;
            default:                                  row0_used = 3'b000;
        endcase
    end

    atu_clock_gate u_source_gate (
        .clk         (clk),
        .enable      (row0_valid),
        .test_enable (scan_en),
        .gclk        (source_clock)
    );

    always_ff @(posedge source_clock) begin
        source_type <= row0_type;
        source_used <= row0_used;
        for (int k = 0; k < 3; k++) begin
            source_key[k] <= row0[128 + 128 * k +: 8];
            if (row0_type == TYPE_CONFIG) begin
                source_data[k] <= row0[192 + 128 * k +: 48];
            end else begin
                source_data[k] <= row0[136 + 128 * k +: 48];
            end
        end
    end

    // One slot a cycle for the three cycles after the capture
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 3'b000;
        end else begin
            phase <= {phase[1:0], row0_valid};
        end
    end

    // ========================================================================
    // Address stage
    // ========================================================================

    logic        a_valid;
    logic [1:0]  a_slot;
    logic        a_used;
    logic [7:0]  a_key;
    logic [47:0] a_data;
    logic        a_lookup;
    logic        a_kill;

    assign a_valid = |phase;
    assign a_slot  = phase[2] ? 2'd2 : (phase[1] ? 2'd1 : 2'd0);
    assign a_used  = source_used[a_slot];
    assign a_key   = source_key[a_slot];
    assign a_data  = source_data[a_slot];

    assign a_lookup = a_valid && a_used && (source_type == TYPE_STORE);
    assign a_kill   = (source_type == TYPE_STORE)
                   && (event_flush || (event_invalidate && (event_window == a_key)));

    // Macro arbitration
    // Lookups come first, and the install and the sweep take turns in the
    // free cycles.
    logic       free_cycle;
    logic       install_request;
    logic       prefer_sweep;
    logic       install_write_now;
    logic [7:0] macro_address;

    assign free_cycle        = !a_lookup;
    assign install_request   = install_read_request || install_write_request;
    assign install_grant     = free_cycle && install_request && (!sweep_read_request || !prefer_sweep);
    assign sweep_grant       = free_cycle && sweep_read_request && !install_grant;
    assign install_write_now = install_grant && install_write_request;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            prefer_sweep <= 1'b0;
        end else if (free_cycle && install_request && sweep_read_request) begin
            prefer_sweep <= install_grant;
        end
    end

    always_comb begin
        if (a_lookup) begin
            macro_address = a_data[7:0];
        end else if (install_grant) begin
            macro_address = install_set;
        end else begin
            macro_address = sweep_set;
        end
    end

    // ========================================================================
    // Macros
    // ========================================================================

    logic [3:0]  tag_enable;
    logic [3:0]  entry_enable;
    logic [3:0]  way_write;
    logic [31:0] tag_read  [4];
    logic [63:0] entry_read [4];

    for (genvar w = 0; w < 4; w++) begin : g_way
        assign way_write[w]    = install_write_now && (install_way == 2'(w));
        assign tag_enable[w]   = a_lookup || sweep_grant || (install_grant && install_read_request) || way_write[w];
        assign entry_enable[w] = a_lookup || way_write[w];

        atu_tag_ram u_tag (
            .clk        (clk),
            .enable     (tag_enable[w]),
            .write      (way_write[w]),
            .address    (macro_address),
            .write_data ({5'd0, install_tag[w / 2]}),
            .read_data  (tag_read[w])
        );

        atu_entry_ram u_entry (
            .clk        (clk),
            .enable     (entry_enable[w]),
            .write      (way_write[w]),
            .address    (macro_address),
            .write_data (install_entry[w / 2]),
            .read_data  (entry_read[w])
        );
    end

    // ========================================================================
    // Valid bits and LRU
    // ========================================================================

    logic [255:0][3:0] valid_bits;
    logic [255:0][5:0] lru_bits;
    logic              hit_touch_valid;
    logic [7:0]        hit_touch_set;
    logic [1:0]        hit_touch_way;
    logic              install_touch_valid;
    logic [7:0]        install_touch_set;
    logic [1:0]        install_touch_way;

    // A written way turns valid one edge after the macro write, which is
    // still before any later read samples the set. A clear of the same edge
    // comes from a read older than the write, so it wins as it did before.
    logic       fill_valid;
    logic [7:0] fill_set;
    logic [1:0] fill_way;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_valid <= 1'b0;
        end else begin
            fill_valid <= install_write_now;
        end
    end

    always_ff @(posedge clk) begin
        fill_set <= install_set;
        fill_way <= install_way;
    end

    // Valid bits and LRU state of each set
    for (genvar s = 0; s < 256; s++) begin : g_set
        always_ff @(posedge clk) begin
            if (!rst_n || event_flush) begin
                valid_bits[s] <= 4'd0;
            end else begin
                for (int w = 0; w < 4; w++) begin
                    if (clear_valid && (clear_set == 8'(s)) && clear_mask[w]) begin
                        valid_bits[s][w] <= 1'b0;
                    end else if (fill_valid && (fill_set == 8'(s)) && (fill_way == 2'(w))) begin
                        valid_bits[s][w] <= 1'b1;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                lru_bits[s] <= 6'd0;
            end else if (touch_valid && (touch_set == 8'(s))) begin
                lru_bits[s] <= lru_touch(lru_bits[s], touch_way);
            end
        end
    end

    // The LRU state takes one update a cycle, so the update of an install
    // waits in a buffer while lookup hits go first.
    assign touch_valid = hit_touch_valid || install_touch_valid;
    assign touch_set   = hit_touch_valid ? hit_touch_set : install_touch_set;
    assign touch_way   = hit_touch_valid ? hit_touch_way : install_touch_way;

    assign install_touch_pending = install_touch_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            install_touch_valid <= 1'b0;
            install_touch_set   <= 8'd0;
            install_touch_way   <= 2'd0;
        end else if (install_write_now) begin
            install_touch_valid <= 1'b1;
            install_touch_set   <= install_set;
            install_touch_way   <= install_way;
        end else if (!hit_touch_valid) begin
            install_touch_valid <= 1'b0;
        end
    end

    // ========================================================================
    // Read stages
    // ========================================================================

    logic        m1_lookup;
    logic        m1_install;
    logic        m1_sweep;
    logic [7:0]  m1_set;
    logic [3:0][3:0] valid_quarter;
    logic [3:0][5:0] lru_quarter;
    logic        m2_install;
    logic        m2_sweep;
    logic [7:0]  m2_set;
    logic [3:0]  m2_valid;
    logic [5:0]  m2_lru;
    logic        tag_clock;
    logic        entry_clock;
    logic [26:0] m2_tag   [4];
    logic [63:0] m2_entry [4];

    // Clears and touches of later cycles are folded into the copies of the
    // set state, so the install sees the state at its write
    function automatic logic [3:0] valid_update(input logic [3:0] valid, input logic [7:0] set);
        logic [3:0] next;
        next = valid;
        if (clear_valid && (clear_set == set)) begin
            next = next & ~clear_mask;
        end
        if (event_flush) begin
            next = 4'd0;
        end
        return next;
    endfunction

    function automatic logic [5:0] lru_update(input logic [5:0] lru, input logic [7:0] set);
        logic [5:0] next;
        next = lru;
        if (touch_valid && (touch_set == set)) begin
            next = lru_touch(lru, touch_way);
        end
        return next;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            m1_lookup  <= 1'b0;
            m1_install <= 1'b0;
            m1_sweep   <= 1'b0;
            m2_install <= 1'b0;
            m2_sweep   <= 1'b0;
        end else begin
            m1_lookup  <= a_lookup;
            m1_install <= install_grant && install_read_request;
            m1_sweep   <= sweep_grant;
            m2_install <= m1_install;
            m2_sweep   <= m1_sweep;
        end
    end

    // Valid bits and LRU state are sampled in the cycle after the macro
    // address, from own copies of the set register that synthesis must not
    // merge, one for each quarter of the sets and each array. No write to
    // the arrays falls between the macro cycle and this one, so the sample
    // is the same.
    for (genvar q = 0; q < 4; q++) begin : g_read_quarter
        logic [5:0] valid_set_q;
        logic [5:0] lru_set_q;

        (* keep *)
        always_ff @(posedge clk) begin
            valid_set_q <= macro_address[5:0];
        end

        (* keep *)
        always_ff @(posedge clk) begin
            lru_set_q <= macro_address[5:0];
        end

        assign valid_quarter[q] = valid_bits[{2'(q), valid_set_q}];
        assign lru_quarter[q]   = lru_bits[{2'(q), lru_set_q}];
    end

    always_ff @(posedge clk) begin
        m1_set   <= macro_address;
        m2_set   <= m1_set;
        m2_valid <= valid_update(valid_quarter[m1_set[7:6]], m1_set);
        m2_lru   <= lru_update(lru_quarter[m1_set[7:6]], m1_set);
    end

    // Read flops beside the macros
    atu_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (m1_lookup || m1_install || m1_sweep),
        .test_enable (scan_en),
        .gclk        (tag_clock)
    );

    atu_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (m1_lookup),
        .test_enable (scan_en),
        .gclk        (entry_clock)
    );

    always_ff @(posedge tag_clock) begin
        for (int w = 0; w < 4; w++) begin
            m2_tag[w] <= tag_read[w][26:0];
        end
    end

    always_ff @(posedge entry_clock) begin
        for (int w = 0; w < 4; w++) begin
            m2_entry[w] <= entry_read[w];
        end
    end

    assign read_install = m2_install;
    assign read_sweep   = m2_sweep;
    assign read_set     = m2_set;
    assign read_valid   = m2_valid;
    assign read_lru     = m2_lru;
    assign read_tags    = {m2_tag[3], m2_tag[2], m2_tag[1], m2_tag[0]};

    // ========================================================================
    // Slot pipeline
    // ========================================================================

    logic        s1_valid;
    logic [1:0]  s1_slot;
    logic [2:0]  s1_op;
    logic        s1_used;
    logic        s1_lookup;
    logic [7:0]  s1_key;
    logic [47:0] s1_data;
    logic        s1_kill;
    logic        s2_valid;
    logic [1:0]  s2_slot;
    logic [2:0]  s2_op;
    logic        s2_used;
    logic        s2_lookup;
    logic [7:0]  s2_key;
    logic [47:0] s2_data;
    logic        s2_kill;
    logic        s2_pending;

    function automatic logic kill_match(input logic [2:0] op, input logic [7:0] key);
        return (op == TYPE_STORE) && (event_flush || (event_invalidate && (event_window == key)));
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s1_kill  <= 1'b0;
            s2_kill  <= 1'b0;
        end else begin
            s1_valid <= a_valid;
            s2_valid <= s1_valid;
            s1_kill  <= a_kill;
            s2_kill  <= s1_kill || kill_match(s1_op, s1_key);
        end
    end

    always_ff @(posedge clk) begin
        s1_slot    <= a_slot;
        s1_op      <= source_type;
        s1_used    <= a_used;
        s1_lookup  <= a_lookup;
        s1_key     <= a_key;
        s1_data    <= a_data;
        s2_slot    <= s1_slot;
        s2_op      <= s1_op;
        s2_used    <= s1_used;
        s2_lookup  <= s1_lookup;
        s2_key     <= s1_key;
        s2_data    <= s1_data;
        s2_pending <= window_pending[s1_key];
    end

    // Tag compare and way select
    logic [26:0] lookup_tag;
    logic [3:0]  match;
    logic        compare_hit;
    logic        compare_kill;
    logic [1:0]  compare_way;
    logic [63:0] compare_entry;

    assign lookup_tag = {s2_key, s2_data[26:8]};

    always_comb begin
        compare_entry = 64'd0;
        for (int w = 0; w < 4; w++) begin
            match[w] = m2_valid[w] && (m2_tag[w] == lookup_tag);
            if (match[w]) begin
                compare_entry = compare_entry | m2_entry[w];
            end
        end
    end

    assign compare_way  = {match[3] || match[2], match[3] || match[1]};
    assign compare_hit  = s2_lookup && (|match) && !s2_pending;
    assign compare_kill = s2_kill || kill_match(s2_op, s2_key);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hit_touch_valid <= 1'b0;
        end else begin
            hit_touch_valid <= s2_valid && compare_hit && !compare_kill;
        end
    end

    always_ff @(posedge clk) begin
        hit_touch_set <= s2_data[7:0];
        hit_touch_way <= compare_way;
    end

    // ========================================================================
    // Result registers, one per slot
    // ========================================================================

    logic [2:0]  result_load;
    logic [2:0]  result_clock;
    logic [2:0]  slot_op          [3];
    logic [2:0]  slot_used;
    logic [7:0]  slot_key         [3];
    logic [47:0] slot_data        [3];
    logic [2:0]  slot_hit;
    logic [2:0]  slot_kill;
    logic [63:0] slot_translation [3];

    for (genvar k = 0; k < 3; k++) begin : g_result
        assign result_load[k] = s2_valid && (s2_slot == 2'(k));

        atu_clock_gate u_result_gate (
            .clk         (clk),
            .enable      (result_load[k]),
            .test_enable (scan_en),
            .gclk        (result_clock[k])
        );

        logic [2:0]  op_q;
        logic [7:0]  key_q;
        logic [47:0] data_q;
        logic        hit_q;
        logic [63:0] translation_q;

        always_ff @(posedge result_clock[k]) begin
            op_q          <= s2_op;
            key_q         <= s2_key;
            data_q        <= s2_data;
            hit_q         <= compare_hit;
            translation_q <= compare_entry;
        end

        assign slot_op[k]          = op_q;
        assign slot_key[k]         = key_q;
        assign slot_data[k]        = data_q;
        assign slot_hit[k]         = hit_q;
        assign slot_translation[k] = translation_q;

        // A lookup stays in flight until its store issues
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_used[k] <= 1'b0;
            end else if (result_load[k]) begin
                slot_used[k] <= s2_used;
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_kill[k] <= 1'b0;
            end else if (result_load[k]) begin
                slot_kill[k] <= compare_kill;
            end else if (kill_match(slot_op[k], slot_key[k])) begin
                slot_kill[k] <= 1'b1;
            end
        end
    end

    // ========================================================================
    // Issue registers
    // ========================================================================

    // The slot that issues next is copied out one cycle ahead, so the issue
    // logic starts from flops. Its kill bit takes the events of the copy
    // cycle, as the slot's own kill bit does.
    logic [7:0]  next_key;
    logic [47:0] next_data;
    logic        next_hit;
    logic        next_kill;
    logic [63:0] next_translation;

    always_comb begin
        case (next_select)
            2'd1: begin
                next_op          = slot_op[1];
                next_used        = slot_used[1];
                next_key         = slot_key[1];
                next_data        = slot_data[1];
                next_hit         = slot_hit[1];
                next_kill        = slot_kill[1];
                next_translation = slot_translation[1];
            end
            2'd2: begin
                next_op          = slot_op[2];
                next_used        = slot_used[2];
                next_key         = slot_key[2];
                next_data        = slot_data[2];
                next_hit         = slot_hit[2];
                next_kill        = slot_kill[2];
                next_translation = slot_translation[2];
            end
            default: begin
                next_op          = slot_op[0];
                next_used        = slot_used[0];
                next_key         = slot_key[0];
                next_data        = slot_data[0];
                next_hit         = slot_hit[0];
                next_kill        = slot_kill[0];
                next_translation = slot_translation[0];
            end
        endcase
    end

    assign next_flag = next_data[0];

    // Compare keys
    // The window and page of the slot that issues next are also registered
    // a cycle early, from the issue select of the next cycle and the result
    // being written, so the queue and walk compares start from flops.
    logic [7:0]  ahead_key;
    logic [26:0] ahead_page;

    always_comb begin
        if (s2_valid && (s2_slot == ahead_select)) begin
            ahead_key  = s2_key;
            ahead_page = s2_data[26:0];
        end else begin
            case (ahead_select)
                2'd1: begin
                    ahead_key  = slot_key[1];
                    ahead_page = slot_data[1][26:0];
                end
                2'd2: begin
                    ahead_key  = slot_key[2];
                    ahead_page = slot_data[2][26:0];
                end
                default: begin
                    ahead_key  = slot_key[0];
                    ahead_page = slot_data[0][26:0];
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        compare_key  <= ahead_key;
        compare_page <= ahead_page;
    end

    // Early keys match the issue registers
    always_ff @(posedge clk) begin
        if (rst_n && next_used) begin
            assert ((compare_key == next_key) && (compare_page == next_data[26:0]));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_kill <= 1'b0;
        end else begin
            result_kill <= next_kill || kill_match(next_op, next_key);
        end
    end

    always_ff @(posedge clk) begin
        result_key         <= next_key;
        result_data        <= next_data;
        result_hit         <= next_hit;
        result_translation <= next_translation;
    end

    // Status selects of the wide line and header muxes
    // Each 64-bit line slice and each header takes its own copy, kept from
    // merging, so the select leaves a flop instead of the op decode.
    for (genvar c = 0; c < 10; c++) begin : g_status
        logic status_q;

        (* keep *)
        always_ff @(posedge clk) begin
            status_q <= (next_op == TYPE_STATUS);
        end

        assign result_status[c] = status_q;
    end

endmodule
