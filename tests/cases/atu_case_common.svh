// ============================================================================
// atu_case_common.svh: link setup, bring-up and end-of-run checks
// ============================================================================

// ============================================================================
// Lane timing at the full skew tolerance
// ============================================================================
// Delays count whole words, one more when a bit offset splits the word, and
// the lane phase. The lane with the earliest phase is 26 words late and the
// one with the latest phase is on time, so no pair of lanes is more than 26
// words apart at the pins, the skew tolerance of DESKEW_DEPTH less 4.
//
// The workload runs take the corner of that tolerance. The aligner takes a
// word with no bit offset from the older of its two input words, a lane word
// later than one that is split, so the late lane gets no offset and the
// early lane one. Their phases are a few ps apart, which leaves the two
// markers just under 26 words apart in time.
task automatic configure_link();
    int    late_lane;
    int    early_lane;
    int    delay_words;
    int    first_words;
    bit    corner;
    real   period;

    lane_period_ps = (seed % 2 == 1) ? 999.7 : 1000.0;
    period         = lane_period_ps;
    core_phase_ps  = real'(random_range(0, 800));
    stream_start   = BLOCK_WORDS - STREAM_LEAD;
    rows_made      = stream_start;
    corner         = (test_name == "workload" || test_name == "start_lost");
    first_words    = corner ? 1 : 0;

    for (int l = 0; l < LANES; l++) begin
        lane_phase_ps[l]   = real'(random_range(5, int'(period) - 5));
        lane_bit_offset[l] = random_range(0, 63);
    end

    late_lane  = 0;
    early_lane = 0;
    for (int l = 1; l < LANES; l++) begin
        if (lane_phase_ps[l] < lane_phase_ps[late_lane]) late_lane = l;
        if (lane_phase_ps[l] > lane_phase_ps[early_lane]) early_lane = l;
    end

    // Corner of the tolerance
    if (corner) begin
        lane_phase_ps[early_lane]   = lane_phase_ps[late_lane] + real'(random_range(1, 20));
        lane_bit_offset[late_lane]  = 0;
        lane_bit_offset[early_lane] = random_range(1, 63);
    end

    for (int l = 0; l < LANES; l++) begin
        if (l == late_lane) delay_words = first_words + MAX_SKEW_WORDS;
        else if (l == early_lane) delay_words = first_words;
        else delay_words = random_range(first_words, first_words + MAX_SKEW_WORDS - 1);
        if (delay_words == 0) lane_bit_offset[l] = 0;
        lane_skew[l] = delay_words - ((lane_bit_offset[l] != 0) ? 1 : 0);
    end

    // Power-up with every PHY sending data blocks from the first word, in
    // step on all lanes
    if (test_name == "power_up") begin
        stream_start     = 0;
        rows_made        = 0;
        first_data_block = 0;
        for (int l = 0; l < LANES; l++) begin
            lane_skew[l]       = 0;
            lane_bit_offset[l] = 0;
        end
    end

    for (int l = 0; l < LANES; l++) begin
        $display("lane %0d: skew %0d words, bit offset %0d, phase %0.0f ps", l, lane_skew[l],
                 lane_bit_offset[l], lane_phase_ps[l]);
    end
endtask

// ============================================================================
// Bring-up
// ============================================================================
task automatic bring_up();
    training_line_errors();
    release_resets(1.3);
    wait_running();
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_BIP + l, 0, 1);
    $display("[%0t] host running from flit %0d", $time, flit_count);
endtask

