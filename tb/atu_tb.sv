// ============================================================================
// atu_tb.sv: self-checking top-level testbench of atu
// ============================================================================

module atu_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import atu_tb_pkg::*;
    import atu_ref_model_pkg::*;

    // Shortest depth from the lane capture to the merge register, taken off
    // the latency measured at the pins. The falling-edge capture, the retime
    // and five more lane edges to the elastic buffer write take 5.5 lane
    // cycles (6.19 core cycles). Four core edges then reach the deskew head,
    // the first of which can follow the write at once, and one more the
    // merge register, 10.19 core cycles at least. Rounding down to 10 makes
    // the printed hit latency an upper bound of the true one.
    localparam int FRONT_LATENCY_CORE_CYCLES = 10;
    localparam int HIT_PATH_CYCLES           = 5;

    localparam int TRAINING_BLOCKS  = 3;
    localparam int STREAM_LEAD      = 40;
    localparam int MAX_SKEW_WORDS   = 26;

    // ========================================================================
    // Run options
    // ========================================================================
    string  test_name;
    string  then_name;
    int     seed;
    real    core_period_ns;
    real    lane_period_ps;
    real    core_phase_ps;
    real    lane_phase_ps [LANES];
    longint watchdog_ns;

    // ========================================================================
    // Design ports
    // ========================================================================
    logic [7:0]   lane_rclk;
    logic [7:0]   lane_rst_n;
    logic [511:0] lane_data;
    logic [7:0]   lane_valid;
    logic [15:0]  host_credit;
    logic         put_valid;
    logic [95:0]  put_header;
    logic [511:0] put_line;
    logic         put_credit;
    logic         walk_req_valid;
    logic [63:0]  walk_req;
    logic         walk_req_ready;
    logic         walk_rsp_valid;
    logic [127:0] walk_rsp;
    logic         walk_rsp_ready;
    logic         core_clk;
    logic         core_rst_n;
    logic         scan_clk;
    logic         scan_mode;
    logic         scan_en;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;

    atu dut (
        .lane_rclk      (lane_rclk),
        .lane_rst_n     (lane_rst_n),
        .lane_data      (lane_data),
        .lane_valid     (lane_valid),
        .host_credit    (host_credit),
        .put_valid      (put_valid),
        .put_header     (put_header),
        .put_line       (put_line),
        .put_credit     (put_credit),
        .walk_req_valid (walk_req_valid),
        .walk_req       (walk_req),
        .walk_req_ready (walk_req_ready),
        .walk_rsp_valid (walk_rsp_valid),
        .walk_rsp       (walk_rsp),
        .walk_rsp_ready (walk_rsp_ready),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    assign scan_clk  = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_en   = 1'b0;
    assign scan_in   = '0;

    // ========================================================================
    // Clocks
    // ========================================================================
    // Edges are placed from absolute times, so periods such as 999.7 ps keep
    // their mean exactly at 1 ps resolution. Each clock keeps its own time,
    // because every clock starts at time zero.
    bit clocks_running;

    function automatic longint edge_ps(input real phase, input real period, input longint half_edges);
        return longint'(phase + period * real'(half_edges) / 2.0);
    endfunction

    function automatic longint core_edge_ps(input longint k);
        return edge_ps(core_phase_ps, core_period_ns * 1000.0, 2 * k);
    endfunction

    initial begin
        longint now_ps;
        longint next_ps;
        core_clk = 1'b0;
        now_ps = 0;
        wait (clocks_running);
        for (longint h = 0; ; h++) begin
            next_ps = edge_ps(core_phase_ps, core_period_ns * 1000.0, h);
            #(real'(next_ps - now_ps) / 1000.0);
            now_ps = next_ps;
            core_clk = (h % 2 == 0);
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : lane
        logic        clock;
        logic [63:0] word;
        logic        valid;

        initial begin
            longint now_ps;
            longint next_ps;
            clock = 1'b0;
            now_ps = 0;
            wait (clocks_running);
            for (longint h = 0; ; h++) begin
                next_ps = edge_ps(lane_phase_ps[i], lane_period_ps, h);
                #(real'(next_ps - now_ps) / 1000.0);
                now_ps = next_ps;
                clock = (h % 2 == 0);
            end
        end

        atu_tb_lane_tx #(.LANE(i)) transmitter (
            .lane_rclk  (clock),
            .lane_data  (word),
            .lane_valid (valid)
        );

        assign lane_rclk[i]           = clock;
        assign lane_data[64*i +: 64] = word;
        assign lane_valid[i]          = valid;
    end

    // Transmit tick: row t of the stream is made one tick before any lane sends it
    logic transmit_clock;

    initial begin
        longint now_ps;
        longint next_ps;
        transmit_clock = 1'b0;
        now_ps = 0;
        wait (clocks_running);
        for (longint h = 0; ; h++) begin
            next_ps = edge_ps(0.0, lane_period_ps, h);
            #(real'(next_ps - now_ps) / 1000.0);
            now_ps = next_ps;
            transmit_clock = (h % 2 == 0);
        end
    end

    // ========================================================================
    // Host operations
    // ========================================================================
    localparam int OP_STORE    = 0;
    localparam int OP_CONFIG   = 1;
    localparam int OP_INVAL    = 2;
    localparam int OP_STATUS   = 3;
    localparam int OP_RESERVED = 4;
    localparam int OP_IDLE     = 5;
    localparam int OP_BREAK    = 6;
    localparam int OP_DRAIN    = 7;
    localparam int OP_CORRUPT  = 8;
    localparam int OP_LOSE     = 9;
    localparam int OP_REMAP    = 10;
    localparam int OP_MARK     = 11;
    localparam int OP_FLIP     = 12;
    localparam int OP_OVERDRAW = 13;

    typedef struct {
        int           kind;
        logic [7:0]   window;
        logic [26:0]  page;
        logic [20:0]  offset;
        logic [63:0]  data;
        translation_t translation;
        int           count;
        bit           flag;
    } op_t;

    atu_ref_model model;
    op_t          ops [$];

    // Host state
    localparam int HOST_WAIT_READY = 0;
    localparam int HOST_STARTING   = 1;
    localparam int HOST_RUNNING    = 2;

    int         host_state;
    logic [7:0] host_sequence;
    longint     host_spent;
    longint     host_returned;
    bit         host_ready;
    bit         host_hold;
    bit         corrupt_next;
    bit         start_lose;
    int         start_flip_lane = -1;
    int         start_flip_bit;
    longint     start_sent_ps;
    longint     start_ps_log [$];
    longint     start_sent_word;
    longint     start_sent_flit;
    int         starts_sent;
    bit         lose_next;
    int         overdraw_flits;
    int         flip_next_lane;
    int         flip_next_bit;
    longint     flit_count;
    longint     nonidle_flits;
    longint     mark_flit [int];
    longint     mark_word [int];
    bit         training_block [longint];

    // Lane events that reach a status counter later than the stream order
    typedef struct {
        int     index;
        longint due_word;
    } lane_event_t;

    lane_event_t lane_events [$];

    int first_data_block = TRAINING_BLOCKS;

    function automatic bit is_training(input longint block);
        return block < first_data_block || training_block.exists(block);
    endfunction

    function automatic int host_owned();
        return HOST_SLOTS - int'(host_spent - host_returned);
    endfunction

    // ========================================================================
    // Flit building
    // ========================================================================
    logic [511:0] flit_rows [4];

    function automatic void emit_flit(input logic [2:0] flit_type, input logic [2:0] slot_valid,
                                      input logic [127:0] slot [3], input logic [511:0] line [3],
                                      input logic [7:0] sequence_number, input bit corrupt);
        logic [2047:0] flit;
        flit = flit_pack(flit_type, sequence_number, slot_valid, slot[0], slot[1], slot[2],
                         line[0], line[1], line[2], corrupt);
        for (int r = 0; r < 4; r++) flit_rows[r] = flit[512*r +: 512];
    endfunction

    function automatic void idle_flit(input longint word);
        logic [127:0] slot [3];
        logic [511:0] line [3];
        for (int k = 0; k < 3; k++) begin
            slot[k] = '0;
            line[k] = '0;
        end
        emit_flit(FLIT_IDLE, 3'b000, slot, line, host_sequence, corrupt_next);
        model.flit_sent(FLIT_IDLE, host_sequence, corrupt_next);
        corrupt_next = 1'b0;
    endfunction

    // A line error armed for the start flit goes into its row 1, as for
    // any other flit. A start flit lost on the link takes no line time, so
    // the caller builds another flit in its place.
    function automatic bit start_flit(input longint word);
        logic [127:0] slot [3];
        logic [511:0] line [3];
        bit           corrupt;
        for (int k = 0; k < 3; k++) begin
            slot[k] = '0;
            line[k] = '0;
        end
        start_sent_ps   = longint'($realtime * 1000.0);
        start_ps_log.push_back(start_sent_ps);
        start_sent_word = word;
        start_sent_flit = flit_count;
        starts_sent++;
        if (start_lose) begin
            start_lose      = 1'b0;
            model.start_bad = 1'b1;
            return 1'b0;
        end

        corrupt = 1'b0;
        if (start_flip_lane >= 0) begin
            line_flip[lane_key(word + 1, start_flip_lane)] = 64'h1 << start_flip_bit;
            lane_events.push_back('{CNT_BIP + start_flip_lane, (word / BLOCK_WORDS + 1) * BLOCK_WORDS});
            corrupt         = 1'b1;
            start_flip_lane = -1;
        end
        emit_flit(FLIT_START, 3'b000, slot, line, 8'd0, 1'b0);
        model.flit_sent(FLIT_START, 8'd0, corrupt);
        return 1'b1;
    endfunction

    function automatic bit gathers(input int kind);
        return kind == OP_STORE || kind == OP_CONFIG || kind == OP_INVAL;
    endfunction

    // One non-idle flit from the head of the operation queue. A flit lost on
    // the link takes no line time, so the caller builds another.
    function automatic bit operation_flit(input longint word);
        logic [127:0] slot [3];
        logic [511:0] line [3];
        logic [2:0]   flit_type;
        logic [2:0]   slot_valid;
        logic [7:0]   sequence_number;
        op_t          taken [$];
        int           kind;
        int           serial;
        bit           lost;
        bit           bad_crc;
        bit           corrupt;

        kind = ops[0].kind;
        taken.push_back(ops.pop_front());
        if (gathers(kind)) begin
            while (taken.size() < 3 && ops.size() > 0 && ops[0].kind == kind) begin
                taken.push_back(ops.pop_front());
            end
        end

        case (kind)
            OP_STORE:  flit_type = FLIT_STORE;
            OP_CONFIG: flit_type = FLIT_CONFIG;
            OP_INVAL:  flit_type = FLIT_INVALIDATE;
            OP_STATUS: flit_type = FLIT_STATUS;
            default:   flit_type = 3'(taken[0].count);
        endcase

        lost            = lose_next;
        bad_crc         = corrupt_next;
        corrupt         = corrupt_next || lost;
        sequence_number = host_sequence;
        lose_next       = 1'b0;
        corrupt_next    = 1'b0;
        host_sequence++;
        host_spent += 3;
        nonidle_flits++;

        // A line error in row 1 makes the flit fail its CRC, and the BIP-8
        // at the lane's next marker
        if (!lost && flip_next_lane >= 0) begin
            line_flip[lane_key(word + 1, flip_next_lane)] = 64'h1 << flip_next_bit;
            lane_events.push_back('{CNT_BIP + flip_next_lane, (word / BLOCK_WORDS + 1) * BLOCK_WORDS});
            corrupt = 1'b1;
            flip_next_lane = -1;
        end

        if (!lost) model.flit_sent(flit_type, sequence_number, corrupt);

        slot_valid = '0;
        for (int k = 0; k < 3; k++) begin
            slot[k] = '0;
            line[k] = '0;
        end
        foreach (taken[k]) begin
            slot_valid[k] = 1'b1;
            case (kind)
                OP_STORE: begin
                    serial = model.store_sent(taken[k].window, taken[k].page, taken[k].offset,
                                              int'(flit_count), k, corrupt);
                    slot[k] = store_slot(taken[k].window, taken[k].page, taken[k].offset);
                    line[k] = store_line(serial);
                end
                OP_CONFIG: begin
                    slot[k] = config_slot(taken[k].window, taken[k].data);
                    if (!corrupt) model.config_sent(taken[k].window, taken[k].data);
                end
                OP_INVAL: begin
                    slot[k] = invalidate_slot(taken[k].window, taken[k].flag);
                    if (!corrupt) model.invalidate_sent(taken[k].window, taken[k].flag);
                end
                OP_STATUS: begin
                    slot_valid = '0;
                    if (!corrupt) status_with_lane_events(word, taken[k].flag);
                end
                default: begin
                    slot_valid = '0;
                end
            endcase
        end

        if (lost) return 1'b0;
        emit_flit(flit_type, slot_valid, slot, line, sequence_number, bad_crc);
        return 1'b1;
    endfunction

    // Lane counters move ahead of the stream by up to the deskew depth, so
    // events close to the status flit may or may not be in it.
    function automatic void status_with_lane_events(input longint word, input bit quiescent);
        int extra [COUNTERS];
        for (int i = 0; i < COUNTERS; i++) extra[i] = 0;
        foreach (lane_events[e]) begin
            if (lane_events[e].due_word <= word + 48) extra[lane_events[e].index]++;
        end
        for (int i = 0; i < COUNTERS; i++) model.band_high[i] += extra[i];
        model.status_sent(quiescent);
        for (int i = 0; i < COUNTERS; i++) model.band_high[i] -= extra[i];
    endfunction

    function automatic void promote_lane_events(input longint word);
        for (int e = lane_events.size() - 1; e >= 0; e--) begin
            if (lane_events[e].due_word + 64 < word) begin
                model.expect_count(lane_events[e].index, 1, 1);
                lane_events.delete(e);
            end
        end
    endfunction

    function automatic void build_flit(input longint word);
        int kind;

        if (!host_ready) begin
            host_state = HOST_WAIT_READY;
            idle_flit(word);
            return;
        end
        if (host_state == HOST_STARTING) begin
            host_state = HOST_RUNNING;
            if (start_flit(word)) return;
        end
        if (host_state != HOST_RUNNING) begin
            idle_flit(word);
            return;
        end

        forever begin
            if (ops.size() == 0) begin
                idle_flit(word);
                return;
            end
            kind = ops[0].kind;
            case (kind)
                OP_REMAP: begin
                    model.remap(ops[0].window, ops[0].page, ops[0].translation);
                    void'(ops.pop_front());
                end
                OP_MARK: begin
                    mark_flit[ops[0].count] = flit_count;
                    mark_word[ops[0].count] = word;
                    void'(ops.pop_front());
                end
                OP_CORRUPT: begin
                    corrupt_next = 1'b1;
                    void'(ops.pop_front());
                end
                OP_LOSE: begin
                    lose_next = 1'b1;
                    void'(ops.pop_front());
                end
                OP_FLIP: begin
                    flip_next_lane = ops[0].count;
                    flip_next_bit  = int'(ops[0].data);
                    void'(ops.pop_front());
                end
                OP_OVERDRAW: begin
                    overdraw_flits = ops[0].count;
                    void'(ops.pop_front());
                end
                OP_BREAK: begin
                    void'(ops.pop_front());
                end
                OP_DRAIN: begin
                    // Every slot back and none moving for a while: a store
                    // still waiting in the model was dropped
                    if (host_returned == host_spent && returns_still >= 32) model.settle();
                    if (host_returned == host_spent && model.quiet()) begin
                        void'(ops.pop_front());
                    end else begin
                        idle_flit(word);
                        return;
                    end
                end
                OP_IDLE: begin
                    ops[0].count--;
                    if (ops[0].count <= 0) void'(ops.pop_front());
                    idle_flit(word);
                    return;
                end
                default: begin
                    if (host_owned() < 3 && overdraw_flits == 0) begin
                        idle_flit(word);
                        return;
                    end
                    if (host_owned() < 3) overdraw_flits--;
                    if (operation_flit(word)) return;
                end
            endcase
        end
    endfunction

    // ========================================================================
    // Stream rows
    // ========================================================================
    longint flit_block [FLIT_RING];
    int     flit_position [FLIT_RING];

    always @(posedge transmit_clock) begin
        longint word;
        longint block;
        int     position;
        int     index;

        word     = rows_made;
        block    = word / BLOCK_WORDS;
        position = int'(word % BLOCK_WORDS);
        index    = int'(word % RING_ROWS);

        // The ready bit can fall in a training block, where no flit is
        // built. A host on hold has not yet looked at the ready bit.
        if (!host_ready || host_hold) host_state = HOST_WAIT_READY;
        if (host_state == HOST_WAIT_READY && host_ready && !host_hold) begin
            host_state    = HOST_STARTING;
            host_sequence = 8'd0;
        end
        promote_lane_events(word);

        ring_flit[index]     = -1;
        ring_row_slot[index] = -1;
        if (position == 0) begin
            ring_kind[index]     = ROW_MARKER;
            ring_row[index]      = {511'h0, is_training(block)};
            ring_sequence[index] = block[7:0];
        end else if (is_training(block)) begin
            ring_kind[index] = ROW_TRAINING;
            ring_row[index]  = '0;
        end else begin
            if ((position - 1) % 4 == 0) begin
                build_flit(word);
                flit_block[flit_count % FLIT_RING]    = block;
                flit_position[flit_count % FLIT_RING] = (position - 1) / 4;
                flit_count++;
            end
            ring_kind[index]     = ROW_DATA;
            ring_row[index]      = flit_rows[(position - 1) % 4];
            ring_flit[index]     = int'(flit_count - 1);
            ring_row_slot[index] = (position - 1) % 4;
        end
        rows_made++;
    end

    // ========================================================================
    // Core side: reset tracking
    // ========================================================================
    longint core_cycle = -1;
    int     reset_low_cycles;
    int     reset_high_cycles;
    int     session;
    bit     core_reset_seen;

    always @(posedge core_clk) begin
        core_cycle++;
        if (!core_rst_n) begin
            reset_low_cycles++;
            reset_high_cycles = 0;
            if (reset_low_cycles > 4) core_reset_seen = 1'b1;
        end else begin
            reset_high_cycles++;
            reset_low_cycles = 0;
        end
    end

    // Walk responses to requests made before a reset are told apart by
    // their session
    always @(negedge core_rst_n) begin
        session++;
        if (model != null) model.core_reset_begin();
    end

    always @(posedge core_rst_n) begin
        $asserton(0, dut);
        if (model != null) model.core_reset();
        session_accepted = 1'b0;
        closed_from      = -1;
    end

    // ========================================================================
    // Core side: host credit return
    // ========================================================================
    // The block closes, and host_credit[15] falls without a core reset,
    // only while it waits for its start flit. It then stays closed for at
    // least this many cycles.
    localparam int CLOSED_CYCLES_MIN = 64;

    // A lost start flit must close the block within this many cycles, more
    // than twice a flit's way to its verdict at the largest skew
    localparam int START_VERDICT_LIMIT = 120;

    logic [14:0] credit_last;
    int          returns_still;
    bit          session_accepted;
    longint      closed_from = -1;
    longint      ready_rise_edge = -1;
    longint      ready_fall_edge = -1;
    longint      credit_step_edge = -1;
    int          ready_falls;
    longint      session_puts;

    // Index of the core clock edge at the present time
    function automatic longint edge_now();
        return first_core_edge_after(longint'($realtime * 1000.0) - 1);
    endfunction

    always @(posedge core_clk) begin
        logic [14:0] delta;

        if ($isunknown(host_credit) && reset_high_cycles > 4) begin
            bench_error($sformatf("host_credit is unknown: %h", host_credit));
        end

        // The flops hold any value before the first core reset, which a
        // netlist run with random start values shows, so the ports are
        // judged only once a reset has been seen.
        if (host_credit[15] && !host_ready && core_reset_seen) begin
            if (host_credit[14:0] != 15'd0) begin
                bench_error($sformatf("ready rose with %0d slots already returned", host_credit[14:0]));
            end
            ready_rise_edge = edge_now() - 1;
            if (closed_from >= 0 && ready_rise_edge - closed_from < CLOSED_CYCLES_MIN) begin
                bench_error($sformatf("ready rose again %0d cycles after it fell, under %0d",
                                      ready_rise_edge - closed_from, CLOSED_CYCLES_MIN));
            end
            host_ready       = 1'b1;
            host_spent       = 0;
            host_returned    = 0;
            credit_last      = '0;
            session_accepted = 1'b0;
            session_puts     = 0;
            closed_from      = -1;
            model.session_begin();
        end else if (!host_credit[15] && host_ready) begin
            host_ready = 1'b0;
            if (reset_low_cycles == 0 && reset_high_cycles > 4) begin
                ready_fell_alone();
            end
        end else if (host_ready) begin
            delta = host_credit[14:0] - credit_last;
            if (delta >= 15'd16384) begin
                bench_error($sformatf("host_credit count went down from %0d to %0d", credit_last,
                                      host_credit[14:0]));
            end else begin
                host_returned += longint'(delta);
            end
            credit_last = host_credit[14:0];
            returns_still = (delta == 0) ? returns_still + 1 : 0;
            if (delta != 0) begin
                session_accepted = 1'b1;
                credit_step_edge = edge_now() - 1;
                if (model.start_bad) begin
                    bench_error($sformatf("%0d slots returned after a lost start flit", delta));
                end
            end
            if (host_returned > host_spent) begin
                bench_error($sformatf("%0d slots returned but only %0d spent", host_returned, host_spent));
                host_returned = host_spent;
            end

            // A lost start flit must close the block
            if (model.start_bad && host_state == HOST_RUNNING
                && longint'($realtime * 1000.0) - start_sent_ps
                   > longint'(real'(START_VERDICT_LIMIT) * core_period_ns * 1000.0)) begin
                bench_error($sformatf("ready still high %0d cycles after a lost start flit", START_VERDICT_LIMIT));
                model.start_bad = 1'b0;
            end
        end

        if (reset_low_cycles > 4 && host_credit != 16'h0) begin
            bench_error($sformatf("host_credit %h during core reset", host_credit));
        end
    end

    // The ready bit fell with no core reset. That is allowed only before the
    // block has shown that it took the start flit, and the bench sends a
    // start flit that can be lost only with a bad CRC or over a link that
    // is going down. The host forgets its slots and sends idle flits until
    // the bit rises again.
    function automatic void ready_fell_alone();
        ready_falls++;
        ready_fall_edge = edge_now() - 1;
        closed_from     = ready_fall_edge;
        if (session_accepted || session_puts > 0) begin
            bench_error("ready bit fell without a core reset after the start flit was taken");
        end else if (host_state != HOST_RUNNING) begin
            bench_error("ready bit fell without a core reset before the start flit was sent");
        end else if (!model.start_bad && model.link_certain) begin
            bench_error("ready bit fell without a core reset after a start flit with a good CRC");
        end
        model.session_lost();
    endfunction

    // ========================================================================
    // Core side: east fabric
    // ========================================================================
    localparam int EAST_FULL   = 0;
    localparam int EAST_NONE   = 1;
    localparam int EAST_RANDOM = 2;

    int     east_mode;
    int     east_percent;
    longint east_grants;
    longint east_beats;
    longint store_puts;
    longint status_puts;
    bit     reset_seen_low;
    bit     credit_sampled;
    bit     grants_open;

    // Rate and latency measurement
    longint measure_first_flit = -1;
    longint measure_last_flit  = -1;
    longint measure_first_ps;
    longint measure_last_ps;
    int     latency_max = -1;
    int     latency_min = 1000;
    int     latency_samples;

    initial put_credit = 1'b0;

    always @(posedge core_clk) begin
        int serial;

        // Grants count from the edge at which host_credit[15] first rises
        // after a core reset, and ready is seen one edge later, so each
        // grant is counted an edge after the block samples it. The count
        // keeps running when the ready bit falls without a core reset.
        // Grants during the reset and the synchronizer delay that follows
        // it must be ignored.
        if (!core_rst_n) begin
            reset_seen_low = 1'b1;
            grants_open    = 1'b0;
        end else if (reset_seen_low) begin
            reset_seen_low = 1'b0;
            east_grants    = 0;
            east_beats     = 0;
        end
        if (core_rst_n && host_credit[15] === 1'b1) grants_open = 1'b1;
        if (credit_sampled && core_rst_n && grants_open) east_grants++;
        credit_sampled = core_rst_n && put_credit;

        if ($isunknown(put_valid) && reset_high_cycles > 4) bench_error("put_valid is unknown");
        if (put_valid === 1'b1 && core_reset_seen) begin
            east_beats++;
            if (east_beats > east_grants) begin
                bench_error($sformatf("put beat %0d with only %0d credits granted", east_beats, east_grants));
            end
            if (reset_low_cycles > 4) bench_error("put beat during core reset");
            session_puts++;
            serial = model.put_seen(put_header, put_line, core_cycle - 1);
            if (serial >= 0) begin
                store_puts++;
                measure_put(serial);
            end else begin
                status_puts++;
            end
        end

        case (east_mode)
            EAST_NONE:   put_credit <= 1'b0;
            EAST_RANDOM: put_credit <= (random_range(0, 99) < east_percent) && (east_unused() < 127);
            default:     put_credit <= (east_unused() < 127);
        endcase
    end

    // A grant sampled at the last edge may still count
    function automatic longint east_unused();
        return east_grants + longint'(credit_sampled) - east_beats;
    endfunction

    function automatic longint lane_edge_ps(input int l, input longint edge_index);
        return edge_ps(lane_phase_ps[l], lane_period_ps, 2 * edge_index);
    endfunction

    // The lane input is captured on the falling edge before the given one
    function automatic longint lane_capture_ps(input int l, input longint edge_index);
        return edge_ps(lane_phase_ps[l], lane_period_ps, 2 * edge_index - 1);
    endfunction

    function automatic longint first_core_edge_after(input longint time_ps);
        longint k;
        k = longint'((real'(time_ps) - core_phase_ps) / (core_period_ns * 1000.0)) - 2;
        if (k < 0) k = 0;
        while (core_edge_ps(k) <= time_ps) k++;
        return k;
    endfunction

    function automatic void measure_put(input int serial);
        longint flit;
        longint latest_ps;
        longint first_edge;
        int     latency;

        if (serial < 0 || model.stores[serial].slot != 0) return;
        flit = model.stores[serial].flit;
        if (measure_first_flit < 0 || flit < measure_first_flit || flit > measure_last_flit) return;

        latest_ps = 0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]) > latest_ps) begin
                latest_ps = lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]);
            end
        end
        first_edge = first_core_edge_after(latest_ps);
        latency = int'(core_cycle - 1 - first_edge) - FRONT_LATENCY_CORE_CYCLES;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;

        // Five cycles from the merge register to the pins, and the front
        // depth taken off is its shortest, so no put can come sooner
        if (latency < HIT_PATH_CYCLES) begin
            bench_error($sformatf("store %0d left %0d cycles after its flit, under the %0d-cycle hit path",
                                  serial, latency, HIT_PATH_CYCLES));
        end
        latency_samples++;
        if (flit == measure_first_flit) measure_first_ps = core_edge_ps(core_cycle);
        if (flit == measure_last_flit) measure_last_ps = core_edge_ps(core_cycle);
    endfunction

    // ========================================================================
    // Core side: walk requests and responses
    // ========================================================================
    typedef struct {
        logic [2:0]   entry;
        logic [34:0]  key;
        translation_t translation;
        bit           fence;
        longint       ready_cycle;
        longint       order;
        int           session;
    } walk_t;

    walk_t  walks [$];
    longint walk_order;
    int     walk_delay_min;
    int     walk_delay_max;
    int     walk_ready_percent;
    bit     walk_held [logic [34:0]];
    longint walk_from [logic [34:0]];
    bit     hold_fence;
    bit     presenting;
    walk_t  presented;
    logic   request_valid_last;
    logic   request_ready_last;
    logic [63:0] request_last;
    longint walk_requests;
    int     walk_entries [$];
    longint walk_responses;

    initial begin
        walk_req_ready = 1'b0;
        walk_rsp_valid = 1'b0;
        walk_rsp       = '0;
    end

    function automatic bit walk_eligible(input int index);
        if (walks[index].ready_cycle > core_cycle) return 1'b0;
        if (walks[index].fence) begin
            if (hold_fence) return 1'b0;
            foreach (walks[j]) begin
                if (walks[j].order < walks[index].order) return 1'b0;
            end
            return 1'b1;
        end
        if (walk_from.exists(walks[index].key) && core_cycle < walk_from[walks[index].key]) return 1'b0;
        return !walk_held.exists(walks[index].key);
    endfunction

    always @(posedge core_clk) begin
        walk_t  request;
        int     choices [$];
        int     pick;

        // Request channel
        if (reset_high_cycles > 4 && $isunknown({walk_req_valid, walk_rsp_ready})) begin
            bench_error("walk handshake outputs are unknown");
        end
        if (reset_low_cycles > 4 && (walk_req_valid || walk_rsp_ready)) begin
            bench_error("walk port active during core reset");
        end
        if (reset_high_cycles > 8 && walk_rsp_ready !== 1'b1) begin
            bench_error("walk_rsp_ready low outside core reset");
        end
        if (core_rst_n && reset_high_cycles > 1 && request_valid_last && !request_ready_last) begin
            if (!walk_req_valid || walk_req != request_last) begin
                bench_error($sformatf("walk request %h changed to %h (valid %b) before it was taken",
                                      request_last, walk_req, walk_req_valid));
            end
        end
        request_valid_last = walk_req_valid && core_rst_n;
        request_ready_last = walk_req_ready;
        request_last       = walk_req;

        if (walk_req_valid === 1'b1 && walk_req_ready && core_reset_seen) begin
            walk_requests++;
            walk_entries.push_back(int'(walk_req[2:0]));
            model.walk_request_seen(walk_req);
            request.entry       = walk_req[2:0];
            request.key         = page_key(walk_req[10:3], walk_req[37:11]);
            request.translation = model.translation_now(request.key);
            request.fence       = walk_req[63];
            request.ready_cycle = core_cycle + longint'(random_range(walk_delay_min, walk_delay_max));
            request.order       = walk_order++;
            request.session     = session;
            walks.push_back(request);
        end
        walk_req_ready <= (random_range(0, 99) < walk_ready_percent);

        // Response channel
        if (walk_rsp_valid && walk_rsp_ready === 1'b1) begin
            walk_responses++;
            model.walk_response_taken(presented.entry, presented.fence, presented.session != session);
            presenting = 1'b0;
        end
        if (!presenting) begin
            choices.delete();
            foreach (walks[i]) begin
                if (walk_eligible(i)) choices.push_back(i);
            end
            if (choices.size() > 0) begin
                pick       = choices[random_range(0, choices.size() - 1)];
                presented  = walks[pick];
                walks.delete(pick);
                presenting = 1'b1;
            end
        end
        walk_rsp_valid <= presenting;
        if (presenting) walk_rsp <= walk_response(presented.entry, presented.translation, presented.fence);
    end

    // ========================================================================
    // Test interface
    // ========================================================================
    task automatic push(input op_t op);
        ops.push_back(op);
    endtask

    function automatic op_t blank_op(input int kind);
        op_t op;
        op.kind        = kind;
        op.window      = '0;
        op.page        = '0;
        op.offset      = '0;
        op.data        = '0;
        op.translation = '0;
        op.count       = 0;
        op.flag        = 1'b0;
        return op;
    endfunction

    task automatic store(input int window, input longint page);
        op_t op;
        op        = blank_op(OP_STORE);
        op.window = 8'(window);
        op.page   = 27'(page);
        op.offset = 21'(random_word());
        push(op);
    endtask

    task automatic flit_break();
        push(blank_op(OP_BREAK));
    endtask

    task automatic config_write(input int address, input logic [63:0] data);
        op_t op;
        op        = blank_op(OP_CONFIG);
        op.window = 8'(address);
        op.data   = data;
        push(op);
    endtask

    task automatic invalidate(input int window);
        op_t op;
        op        = blank_op(OP_INVAL);
        op.window = 8'(window);
        push(op);
    endtask

    task automatic flush();
        op_t op;
        op      = blank_op(OP_INVAL);
        op.flag = 1'b1;
        push(op);
    endtask

    task automatic status(input bit quiescent);
        op_t op;
        if (quiescent) push(blank_op(OP_DRAIN));
        op      = blank_op(OP_STATUS);
        op.flag = quiescent;
        push(op);
    endtask

    task automatic reserved_flit(input int flit_type);
        op_t op;
        op       = blank_op(OP_RESERVED);
        op.count = flit_type;
        push(op);
    endtask

    task automatic idle(input int flits);
        op_t op;
        op       = blank_op(OP_IDLE);
        op.count = flits;
        push(op);
    endtask

    task automatic corrupt_next_flit();
        push(blank_op(OP_CORRUPT));
    endtask

    task automatic lose_next_flit();
        push(blank_op(OP_LOSE));
    endtask

    // The host sends the given number of flits without owning their slots
    task automatic overdraw(input int flits);
        op_t op;
        op       = blank_op(OP_OVERDRAW);
        op.count = flits;
        push(op);
    endtask

    task automatic flip_next_flit(input int lane_number, input int bit_number);
        op_t op;
        op       = blank_op(OP_FLIP);
        op.count = lane_number;
        op.data  = 64'(bit_number);
        push(op);
    endtask

    task automatic remap(input int window, input longint page, input translation_t translation);
        op_t op;
        op             = blank_op(OP_REMAP);
        op.window      = 8'(window);
        op.page        = 27'(page);
        op.translation = translation;
        push(op);
    endtask

    task automatic mark(input int id);
        op_t op;
        op       = blank_op(OP_MARK);
        op.count = id;
        push(op);
    endtask

    function automatic translation_t fresh_translation(input bit fault, input bit write);
        translation_t translation;
        logic [63:0]  hash;
        hash = random_word();
        translation.fault = fault;
        translation.write = write;
        translation.node  = hash[11:0];
        translation.key   = hash[35:12];
        translation.page  = hash[62:36];
        return translation;
    endfunction

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_ops();
        while (ops.size() != 0) @(posedge core_clk);
    endtask

    task automatic drain();
        push(blank_op(OP_DRAIN));
        wait_ops();
    endtask

    task automatic wait_flits(input int flits);
        longint target;
        target = flit_count + flits;
        while (flit_count < target) @(posedge core_clk);
    endtask

    task automatic wait_running();
        while (host_state != HOST_RUNNING || !host_ready) @(posedge core_clk);
    endtask

    task automatic walk_delays(input int low, input int high);
        walk_delay_min = low;
        walk_delay_max = high;
    endtask

    task automatic hold_walk(input int window, input longint page);
        walk_held[page_key(8'(window), 27'(page))] = 1'b1;
    endtask

    task automatic release_walk(input int window, input longint page);
        walk_held.delete(page_key(8'(window), 27'(page)));
    endtask

    // The response is offered at the edge of the given cycle and taken at
    // the next one
    task automatic release_walk_at(input int window, input longint page, input longint cycle);
        walk_from[page_key(8'(window), 27'(page))] = cycle;
        walk_held.delete(page_key(8'(window), 27'(page)));
    endtask

    task automatic expect_walks(input int window, input longint page, input int low, input int high,
                                input int baseline, input string step);
        int count;
        count = model.walks_of(8'(window), 27'(page)) - baseline;
        if (count < low || count > high) begin
            bench_error($sformatf("%s: %0d walks of window %0d page %0h, expected %0d to %0d", step, count,
                                  window, page, low, high));
        end
    endtask

    task automatic expect_walk_total(input int low, input int high, input int baseline, input string step);
        int count;
        count = model.walk_log.size() - baseline;
        if (count < low || count > high) begin
            bench_error($sformatf("%s: %0d walks, expected %0d to %0d", step, count, low, high));
        end
    endtask

    // Core reset asserted now and held for the given cycles
    task automatic core_reset_pulse(input int cycles);
        core_rst_n = 1'b0;
        wait_cycles(cycles);
        #(0.137);
        core_rst_n = 1'b1;
    endtask

    // Pin time of lane l's copy of the marker that starts the given block
    function automatic longint marker_pin_ps(input longint block, input int l);
        longint edge_index;
        edge_index = block * BLOCK_WORDS - stream_start + longint'(lane_skew[l]) + 1;
        if (lane_bit_offset[l] != 0) edge_index++;
        return lane_edge_ps(l, edge_index);
    endfunction

    // ========================================================================
    // Tests
    // ========================================================================
    `include "atu_case_common.svh"
    `include "atu_case_workload.svh"
    `include "atu_case_miss_replay.svh"
    `include "atu_case_invalidate.svh"
    `include "atu_case_replace_config_status.svh"
    `include "atu_case_link_errors.svh"
    `include "atu_case_lane_reset.svh"
    `include "atu_case_core_reset.svh"
    `include "atu_case_credits_faults.svh"
    `include "atu_case_power_up.svh"
    `include "atu_case_reset_realign.svh"
    `include "atu_case_start_lost.svh"
    `include "atu_case_start_cut.svh"

    // ========================================================================
    // Run
    // ========================================================================
    task automatic run_test(input string name);
        case (name)
            "workload":              test_workload();
            "miss_replay":           test_miss_replay();
            "invalidate":            test_invalidate();
            "replace_config_status": test_replace_config_status();
            "link_errors":           test_link_errors();
            "lane_reset":            test_lane_reset();
            "core_reset":            test_core_reset();
            "credits_faults":        test_credits_faults();
            "power_up":              test_power_up();
            "reset_realign":         test_reset_realign();
            "start_lost":            test_start_lost();
            "start_cut":             test_start_cut();
            default:                 bench_error($sformatf("unknown test %s", name));
        endcase
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("then=%s", then_name)) then_name = "";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8889;
        random_seed(seed);
        crc_table_build();
        model = new();

        // The design's assertions wait for the first reset, because a
        // netlist run starts its flops at random values.
        $assertoff(0, dut);
        lane_rst_n         = '0;
        core_rst_n         = 1'b0;
        host_state         = HOST_WAIT_READY;
        flip_next_lane     = -1;
        walk_delay_min     = 8;
        walk_delay_max     = 40;
        walk_ready_percent = 100;
        east_mode          = EAST_FULL;
        watchdog_ns        = 40000;

        configure_link();
        $display("test %s%s seed %0d core period %0.4f ns lane period %0.1f ps", test_name,
                 (then_name != "") ? {" then ", then_name} : "", seed, core_period_ns, lane_period_ps);
        clocks_running = 1'b1;

        fork
            begin
                #(real'(watchdog_ns));
                bench_error($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        if ($test$plusargs("verbose")) begin
            fork
                forever begin
                    #(1000.0);
                    $display("[%0t] flits %0d, slots %0d/%0d, puts %0d+%0d, pending %0d, walks %0d/%0d, ready %b state %0d",
                             $time, flit_count, host_returned, host_spent, store_puts, status_puts,
                             model.pending_stores(), walk_requests, walk_responses, host_ready, host_state);
                end
            join_none
        end

        // The power-up and lost start flit runs bring the block up
        // themselves. A run can go on with the body of a second test.
        if (test_name != "power_up" && test_name != "start_lost") bring_up();
        run_test(test_name);
        if (then_name != "") run_test(then_name);
        finish_run();
    end

endmodule
