// ============================================================================
// atu_case_core_reset.svh: core resets in mid-traffic and across a marker
// ============================================================================

// From a core clock edge to an absolute time
task automatic wait_until_ps(input longint target_ps);
    longint now_ps;
    @(posedge core_clk);
    now_ps = core_edge_ps(core_cycle);
    if (target_ps > now_ps) #(real'(target_ps - now_ps) / 1000.0);
endtask

// Counters that a restart of the deskew search may move
task automatic expect_restart_counts();
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_FLUSH + l, 0, 255);
    model.expect_count(CNT_DESKEW, 0, 1);
endtask

task automatic test_core_reset();
    int     windows [$];
    longint pages [$];
    longint warm [8];
    longint held;
    longint queued;
    longint block;
    longint early_ps;
    longint late_ps;
    longint release_ps;
    int     baseline;
    int     waited;
    longint word;
    longint beats;

    walk_delays(10, 40);
    for (int k = 0; k < 8; k++) begin
        warm[k] = page_in_set(70 + k, random_range(0, 4095));
        windows.push_back(80);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

    // ========================================================================
    // Reset with a full queue behind a held walk
    // ========================================================================
    held = page_in_set(90, 1);
    hold_walk(81, held);
    baseline = model.walks_of(81, 27'(held));
    store(81, held);
    for (int n = 0; n < 100; n++) begin
        store(80, warm[n % 8]);
        store(81, held);
    end
    waited = 0;
    while ((model.walks_of(81, 27'(held)) == baseline || host_owned() >= 3) && waited < 3000) begin
        @(posedge core_clk);
        waited++;
    end
    wait_cycles(50);

    // The host remaps while the block is in reset. The held response keeps
    // the old translation and is offered in the first cycle after the reset.
    // The fabric has granted up to its limit while the window waits, so the
    // block holds unused east grants when the reset falls.
    ops.delete();
    model.remap(81, 27'(held), fresh_translation(1'b0, 1'b1));
    if (east_unused() < 8) begin
        bench_error($sformatf("only %0d east grants unused at the core reset, 8 or more wanted", east_unused()));
    end
    core_reset_pulse(20);
    release_walk(81, held);
    wait_running();
    expect_restart_counts();

    for (int n = 0; n < 3; n++) store(81, held);
    drain();

    // ========================================================================
    // East grants unused at the reset are dropped by it
    // ========================================================================
    // The block counts grants afresh from the reset. With the fabric
    // withholding credits, it must use every grant made since the reset and
    // send no beat beyond them. A count that kept the grants left over from
    // before the reset would stop short of the grants or send beats beyond
    // them.
    exhaust_east(80, pages);
    beats = east_beats;
    for (int n = 0; n < 12; n++) store(80, warm[n % 8]);
    wait_cycles(300);
    if (east_beats != beats) bench_error("put beats sent after a core reset with no credit granted since it");
    east_mode = EAST_FULL;
    drain();

    // ========================================================================
    // Queue filled again after the restart, with no overflow
    // ========================================================================
    queued = page_in_set(91, 2);
    hold_walk(82, queued);
    store(82, queued);
    for (int n = 0; n < 120; n++) begin
        store(82, queued);
        if (n % 3 == 0) store(80, warm[n % 8]);
    end
    waited = 0;
    while (host_owned() >= 3 && waited < 3000) begin
        @(posedge core_clk);
        waited++;
    end
    wait_cycles(400);
    release_walk(82, queued);
    drain();

    // ========================================================================
    // Reset released between two lanes' copies of one marker
    // ========================================================================
    block = rows_made / BLOCK_WORDS + 2;
    while (is_training(block)) block++;
    early_ps = marker_pin_ps(block, 0);
    late_ps  = early_ps;
    for (int l = 1; l < LANES; l++) begin
        if (marker_pin_ps(block, l) < early_ps) early_ps = marker_pin_ps(block, l);
        if (marker_pin_ps(block, l) > late_ps) late_ps = marker_pin_ps(block, l);
    end
    release_ps = (early_ps + late_ps) / 2;
    $display("[%0t] marker of block %0d reaches the lanes from %0d to %0d ps, release at %0d ps", $time,
             block, early_ps, late_ps, release_ps);

    // Traffic keeps running up to the reset, and a stale walk is outstanding
    held = page_in_set(92, 3);
    hold_walk(83, held);
    store(83, held);
    while (core_edge_ps(core_cycle) < release_ps - longint'(60.0 * core_period_ns * 1000.0)) begin
        if (ops.size() < 4) begin
            for (int n = 0; n < 3; n++) store(80, warm[random_range(0, 7)]);
        end
        @(posedge core_clk);
    end
    ops.delete();
    wait_until_ps(release_ps - longint'(40.0 * core_period_ns * 1000.0));
    core_rst_n = 1'b0;
    wait_until_ps(release_ps);
    core_rst_n = 1'b1;

    // This time the stale response waits for the fence request
    hold_fence = 1'b1;
    while (!model.fence_outstanding) @(posedge core_clk);
    release_walk(83, held);
    wait_cycles(20);
    hold_fence = 1'b0;
    wait_running();
    expect_restart_counts();

    for (int n = 0; n < 3 * 40; n++) store(80 + n % 4, page_in_set(70 + n % 8, n % 5));
    store(83, held);
    drain();

    // ========================================================================
    // Reset inside a training block with PRBS errors
    // ========================================================================
    // Every lane carries a PRBS error in each training word from well before
    // the reset to well before its release, an even number so that the
    // BIP-8 holds. Words written into the elastic buffer before the reset are
    // counted and then cleared, and the reset of the write side drops the
    // rest, so every PRBS count after the reset must be zero. A write side
    // that kept running would hand its last words to the read side again.
    block = rows_made / BLOCK_WORDS + 2;
    training_block[block] = 1'b1;
    word = block * BLOCK_WORDS;
    for (int w = 300; w < 440; w++) begin
        for (int l = 0; l < LANES; l++) line_flip[lane_key(word + w, l)] = 64'h1;
    end
    while (rows_made < word + 400) @(posedge core_clk);
    core_reset_pulse(100);
    wait_running();
    expect_restart_counts();
    for (int n = 0; n < 3 * 20; n++) store(80 + n % 4, page_in_set(70 + n % 8, n % 5));
    drain();
endtask