// Lanes lock at the marker of block 2, which arms the PRBS-31 checker for
// the payload behind it. One line error in that payload on every lane is
// counted, and the BIP-8 of the marker after it may be too.
task automatic training_line_errors();
    longint word;
    for (int l = 0; l < LANES; l++) begin
        word = 2 * BLOCK_WORDS + 200 + 16 * l;
        line_flip[lane_key(word, l)] = 64'h2 << (4 * l);
        lane_events.push_back('{CNT_PRBS + l, word});
    end
endtask

task automatic release_resets(input real core_after_ns);
    #(30.0);
    lane_rst_n = 8'hFF;
    #(core_after_ns);
    core_rst_n = 1'b1;
endtask

// ============================================================================
// End of run
// ============================================================================
task automatic finish_run();
    east_mode = EAST_FULL;
    walk_held.delete();
    hold_fence = 1'b0;
    walk_delays(4, 30);
    status(1'b1);
    drain();
    wait_cycles(50);

    model.final_check();
    if (host_returned != host_spent) begin
        bench_error($sformatf("host slots: %0d spent, %0d returned", host_spent, host_returned));
    end
    if (host_owned() != HOST_SLOTS) begin
        bench_error($sformatf("host owns %0d slots after draining, expected %0d", host_owned(), HOST_SLOTS));
    end
    if (walks.size() != 0 || presenting) begin
        bench_error($sformatf("%0d walk responses still waiting at the end", walks.size()));
    end

    $display("[%0t] %0d stores delivered, %0d dropped, %0d lost, %0d status puts, %0d walks, %0d flits",
             $time, model.delivered, model.dropped, model.lost, status_puts, walk_requests, flit_count);
    if (bench_errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL (%0d errors)", bench_errors);
    end
    $finish;
endtask

// ============================================================================
// Helpers
// ============================================================================
// Page with the given set index and tag bits
function automatic longint page_in_set(input int set_index, input int tag);
    return (longint'(tag) << 8) | longint'(set_index & 8'hFF);
endfunction

// One store to each page, one flit each, then wait for every walk to finish
task automatic warm_pages(input int windows [$], input longint pages [$]);
    foreach (pages[i]) begin
        store(windows[i], pages[i]);
    end
    drain();
endtask

// A sweep takes up to 256 free macro cycles, so a step that counts walks
// after an invalidate waits for it to end first.
task automatic settle();
    drain();
    wait_cycles(600);
endtask

// Background hits, topped up so that every flit carries three stores
task automatic keep_busy(input int window, input longint pages [$], input int cycles);
    for (int c = 0; c < cycles; c++) begin
        while (ops.size() < 6) store(window, pages[random_range(0, pages.size() - 1)]);
        @(posedge core_clk);
    end
endtask

// Core cycle 0 of a marked flit, the edge that loads its row 3 into the
// merge register. The front depth taken off in measure_put is the shortest
// one, and against it the 5-cycle hit path measures 7 or 8 cycles, so cycle
// 0 is taken 12 edges after the first edge that follows the latest capture
// of row 3. It may lie one edge later.
task automatic flit_cycle_zero(input int id, output longint cycle0);
    longint flit;
    longint latest_ps;
    while (!mark_flit.exists(id)) @(posedge core_clk);
    flit = mark_flit[id];
    while (rows_made < mark_word[id] + 3 + MAX_SKEW_WORDS + 6) @(posedge core_clk);
    latest_ps = 0;
    for (int l = 0; l < LANES; l++) begin
        if (lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]) > latest_ps) begin
            latest_ps = lane_capture_ps(l, row3_entry[flit % FLIT_RING][l]);
        end
    end
    cycle0 = first_core_edge_after(latest_ps) + FRONT_LATENCY_CORE_CYCLES + 2;
    mark_flit.delete(id);
    mark_word.delete(id);
endtask

// Waits for the walk of a page to be requested
task automatic wait_walk(input int window, input longint page, input int baseline, input string step);
    int waited;
    waited = 0;
    while (model.walks_of(8'(window), 27'(page)) <= baseline && waited < 2000) begin
        @(posedge core_clk);
        waited++;
    end
    if (waited >= 2000) bench_error($sformatf("%s: the walk of window %0d page %0h never left", step, window, page));
endtask

// Ends the run when a case cannot go on. $finish takes effect only at the
// end of the time step, so the task then waits to keep the caller still.
task automatic case_abort(input string message);
    bench_error(message);
    $display("BENCH FAIL (%0d errors)", bench_errors);
    $finish;
    wait (1'b0);
endtask
