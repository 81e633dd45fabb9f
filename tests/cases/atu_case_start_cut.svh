// ============================================================================
// atu_case_start_cut.svh: loss of alignment at the start flit's verdict
// ============================================================================

localparam int CUT_ATTEMPTS     = 4;
localparam int CUT_STORE_FLITS  = 6;
localparam int CUT_READY_CYCLES = 4000;

// Each attempt starts a new session with a core reset and resets one lane
// close to the edge that loads the start flit's row 3 into the merge
// register. That edge is known from the pins to within one edge, and the
// loss reaches the deskew control one or two edges after the reset falls,
// so four attempts one edge apart, the last half a cycle before the
// estimate, take the flit both cut and checked. A taken start flit must
// keep the ready bit high, and a cut one lets it fall with no slot
// returned. The host keeps sending stores behind its start flit until it
// sees a fall.
//
// The first start flit taken after a cut one had its verdict in the cycle
// in which the link went down.
task automatic test_start_cut();
    bit cut;
    bit cut_seen;
    bit taken_seen;
    cut_seen   = 1'b0;
    taken_seen = 1'b0;
    for (int attempt = 0; attempt < CUT_ATTEMPTS; attempt++) begin
        start_cut_attempt(attempt - CUT_ATTEMPTS + 1, cut);
        if (cut && taken_seen) bench_error("start cut: a start flit was cut after a later verdict was taken");
        cut_seen   = cut_seen || cut;
        taken_seen = taken_seen || !cut;
    end
    if (!cut_seen || !taken_seen) begin
        bench_error($sformatf("start cut: the lane resets missed the verdict (cut %0b, taken %0b)", cut_seen,
                              taken_seen));
    end
endtask

task automatic start_cut_attempt(input int shift, output bit cut);
    longint load_edge;
    longint latest_ps;
    longint cut_ps;
    longint release_word;
    longint flit;
    int     lane_number;
    int     starts_before;
    int     falls_before;

    ops.delete();
    host_hold = 1'b1;
    core_reset_pulse(20);
    while (!host_ready) @(posedge core_clk);
    expect_restart_counts();

    lane_number   = random_range(0, LANES - 1);
    starts_before = starts_sent;
    falls_before  = ready_falls;
    for (int n = 0; n < 3 * CUT_STORE_FLITS; n++) store(50, page_in_set(n, 50));
    host_hold = 1'b0;
    while (starts_sent == starts_before) @(posedge core_clk);
    flit = start_sent_flit;

    // Every lane has the start flit's row 3 by now
    while (rows_made < start_sent_word + 3 + MAX_SKEW_WORDS + 6) @(posedge core_clk);
    latest_ps = 0;
    for (int l = 0; l < LANES; l++) begin
        if (lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]) > latest_ps) begin
            latest_ps = lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]);
        end
    end
    load_edge = first_core_edge_after(latest_ps) + FRONT_LATENCY_CORE_CYCLES + 2;
    cut_ps    = core_edge_ps(load_edge + shift) - longint'(core_period_ns * 500.0);
    if (longint'($realtime * 1000.0) >= cut_ps) begin
        case_abort($sformatf("start cut: lane reset due at %0d ps, already past", cut_ps));
    end

    model.link_lost();
    model.expect_count(CNT_GAPS, 0, 1);
    model.expect_count(CNT_CRC, 0, 2);
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_LOCK + lane_number, 0, 1);
    model.expect_count(CNT_BIP + lane_number, 0, 1);
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_FLUSH + l, 0, 255);
    #(real'(cut_ps - longint'($realtime * 1000.0)) / 1000.0);
    lane_rst_n[lane_number] = 1'b0;
    #(20.0);
    lane_rst_n[lane_number] = 1'b1;
    release_word = rows_made;
    $display("[%0t] start cut: lane %0d reset at %0d ps, row 3 load due at edge %0d (%0d ps)", $time, lane_number,
             cut_ps, load_edge, core_edge_ps(load_edge));

    while (rows_made < release_word + RELOCK_WORDS) @(posedge core_clk);
    model.link_back();
    wait_host_running(CUT_READY_CYCLES, "start cut");
    cut = (ready_falls != falls_before);
    stores_through(51, CUT_STORE_FLITS, "start cut");
endtask
