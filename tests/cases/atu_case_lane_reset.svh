// ============================================================================
// atu_case_lane_reset.svh: lane reset in mid-traffic and re-lock
// ============================================================================

localparam int RESET_LANE = 3;

// Lock needs two markers and deskew a third, so the link is back for sure
// three blocks after the reset ends.
localparam int RELOCK_WORDS = 3 * BLOCK_WORDS + 128;

localparam int OVERFLOW_LANE  = 5;
localparam int LOCK_LOSS_LANE = 2;
localparam int HOLD_WORDS     = 40;

// Light traffic up to a stream word
task automatic light_traffic(input longint until_word, input longint warm [8]);
    while (rows_made < until_word) begin
        if (ops.size() < 2) begin
            store(70, warm[random_range(0, 7)]);
            idle(6);
        end
        @(posedge core_clk);
    end
    wait_ops();
endtask

task automatic test_lane_reset();
    int     windows [$];
    longint pages [$];
    longint warm [8];
    longint release_word;
    longint block;

    walk_delays(6, 30);
    for (int k = 0; k < 8; k++) begin
        warm[k] = page_in_set(60 + k, random_range(0, 4095));
        windows.push_back(70 + k % 2);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

    // ========================================================================
    // Deskew FIFO overflow on one lane
    // ========================================================================
    // Every lane but one delivers nothing for 40 words while aligned, so the
    // one that runs fills its FIFO with no pop and overflows once, and then
    // waits for its next marker. That lane later stops for 40 words on its
    // own, which restores the skews before the next marker.
    block = (rows_made + 100) / BLOCK_WORDS + 1;
    for (int l = 0; l < LANES; l++) begin
        if (l != OVERFLOW_LANE) lane_hold[lane_key(block * BLOCK_WORDS + 100, l)] = HOLD_WORDS;
    end
    lane_hold[lane_key(block * BLOCK_WORDS + 400, OVERFLOW_LANE)] = HOLD_WORDS;
    light_traffic(block * BLOCK_WORDS + 60, warm);
    model.link_lost();
    model.expect_count(CNT_FLUSH + OVERFLOW_LANE, 1, 1);
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_GAPS, 1, 1);
    model.expect_count(CNT_CRC, 0, 2);
    light_traffic((block + 1) * BLOCK_WORDS + 200, warm);
    model.link_back();
    for (int n = 0; n < 3 * 20; n++) store(70 + n % 2, warm[n % 8]);
    status(1'b1);
    drain();

    // ========================================================================
    // Loss of lock after four bad markers
    // ========================================================================
    // Three bad markers in a row are passed on and accepted, and the fourth
    // loses lock. The lane finds the next marker in its search and locks on
    // the one after. A line error in the block between those two is not
    // checked, because the first of them was not found in lock.
    model.pin_count(CNT_BIP + LOCK_LOSS_LANE);
    block = (rows_made + 100) / BLOCK_WORDS + 1;
    for (int k = 0; k < 4; k++) line_flip[lane_key((block + k) * BLOCK_WORDS, LOCK_LOSS_LANE)] = 64'h1;
    line_flip[lane_key((block + 4) * BLOCK_WORDS + 300, LOCK_LOSS_LANE)] = 64'h200;
    lane_events.push_back('{CNT_LOCK + LOCK_LOSS_LANE, (block + 3) * BLOCK_WORDS});
    for (int n = 0; n < 3 * 20; n++) store(70 + n % 2, warm[n % 8]);
    light_traffic((block + 3) * BLOCK_WORDS - 40, warm);
    model.link_lost();
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_GAPS, 1, 1);
    model.expect_count(CNT_CRC, 0, 2);
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_FLUSH + l, 0, 255);
    light_traffic((block + 5) * BLOCK_WORDS + 200, warm);
    model.link_back();
    for (int n = 0; n < 3 * 20; n++) store(70 + n % 2, warm[n % 8]);
    status(1'b1);
    drain();

    // Full traffic, then the reset lands in its middle
    for (int n = 0; n < 3 * 200; n++) store(70 + n % 2, warm[n % 8]);
    wait_flits(60);

    model.link_lost();
    model.expect_count(CNT_GAPS, 1, 1);
    model.expect_count(CNT_CRC, 0, 2);
    model.expect_count(CNT_DESKEW, 1, 1);
    model.expect_count(CNT_LOCK + RESET_LANE, 0, 1);
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_FLUSH + l, 0, 255);

    #(0.31);
    lane_rst_n[RESET_LANE] = 1'b0;
    #(20.0);
    lane_rst_n[RESET_LANE] = 1'b1;
    release_word = rows_made;
    $display("[%0t] lane %0d reset released at word %0d", $time, RESET_LANE, release_word);

    // Light traffic while the lane locks again
    ops.delete();
    while (rows_made < release_word + RELOCK_WORDS) begin
        if (ops.size() < 2) begin
            store(70, warm[random_range(0, 7)]);
            idle(6);
        end
        @(posedge core_clk);
    end
    wait_ops();
    model.link_back();
    $display("[%0t] link certain again from flit %0d", $time, flit_count);

    // Stores after the re-lock, bit-exact
    for (int n = 0; n < 3 * 80; n++) store(70 + n % 2, warm[n % 8]);
    drain();
endtask
