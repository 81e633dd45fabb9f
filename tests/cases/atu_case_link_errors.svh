// ============================================================================
// atu_case_link_errors.svh: CRC errors, lost flits, BIP-8 and PRBS errors
// ============================================================================

task automatic test_link_errors();
    int     windows [$];
    longint pages [$];
    longint warm [4];
    longint page;
    longint block;
    longint word;
    int     baseline;
    longint spent;
    int     waited;

    walk_delays(6, 30);
    for (int k = 0; k < 4; k++) begin
        warm[k] = page_in_set(10 + k, random_range(0, 4095));
        windows.push_back(60);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

    // ========================================================================
    // Pauses in lane_valid, at the same word on every lane
    // ========================================================================
    word = rows_made + 300;
    pause_before[word]        = 1'b1;
    pause_before[word + 700]  = 1'b1;
    pause_before[word + 1900] = 1'b1;

    // ========================================================================
    // Bad CRC on an idle, a store and a config flit
    // ========================================================================
    corrupt_next_flit();
    idle(1);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    corrupt_next_flit();
    store(60, warm[0]);
    store(60, warm[1]);
    store(60, warm[2]);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    corrupt_next_flit();
    config_write(REG_STATUS_TARGET, 64'h0000_000F_FFFF_FFFF);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    status(1'b1);

    // ========================================================================
    // Lost flits: one alone, then two in a row
    // ========================================================================
    lose_next_flit();
    store(60, warm[3]);
    flit_break();
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    lose_next_flit();
    store(60, warm[0]);
    flit_break();
    lose_next_flit();
    invalidate(61);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    drain();

    // ========================================================================
    // A corrupted invalidate still acts as a flush
    // ========================================================================
    page = page_in_set(40, 3);
    store(61, page);
    settle();
    baseline = model.walks_of(61, 27'(page));
    remap(61, page, fresh_translation(1'b0, 1'b1));
    corrupt_next_flit();
    invalidate(61);
    store(61, page);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    drain();
    expect_walks(61, page, 1, 2, baseline, "store after a corrupted invalidate");

    // ========================================================================
    // A lost flit, then a store to a cached page in the next flit
    // ========================================================================
    // The store's lookup hits before the verdict of its flit, and the lost
    // flush shown by the gap must kill it. The host has remapped the page,
    // so the old translation must not leave. A lost flit and one with a bad
    // CRC are tried in turn.
    page = page_in_set(41, 4);
    store(62, page);
    drain();
    for (int variant = 0; variant < 2; variant++) begin
        baseline = model.walks_of(62, 27'(page));
        spent = host_spent;
        remap(62, page, fresh_translation(1'b0, 1'b1));
        if (variant == 0) lose_next_flit();
        else corrupt_next_flit();
        store(60, warm[0]);
        store(60, warm[1]);
        store(60, warm[2]);
        flit_break();
        store(62, page);
        wait_ops();

        // Three slots for the lost flit, one for the store
        waited = 0;
        while (host_returned < spent + 6 && waited < 400) begin
            @(posedge core_clk);
            waited++;
        end
        if (host_returned != spent + 6) begin
            bench_error($sformatf("%s flit before a store: %0d of 6 slots returned", variant ? "corrupted" : "lost",
                                  host_returned - spent));
        end
        drain();
        expect_walks(62, page, 1, 1, baseline, variant ? "store after a corrupted flit" : "store after a lost flit");
    end

    // ========================================================================
    // Line bit errors in flit payload: CRC at the top, BIP-8 in the lane
    // ========================================================================
    flip_next_flit(2, 3);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    flip_next_flit(6, 0);
    idle(1);
    for (int n = 0; n < 6; n++) store(60, warm[n % 4]);
    drain();

    // ========================================================================
    // BIP-8 sent wrong on three lanes, one marker each
    // ========================================================================
    block = rows_made / BLOCK_WORDS + 2;
    bip_flip[lane_key(block * BLOCK_WORDS, 0)]       = 8'h01;
    bip_flip[lane_key(block * BLOCK_WORDS, 5)]       = 8'h80;
    bip_flip[lane_key((block + 1) * BLOCK_WORDS, 7)] = 8'h3C;
    lane_events.push_back('{CNT_BIP + 0, block * BLOCK_WORDS});
    lane_events.push_back('{CNT_BIP + 5, block * BLOCK_WORDS});
    lane_events.push_back('{CNT_BIP + 7, (block + 1) * BLOCK_WORDS});

    // ========================================================================
    // PRBS errors in a training block between data blocks
    // ========================================================================
    // A flipped bit at or below 32 is predicted wrong in its own word only,
    // so each flip counts one PRBS error, and one BIP-8 error at the marker
    // that ends the training block.
    training_block[block + 2] = 1'b1;
    word = (block + 2) * BLOCK_WORDS;
    line_flip[lane_key(word + 10, 1)]  = 64'h80;
    line_flip[lane_key(word + 400, 1)] = 64'h4000_0000;
    line_flip[lane_key(word + 20, 4)]  = 64'h1;
    lane_events.push_back('{CNT_PRBS + 1, word + 10});
    lane_events.push_back('{CNT_PRBS + 1, word + 400});
    lane_events.push_back('{CNT_PRBS + 4, word + 20});
    lane_events.push_back('{CNT_BIP + 1, word + BLOCK_WORDS});
    lane_events.push_back('{CNT_BIP + 4, word + BLOCK_WORDS});

    // Light traffic across those blocks, with a status on the way
    while (rows_made < (block + 3) * BLOCK_WORDS + 400) begin
        for (int n = 0; n < 3; n++) store(60, warm[n % 4]);
        idle(4);
        wait_ops();
    end
    status(1'b0);
    for (int n = 0; n < 30; n++) store(60, warm[n % 4]);
    drain();
endtask
