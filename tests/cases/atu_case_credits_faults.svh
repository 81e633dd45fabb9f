// ============================================================================
// atu_case_credits_faults.svh: walk faults, permission drops, credit limits
// ============================================================================

// Withholds east credits and uses up the grants that the fabric has banked.
// Every banked grant must turn into a beat, so a grant that the block lost
// shows here as a stream of hits that never leaves.
task automatic exhaust_east(input int window, input longint pages [$]);
    int pick;
    int waited;
    east_mode = EAST_NONE;
    wait_cycles(2);
    waited = 0;
    while (east_beats < east_grants && waited < 3000) begin
        if (ops.size() < 3) begin
            pick = random_range(0, pages.size() - 1);
            store(window, pages[pick]);
        end
        @(posedge core_clk);
        waited++;
    end
    if (east_beats < east_grants) begin
        bench_error($sformatf("%0d east grants never used: %0d granted, %0d beats", east_grants - east_beats,
                              east_grants, east_beats));
    end
endtask

task automatic test_credits_faults();
    int     windows [$];
    longint pages [$];
    longint warm [6];
    longint faulting [2];
    longint readonly;
    longint beats;
    int     waited;
    longint overflow_page;
    int     first_serial;

    walk_delays(10, 40);
    for (int k = 0; k < 6; k++) begin
        warm[k] = page_in_set(30 + k, random_range(0, 4095));
        windows.push_back(92);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

    // ========================================================================
    // Walk faults and permission drops, counted exactly
    // ========================================================================
    faulting[0] = page_in_set(50, 1);
    faulting[1] = page_in_set(51, 1);
    readonly    = page_in_set(52, 1);
    remap(90, faulting[0], fresh_translation(1'b1, 1'b0));
    remap(90, faulting[1], fresh_translation(1'b1, 1'b1));
    remap(91, readonly, fresh_translation(1'b0, 1'b0));
    for (int n = 0; n < 4; n++) begin
        store(90, faulting[0]);
        store(92, warm[n]);
    end
    store(90, faulting[1]);
    store(90, faulting[1]);
    store(91, readonly);
    store(92, warm[4]);
    store(91, readonly);
    drain();
    store(91, readonly);
    store(90, faulting[0]);
    store(92, warm[5]);
    status(1'b1);

    // ========================================================================
    // East credits withheld: the host runs out of slots
    // ========================================================================
    exhaust_east(92, pages);
    for (int n = 0; n < 3 * 40; n++) store(92, warm[n % 6]);
    waited = 0;
    while (host_owned() >= 3 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
    end
    beats = east_beats;
    wait_cycles(300);
    if (host_owned() >= 3) bench_error("host slots not exhausted with east credits withheld");
    if (east_beats != beats) bench_error("put beats sent with no credit granted");
    east_mode = EAST_FULL;
    drain();

    // ========================================================================
    // Status flits while east credits are withheld
    // ========================================================================
    exhaust_east(92, pages);
    for (int n = 0; n < 40; n++) begin
        status(1'b0);
        if (n % 3 == 0) store(92, warm[n % 6]);
    end
    waited = 0;
    while (host_owned() >= 3 && waited < 4000) begin
        @(posedge core_clk);
        waited++;
    end
    wait_cycles(300);
    east_mode = EAST_FULL;
    drain();

    // ========================================================================
    // Sparse east credits
    // ========================================================================
    east_mode    = EAST_RANDOM;
    east_percent = 15;
    for (int n = 0; n < 3 * 60; n++) store(92, warm[n % 6]);
    status(1'b0);
    for (int n = 0; n < 6; n++) store(90, faulting[n % 2]);
    drain();
    east_mode = EAST_FULL;

    // ========================================================================
    // Queue overflow from a host that breaks the slot rule
    // ========================================================================
    // Seventy stores of one window wait behind a held walk, three flits more
    // than the host owns. The queue takes the first 64, and the six that
    // find it full are dropped, counted and return their slots.
    overflow_page = page_in_set(53, 1);
    hold_walk(93, overflow_page);
    first_serial = model.stores.size();
    overdraw(3);
    for (int n = 0; n < 70; n++) store(93, overflow_page);
    wait_ops();
    wait_cycles(60);
    for (int s = first_serial + 64; s < first_serial + 70; s++) model.stores[s].may_lose = 1'b1;
    model.expect_count(CNT_OVERFLOW, 6, 6);
    release_walk(93, overflow_page);
    drain();
    for (int s = first_serial; s < first_serial + 70; s++) begin
        if ((s < first_serial + 64) != (model.stores[s].state == STORE_DELIVERED)) begin
            bench_error($sformatf("queue overflow: store %0d of 70 %s", s - first_serial + 1,
                                  (s < first_serial + 64) ? "never left" : "left from a full queue"));
        end
    end
endtask
