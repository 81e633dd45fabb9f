// ============================================================================
// atu_case_miss_replay.svh: misses, walks, replay and entry reuse
// ============================================================================

task automatic test_miss_replay();
    int     windows [$];
    longint pages [$];
    longint stream_pages [4];
    longint rotation_pages [12];
    longint background [8];
    longint first;
    longint background_pages [$];
    longint reuse_page;
    int     reuse_base;
    int     probe_base [6];
    longint fresh_pages [6];
    int     walks_before;
    longint queued_pages [6];
    longint probe_pages [6];
    longint later_pages [6];
    int     queued_base [6];
    int     probe_page_base [6];
    int     count;
    real    lane_cycles;
    real    rate;

    // ========================================================================
    // One window streams from a cold page, and its queue drains
    // ========================================================================
    walk_delays(150, 150);
    for (int k = 0; k < 4; k++) stream_pages[k] = page_in_set(16 + k, random_range(0, 4095));
    mark(2);
    for (int n = 0; n < 3 * 480; n++) store(5, stream_pages[n % 4]);
    while (!mark_flit.exists(2)) @(posedge core_clk);

    // Measure one block once the queue has had 200 flits to drain
    first = mark_flit[2] + 200;
    measure_first_flit = first;
    measure_last_flit  = first + FLITS_PER_BLOCK;
    drain();
    if (measure_last_ps == 0) begin
        bench_error("miss_replay: the measured flits never left");
    end else begin
        lane_cycles = real'(measure_last_ps - measure_first_ps) / lane_period_ps;
        rate = 100.0 * real'(3 * FLITS_PER_BLOCK) / (0.75 * lane_cycles);
        $display("miss_replay: rate after the miss %0.2f%%", rate);
        if (rate < 99.5) bench_error($sformatf("rate did not recover after the miss: %0.2f%%", rate));
    end
    measure_first_flit = -1;
    measure_last_ps    = 0;

    // ========================================================================
    // Twelve windows in rotation from a cold cache
    // ========================================================================
    flush();
    drain();
    walk_delays(20, 300);
    walks_before = model.walk_log.size();
    for (int w = 0; w < 12; w++) rotation_pages[w] = page_in_set(40 + w, random_range(0, 4095));
    for (int n = 0; n < 16; n++) begin
        for (int w = 0; w < 12; w++) store(100 + w, rotation_pages[w]);
    end
    drain();
    count = 0;
    for (int w = 0; w < 12; w++) begin
        expect_walks(100 + w, rotation_pages[w], 1, 16, 0, "rotation");
        count += model.walks_of(8'(100 + w), 27'(rotation_pages[w]));
    end
    expect_walk_total(count, count, walks_before, "rotation, walks of other pages");

    // ========================================================================
    // Entry reuse while lookups hold the macros
    // ========================================================================
    // A response lands while three lookups a flit keep the macros busy and
    // its store leaves at once. A second miss follows at a range of
    // distances, and both pages are read back through the cache.
    walk_delays(4, 30);
    for (int k = 0; k < 8; k++) begin
        background[k] = page_in_set(80 + k, random_range(0, 4095));
        windows.push_back(20);
        pages.push_back(background[k]);
    end
    warm_pages(windows, pages);
    walk_delays(1, 1);
    for (int distance = 0; distance < 8; distance++) begin
        store(30, page_in_set(100 + distance, distance));
        for (int n = 0; n < 3 * distance + 2; n++) store(20, background[n % 8]);
        store(31, page_in_set(120 + distance, distance));
        for (int n = 0; n < 24; n++) store(20, background[n % 8]);
        store(30, page_in_set(100 + distance, distance));
        store(31, page_in_set(120 + distance, distance));
        for (int n = 0; n < 6; n++) store(20, background[n % 8]);
    end
    drain();
    for (int distance = 0; distance < 8; distance++) begin
        store(30, page_in_set(100 + distance, distance));
        store(31, page_in_set(120 + distance, distance));
    end
    drain();

    // ========================================================================
    // Entry reuse with the install held back
    // ========================================================================
    // A response comes back at once to a lone miss, and its store, at the
    // head, leaves in the next free east cycle. Its install has to wait for
    // free macro cycles, which three lookups a flit and a running sweep
    // share, so it is written at least two flits later. Six misses to held
    // walks follow in the two flits after the next, and none may take the
    // entry before the install is written. A store that took it before the
    // install began would cancel it, and the page would walk again when it
    // is read back. One that took it before the install read the set would
    // mix its page into the tag written, which a probe of that tag in the
    // first page's set and window would then hit.
    foreach (background[k]) background_pages.push_back(background[k]);
    walk_delays(1, 1);
    reuse_page = page_in_set(150, 1);
    reuse_base = model.walks_of(24, 27'(reuse_page));
    for (int k = 0; k < 6; k++) begin
        fresh_pages[k] = page_in_set(160 + k, 2 + k);
        probe_base[k]  = model.walks_of(24, 27'(page_in_set(150, 2 + k)));
        hold_walk(25, fresh_pages[k]);
    end
    invalidate(26);
    keep_busy(20, background_pages, 40);
    flit_break();
    store(24, reuse_page);
    for (int n = 0; n < 5; n++) store(20, background[n % 8]);
    for (int k = 0; k < 6; k++) store(25, fresh_pages[k]);
    keep_busy(20, background_pages, 150);
    for (int k = 0; k < 6; k++) begin
        store(25, fresh_pages[k]);
        store(20, background[k % 8]);
    end
    keep_busy(20, background_pages, 100);
    for (int k = 0; k < 6; k++) release_walk(25, fresh_pages[k]);
    drain();
    for (int k = 0; k < 6; k++) store(25, fresh_pages[k]);
    store(24, reuse_page);
    for (int k = 0; k < 6; k++) store(24, page_in_set(150, 2 + k));
    drain();
    expect_walks(24, reuse_page, 1, 1, reuse_base, "entry reuse, first page read back");
    for (int k = 0; k < 6; k++) begin
        expect_walks(24, page_in_set(150, 2 + k), 1, 1, probe_base[k], "entry reuse, probe of a mixed tag");
    end

    // ========================================================================
    // Entry reuse while installs wait their turn
    // ========================================================================
    // Six misses answered at once leave six installs in a row, and they
    // share the free macro cycles with a sweep, so the last is written many
    // flits after its store has left. Misses to held walks follow one a
    // flit. An entry freed at its response would go to one of them, which
    // cancels an install not yet begun and mixes its own tag bits into one
    // still reading the set. Each first page must then hit, and a probe with
    // the later pages' tag bits in its set must walk.
    walk_delays(1, 1);
    for (int k = 0; k < 6; k++) begin
        queued_pages[k]    = page_in_set(170 + k, 3);
        probe_pages[k]     = page_in_set(170 + k, 9);
        later_pages[k]     = page_in_set(180 + k, 9);
        queued_base[k]     = model.walks_of(27, 27'(queued_pages[k]));
        probe_page_base[k] = model.walks_of(27, 27'(probe_pages[k]));
        hold_walk(28, later_pages[k]);
    end
    invalidate(26);
    keep_busy(20, background_pages, 20);
    flit_break();
    for (int k = 0; k < 6; k++) store(27, queued_pages[k]);
    for (int n = 0; n < 12; n++) store(20, background[n % 8]);
    for (int k = 0; k < 6; k++) begin
        store(28, later_pages[k]);
        store(20, background[(2 * k) % 8]);
        store(20, background[(2 * k + 1) % 8]);
    end
    keep_busy(20, background_pages, 150);
    for (int k = 0; k < 6; k++) release_walk(28, later_pages[k]);
    drain();
    for (int k = 0; k < 6; k++) begin
        store(27, queued_pages[k]);
        store(27, probe_pages[k]);
    end
    drain();
    for (int k = 0; k < 6; k++) begin
        expect_walks(27, queued_pages[k], 1, 1, queued_base[k], "installs in a row, first page read back");
        expect_walks(27, probe_pages[k], 1, 1, probe_page_base[k], "installs in a row, probe of a mixed tag");
    end

    // ========================================================================
    // Every entry free again once the block is quiet
    // ========================================================================
    // Seven misses to held walks take entries 0 to 6 in order, the lowest
    // free entry each time, so no entry may stay busy after its last use.
    wait_cycles(100);
    first = walk_entries.size();
    for (int k = 0; k < 7; k++) hold_walk(32 + k, page_in_set(140 + k, 7));
    for (int k = 0; k < 7; k++) store(32 + k, page_in_set(140 + k, 7));
    wait_ops();
    count = 0;
    while (walk_entries.size() < first + 7 && count < 400) begin
        @(posedge core_clk);
        count++;
    end
    for (int k = 0; k < 7; k++) begin
        if (first + k >= walk_entries.size()) begin
            bench_error($sformatf("quiet block: only %0d of 7 walks sent", walk_entries.size() - first));
            break;
        end
        if (walk_entries[first + k] != k) begin
            bench_error($sformatf("quiet block: walk %0d took entry %0d, expected the lowest free entry %0d", k,
                                  walk_entries[first + k], k));
        end
    end
    for (int k = 0; k < 7; k++) release_walk(32 + k, page_in_set(140 + k, 7));
    drain();
endtask
