// ============================================================================
// atu_case_invalidate.svh: invalidates against walks, queued hits and sweeps
// ============================================================================

task automatic test_invalidate();
    int     windows [$];
    longint pages [$];
    longint busy [8];
    longint queued [4];
    longint cold;
    longint page;
    longint page_b;
    int     baseline;
    longint busy_pages [$];
    longint swept_page;
    int     swept_base;
    longint late_pages [6];
    int     late_base [6];
    longint cycle0;

    walk_delays(10, 30);

    // Background pages that keep the macros busy
    for (int k = 0; k < 8; k++) begin
        busy[k] = page_in_set(200 + k, random_range(0, 4095));
        windows.push_back(49);
        pages.push_back(busy[k]);
    end
    warm_pages(windows, pages);

    // ========================================================================
    // Invalidate and remap while a walk is held
    // ========================================================================
    page = page_in_set(1, 77);
    hold_walk(40, page);
    baseline = model.walks_of(40, 27'(page));
    store(40, page);
    wait_ops();
    while (model.walks_of(40, 27'(page)) == baseline) @(posedge core_clk);
    remap(40, page, fresh_translation(1'b0, 1'b1));
    invalidate(40);
    store(40, page);
    store(40, page);
    store(40, page);
    wait_ops();
    // The stale walk takes no joiners, so a second walk must go out
    while (model.walks_of(40, 27'(page)) < baseline + 2) @(posedge core_clk);
    wait_cycles(100);
    release_walk(40, page);
    drain();
    store(40, page);
    drain();

    // ========================================================================
    // Hits queued behind a miss, then an invalidate of their window
    // ========================================================================
    windows.delete();
    pages.delete();
    for (int k = 0; k < 4; k++) begin
        queued[k] = page_in_set(20 + k, random_range(0, 4095));
        windows.push_back(41);
        pages.push_back(queued[k]);
    end
    warm_pages(windows, pages);
    walk_delays(200, 200);
    cold = page_in_set(30, 5);
    store(41, cold);
    for (int n = 0; n < 30; n++) store(41, queued[n % 4]);
    for (int k = 0; k < 4; k++) remap(41, queued[k], fresh_translation(1'b0, 1'b1));
    invalidate(41);
    for (int n = 0; n < 8; n++) store(41, queued[n % 4]);
    drain();
    walk_delays(10, 30);

    // ========================================================================
    // Invalidate flit followed back to back by a store to the page
    // ========================================================================
    page = page_in_set(2, 99);
    store(42, page);
    settle();
    baseline = model.walks_of(42, 27'(page));
    for (int n = 0; n < 6; n++) store(49, busy[n % 8]);
    remap(42, page, fresh_translation(1'b0, 1'b1));
    invalidate(42);
    store(42, page);
    store(49, busy[0]);
    store(49, busy[1]);
    for (int n = 0; n < 6; n++) store(49, busy[n % 8]);
    drain();
    expect_walks(42, page, 1, 2, baseline, "store after an invalidate");

    // Same again with the invalidate and the store in one flit pair per window
    page_b = page_in_set(3, 98);
    store(43, page_b);
    settle();
    remap(43, page_b, fresh_translation(1'b0, 1'b1));
    invalidate(43);
    flit_break();
    store(43, page_b);
    store(43, page_b);
    store(43, page_b);
    drain();

    // ========================================================================
    // One walk held across 300 invalidates
    // ========================================================================
    page = page_in_set(4, 0);
    hold_walk(44, page);
    baseline = model.walks_of(44, 27'(page));
    store(44, page);
    wait_ops();
    while (model.walks_of(44, 27'(page)) == baseline) @(posedge core_clk);
    remap(44, page, fresh_translation(1'b0, 1'b1));
    for (int n = 0; n < 300; n++) invalidate(44);
    store(44, page);
    store(44, page);
    wait_ops();
    while (model.walks_of(44, 27'(page)) < baseline + 2) @(posedge core_clk);
    release_walk(44, page);
    drain();
    settle();
    store(44, page);
    store(44, page);
    drain();

    // ========================================================================
    // Two windows invalidated back to back during a sweep
    // ========================================================================
    page   = page_in_set(5, 11);
    page_b = page_in_set(6, 12);
    store(45, page);
    store(46, page_b);
    settle();
    remap(45, page, fresh_translation(1'b0, 1'b1));
    remap(46, page_b, fresh_translation(1'b0, 1'b1));
    invalidate(47);
    for (int n = 0; n < 12; n++) store(49, busy[n % 8]);
    invalidate(45);
    flit_break();
    invalidate(46);
    store(45, page);
    store(46, page_b);
    for (int round = 0; round < 40; round++) begin
        for (int n = 0; n < 7; n++) store(49, busy[(n + round) % 8]);
        store(45, page);
        store(46, page_b);
    end
    drain();

    // Both in one flit
    remap(45, page, fresh_translation(1'b0, 1'b1));
    remap(46, page_b, fresh_translation(1'b0, 1'b1));
    invalidate(45);
    invalidate(46);
    store(46, page_b);
    store(45, page);
    for (int round = 0; round < 20; round++) begin
        for (int n = 0; n < 4; n++) store(49, busy[(n + round) % 8]);
        store(45, page);
        store(46, page_b);
    end
    drain();

    // ========================================================================
    // One page installed twice during a sweep after a remap
    // ========================================================================
    page = page_in_set(7, 13);
    store(48, page);
    settle();
    remap(48, page, fresh_translation(1'b0, 1'b1));
    invalidate(48);
    for (int round = 0; round < 30; round++) begin
        store(48, page);
        for (int n = 0; n < 5; n++) store(49, busy[(n + round) % 8]);
    end
    drain();
    settle();
    for (int n = 0; n < 6; n++) store(48, page);
    drain();

    // ========================================================================
    // Remap, invalidate, then a store of the page
    // ========================================================================
    // The host changes its tables first, so the store must carry the new
    // remote page.
    page = page_in_set(8, 21);
    store(50, page);
    drain();
    baseline = model.walks_of(50, 27'(page));
    remap(50, page, fresh_translation(1'b0, 1'b1));
    invalidate(50);
    store(50, page);
    drain();
    expect_walks(50, page, 1, 1, baseline, "store after a remap and an invalidate");

    // ========================================================================
    // Second invalidate of a window during its sweep
    // ========================================================================
    // A walk made after the first invalidate is installed in set 0 once the
    // sweep has read that set. The host then remaps the page and invalidates
    // the window again, so the sweep must not be the last one of the window.
    // No sweep may run before the first invalidate, or set 0 would be read
    // after the install.
    foreach (busy[k]) busy_pages.push_back(busy[k]);
    settle();
    walk_delays(1, 1);
    swept_page = page_in_set(0, 321);
    swept_base = model.walks_of(51, 27'(swept_page));
    hold_walk(51, swept_page);
    keep_busy(49, busy_pages, 20);
    mark(10);
    invalidate(51);
    store(51, swept_page);
    wait_walk(51, swept_page, swept_base, "second invalidate");
    keep_busy(49, busy_pages, 10);
    release_walk(51, swept_page);
    keep_busy(49, busy_pages, 60);
    remap(51, swept_page, fresh_translation(1'b0, 1'b1));
    mark(11);
    invalidate(51);
    while (!mark_flit.exists(11)) keep_busy(49, busy_pages, 1);
    keep_busy(49, busy_pages, 20);

    // A sweep needs 256 free macro cycles, more than 50 flits take
    if (mark_flit[11] - mark_flit[10] > 50) begin
        bench_error($sformatf("second invalidate %0d flits after the first, so the sweep may have ended",
                              mark_flit[11] - mark_flit[10]));
    end
    mark_flit.delete(10);
    mark_flit.delete(11);

    // ========================================================================
    // Walk responses taken just before an invalidate applies
    // ========================================================================
    // Each response is taken in a different cycle from two before to three
    // after cycle 0 of the invalidate flit, so installs are caught at every
    // step by the invalidate of their window. Set 0 is read first by the
    // sweep, so an install written after the invalidate would survive it.
    walk_delays(1, 1);
    for (int k = 0; k < 6; k++) begin
        late_pages[k] = page_in_set(0, 400 + k);
        late_base[k]  = model.walks_of(8'(53 + k), 27'(late_pages[k]));
        hold_walk(53 + k, late_pages[k]);
        store(53 + k, late_pages[k]);
        wait_walk(53 + k, late_pages[k], late_base[k], "response before an invalidate");
        remap(53 + k, late_pages[k], fresh_translation(1'b0, 1'b1));
        mark(20);
        invalidate(53 + k);
        flit_cycle_zero(20, cycle0);
        if (cycle0 + k - 3 <= core_cycle) bench_error("response before an invalidate: flit seen too late");
        release_walk_at(53 + k, late_pages[k], cycle0 + k - 3);
        wait_cycles(40);
    end

    // Every sweep over, then each page must walk again
    settle();
    wait_cycles(300);
    store(51, swept_page);
    for (int k = 0; k < 6; k++) store(53 + k, late_pages[k]);
    drain();
    expect_walks(51, swept_page, 2, 2, swept_base, "store after a second invalidate during the sweep");
    for (int k = 0; k < 6; k++) begin
        expect_walks(53 + k, late_pages[k], 2, 2, late_base[k],
                     $sformatf("store after a response %0d cycles from the invalidate", k - 2));
    end

    // ========================================================================
    // Walk responses taken just before a flush applies
    // ========================================================================
    // As above with a flush, which leaves no sweep behind it, so the check
    // store follows each step at once.
    for (int k = 0; k < 7; k++) begin
        page = page_in_set(9 + k, 500 + k);
        baseline = model.walks_of(52, 27'(page));
        hold_walk(52, page);
        store(52, page);
        wait_walk(52, page, baseline, "response before a flush");
        remap(52, page, fresh_translation(1'b0, 1'b1));
        mark(21);
        flush();
        flit_cycle_zero(21, cycle0);
        if (cycle0 + k - 4 <= core_cycle) bench_error("response before a flush: flit seen too late");
        release_walk_at(52, page, cycle0 + k - 4);
        wait_cycles(60);
        store(52, page);
        drain();
        expect_walks(52, page, 2, 2, baseline, $sformatf("store after a response %0d cycles from the flush", k - 3));
    end
endtask
