// ============================================================================
// atu_case_start_lost.svh: start flit with a line error on an aligned link
// ============================================================================

localparam int LOST_ALIGNED_BLOCKS = 3;
localparam int LOST_STORE_FLITS    = 10;
localparam int LOST_RISE_CYCLES    = 300;
localparam int LATENCY_FLITS       = 12;
localparam int LATENCY_GAP_FLITS   = 6;

// Edges from a flit's verdict to a step of the returned count at the pins
// (slot sum, count, output copy)
localparam int COUNT_PIN_EDGES = 3;

// Last core edge at or before the host's decision on a stream word
function automatic longint decision_edge(input longint word);
    return first_core_edge_after(edge_ps(0.0, lane_period_ps, 2 * (word - stream_start))) - 1;
endfunction

// The link aligns at the first data marker, and the host holds its start
// flit until three more blocks have passed. That start flit has a line
// error, and the one sent at the next rise is lost on the link, so the
// block first closes at the start flit's own verdict and then at the store
// flit behind the missing one. The third start flit is taken. The run
// takes the workload's skew corner, so the verdict latencies found here
// are those of the largest skew.
//
// The fabric grants nothing up to the first fall and then grants freely,
// so the closed times are full of grants. The block counts grants from the
// first rise after the core reset, and every one of them must turn into a
// beat.
//
// The host may decide a flit as late as the edge at which the ready bit
// falls at the pins, and the block opens again one edge before the bit
// rises there. A flit decided at the fall is discarded only if its
// latency plus one edge is within the closed time seen at the pins.
task automatic test_start_lost();
    int     latency;
    int     latency_max;
    int     latency_min;
    int     closed;
    int     waited;
    longint returned;
    longint first_serial;
    longint pages [$];

    host_hold = 1'b1;
    east_mode = EAST_NONE;
    training_line_errors();
    release_resets(1.3);
    walk_delays(6, 30);

    while (longint'($realtime * 1000.0) < marker_last_ps(first_data_block + LOST_ALIGNED_BLOCKS) + 200000) begin
        @(posedge core_clk);
    end
    if (!host_ready) begin
        case_abort($sformatf("start lost: ready bit low %0d blocks after the link aligned", LOST_ALIGNED_BLOCKS));
    end
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_BIP + l, 0, 1);

    // ========================================================================
    // Start flit with a line error, then one lost on the link
    // ========================================================================
    start_flip_lane = random_range(0, LANES - 1);
    start_flip_bit  = random_range(0, 63);
    $display("[%0t] start lost: line error on lane %0d bit %0d", $time, start_flip_lane, start_flip_bit);
    first_serial = model.stores.size();
    for (int n = 0; n < 3 * LOST_STORE_FLITS; n++) store(40, page_in_set(n, 40));
    host_hold = 1'b0;
    lost_start_round(1, first_serial, 1'b1, closed);
    lost_start_round(2, first_serial, 1'b0, closed);
    if (ready_falls != 2) bench_error($sformatf("start lost: ready fell %0d times, expected 2", ready_falls));

    // ========================================================================
    // Third start flit, taken
    // ========================================================================
    stores_through(41, LOST_STORE_FLITS, "start lost");
    if (starts_sent != 3) bench_error($sformatf("start lost: %0d start flits sent, expected 3", starts_sent));
    for (int n = 0; n < 3 * LOST_STORE_FLITS; n++) pages.push_back(page_in_set(n, 41));
    exhaust_east(41, pages);
    east_mode = EAST_FULL;

    // ========================================================================
    // Verdict latency at the skew corner
    // ========================================================================
    // A config flit returns its three slots at its verdict, and nothing
    // else moves the count while it passes.
    latency_max = 0;
    latency_min = 1000;
    for (int k = 0; k < LATENCY_FLITS; k++) begin
        drain();
        returned = host_returned;
        mark(100 + k);
        config_write(REG_CONTROL, 64'h1);
        idle(LATENCY_GAP_FLITS + k % 4);
        waited = 0;
        while (host_returned == returned && waited < 400) begin
            @(posedge core_clk);
            waited++;
        end
        if (host_returned != returned + 3 || !mark_word.exists(100 + k)) begin
            bench_error($sformatf("start lost: config flit %0d returned %0d slots", k, host_returned - returned));
            continue;
        end
        latency = int'(credit_step_edge - COUNT_PIN_EDGES - decision_edge(mark_word[100 + k]));
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
    end
    $display("start lost: verdicts %0d to %0d cycles after the decision, closed for %0d cycles", latency_min,
             latency_max, closed);
    if (latency_max + 1 > closed) begin
        bench_error($sformatf("start lost: a flit decided at the fall has its verdict %0d cycles on, after the %0d closed cycles",
                              latency_max, closed));
    end
endtask

// The host sends a start flit that the block cannot take, with stores
// right behind it, which were queued from the given serial on. The block
// must close, discard every one of them and open again no sooner than the
// closed time. While the block is closed the next start flit can be set to
// be lost on the link, with its own stores.
task automatic lost_start_round(input int round, inout longint first_serial, input bit lose_next,
                                output int closed);
    longint void_end;
    longint start_edge;
    int     waited;
    int     lost;

    while (starts_sent < round) @(posedge core_clk);
    start_edge = first_core_edge_after(start_ps_log[round - 1]) - 1;
    waited = 0;
    while (ready_falls < round && waited < START_VERDICT_LIMIT + 20) begin
        @(posedge core_clk);
        waited++;
    end
    if (ready_falls < round) case_abort("start lost: ready bit never fell after a lost start flit");
    void_end = model.stores.size();
    ops.delete();
    east_mode = EAST_FULL;

    // Stores that the host sent before it saw the fall
    lost = 0;
    for (longint s = first_serial; s < void_end; s++) begin
        if (model.stores[s].state == STORE_LOST) lost++;
    end
    if (lost == 0 || lost != void_end - first_serial) begin
        bench_error($sformatf("start lost: %0d of %0d stores behind the start flit taken as lost", lost,
                              void_end - first_serial));
    end

    if (lose_next) begin
        start_lose   = 1'b1;
        first_serial = model.stores.size();
        for (int n = 0; n < 3 * LOST_STORE_FLITS; n++) store(40, page_in_set(n, 40));
    end

    waited = 0;
    while (!host_ready && waited < LOST_RISE_CYCLES) begin
        @(posedge core_clk);
        waited++;
    end
    if (!host_ready) case_abort($sformatf("start lost: ready bit still low %0d cycles after it fell", LOST_RISE_CYCLES));
    closed = int'(ready_rise_edge - ready_fall_edge);
    $display("[%0t] start lost: ready fell %0d cycles after the start flit's decision and stayed low for %0d, %0d stores discarded",
             $time, ready_fall_edge - start_edge, closed, lost);
    if (closed < CLOSED_CYCLES_MIN) begin
        bench_error($sformatf("start lost: ready low for %0d cycles, under %0d", closed, CLOSED_CYCLES_MIN));
    end
    for (longint s = first_serial; s < void_end; s++) begin
        if (model.stores[s].state == STORE_DELIVERED) bench_error($sformatf("start lost: store %0d of a lost session left east", s));
    end
endtask
