// ============================================================================
// atu_case_workload.svh: sustained all-hit stream, rate and latency
// ============================================================================

localparam int WORKLOAD_WINDOWS        = 16;
localparam int WORKLOAD_PAGES          = 6;
localparam int WORKLOAD_MEASURE_BLOCKS = 3;

task automatic test_workload();
    int     windows [$];
    longint pages [$];
    int     pick;
    int     walks_before;
    longint first;
    real    lane_cycles;
    real    rate;

    // Warm 96 pages, each in its own set
    walk_delays(5, 30);
    for (int w = 0; w < WORKLOAD_WINDOWS; w++) begin
        for (int k = 0; k < WORKLOAD_PAGES; k++) begin
            windows.push_back(w + 1);
            pages.push_back(page_in_set(w * WORKLOAD_PAGES + k, random_range(0, 32'h7FFFF)));
        end
    end
    warm_pages(windows, pages);
    walks_before = model.walk_log.size();

    // Three stores in every flit, back to back, from the next block on
    mark(1);
    for (int n = 0; n < 3 * FLITS_PER_BLOCK * (WORKLOAD_MEASURE_BLOCKS + 1) + 12; n++) begin
        pick = random_range(0, pages.size() - 1);
        store(windows[pick], pages[pick]);
    end
    while (!mark_flit.exists(1)) @(posedge core_clk);
    first = mark_flit[1] + FLITS_PER_BLOCK - flit_position[mark_flit[1] % FLIT_RING];
    measure_first_flit = first;
    measure_last_flit  = first + FLITS_PER_BLOCK * WORKLOAD_MEASURE_BLOCKS;
    drain();

    expect_walk_total(0, 0, walks_before, "workload stream");
    if (measure_last_ps == 0) begin
        bench_error("workload: the last measured flit never left");
    end else begin
        lane_cycles = real'(measure_last_ps - measure_first_ps) / lane_period_ps;
        rate = 100.0 * real'(3 * FLITS_PER_BLOCK * WORKLOAD_MEASURE_BLOCKS) / (0.75 * lane_cycles);
        $display("workload: %0d flits in %0.1f lane cycles, %0d latency samples from %0d to %0d cycles",
                 measure_last_flit - first, lane_cycles, latency_samples, latency_min, latency_max);
        $display("FIGURE store_rate_pct %0.1f", rate);
        $display("FIGURE hit_latency_cycles %0d", latency_max);
    end

    // The second workload run is there for its skews, and the bench has no
    // time to spare for the lane faults twice.
    if (seed == 1) workload_lane_faults(windows, pages);
endtask

// ============================================================================
// Lane 0 faults after the measurement
// ============================================================================
localparam int FAULT_HOLD_WORDS = 60;

// Light traffic up to a stream word
task automatic workload_traffic(input longint until_word, input int windows [$], input longint pages [$]);
    int pick;
    while (rows_made < until_word) begin
        if (ops.size() < 2) begin
            pick = random_range(0, pages.size() - 1);
            store(windows[pick], pages[pick]);
            idle(6);
        end
        @(posedge core_clk);
    end
    wait_ops();
endtask

// Slots come back only over a working link, so a link that stays down past
// its planned return stalls the traffic before this point.
task automatic expect_link_back(input longint due_word, input string step);
    if (rows_made > due_word + 300) begin
        bench_error($sformatf("%s: traffic due by word %0d stalled to word %0d", step, due_word, rows_made));
    end
    model.link_back();
endtask

function automatic longint lane_last_sent();
    longint sent;
    sent = lane_sent_word[0];
    for (int l = 1; l < LANES; l++) begin
        if (lane_sent_word[l] < sent) sent = lane_sent_word[l];
    end
    return sent;
endfunction

task automatic workload_lane_faults(input int windows [$], input longint pages [$]);
    longint block;
    longint word;

    block = (rows_made + 100) / BLOCK_WORDS + 1;
    word  = block * BLOCK_WORDS;

    // One missing word on every lane
    pause_before[word + 30] = 1'b1;

    // Every fault is placed in the stream now, so a link that comes back
    // late cannot move them.
    for (int l = 1; l < LANES; l++) lane_hold[lane_key(word + 100, l)] = FAULT_HOLD_WORDS;
    lane_hold[lane_key(word + 500, 0)] = FAULT_HOLD_WORDS;
    for (int k = 2; k < 6; k++) line_flip[lane_key(word + k * BLOCK_WORDS, 0)] = 64'h1;
    lane_events.push_back('{CNT_LOCK, word + 5 * BLOCK_WORDS});

    // ========================================================================
    // Deskew FIFO overflow on lane 0
    // ========================================================================
    // The other lanes deliver nothing for 60 words while aligned, which is
    // more than the FIFO depth plus the largest skew, so lane 0 overflows
    // whatever its own skew. It must take up writing at the next marker
    // and align there with the others, so the link is back within a block.
    workload_traffic(word + 60, windows, pages);
    model.link_lost();
    model.expect_count(CNT_FLUSH, 1, 1);
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_GAPS, 1, 1);
    model.expect_count(CNT_CRC, 0, 2);
    workload_traffic(word + BLOCK_WORDS + 200, windows, pages);
    expect_link_back(word + BLOCK_WORDS + 200, "lane 0 overflow");

    // ========================================================================
    // Loss of lock, then a lane reset while searching
    // ========================================================================
    // Four bad markers in a row, two to five blocks after the overflow, lose
    // lock at the fourth. The first three are passed on as bad, so the link
    // stays up, and no BIP-8 is checked up to the relock. The marker that loses lock is the last word
    // written before the lane reset, and its lock loss must be counted once.
    workload_traffic(word + 5 * BLOCK_WORDS - 40, windows, pages);
    model.link_lost();
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_GAPS, 1, 1);
    model.expect_count(CNT_CRC, 0, 2);
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_FLUSH + l, 0, 255);

    workload_traffic(word + 5 * BLOCK_WORDS + 300, windows, pages);
    #(0.29);
    lane_rst_n[0] = 1'b0;
    #(20.0);
    lane_rst_n[0] = 1'b1;

    // Search at block 6, lock and deskew at block 7
    workload_traffic(word + 7 * BLOCK_WORDS + 200, windows, pages);
    expect_link_back(word + 7 * BLOCK_WORDS + 200, "lane 0 relock");
    for (int n = 0; n < 3 * 20; n++) store(windows[n % windows.size()], pages[n % pages.size()]);
    status(1'b1);
    drain();

    // ========================================================================
    // Core reset inside a training block
    // ========================================================================
    // PRBS errors in every training word around the reset are counted
    // before it and then cleared, and the write side's reset drops the
    // words still in the elastic buffer. Every lane then writes from the
    // data marker after the training block, so the search aligns there
    // with no overflow. Every lane count after the reset must be zero.
    block = (rows_made + 100) / BLOCK_WORDS + 1;
    training_block[block] = 1'b1;
    word = block * BLOCK_WORDS;
    for (int w = 300; w < 440; w++) begin
        for (int l = 0; l < LANES; l++) line_flip[lane_key(word + w, l)] = 64'h1;
    end

    // The lanes run behind the stream by the words they were held, so the
    // reset waits for the last lane to send word 400.
    while (lane_last_sent() < word + 400) @(posedge core_clk);
    core_reset_pulse(100);
    wait_running();
    for (int n = 0; n < 3 * 20; n++) store(windows[n % windows.size()], pages[n % pages.size()]);
    drain();
endtask
