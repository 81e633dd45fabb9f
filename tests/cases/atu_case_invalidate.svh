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
endtask
