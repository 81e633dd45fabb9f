// ============================================================================
// atu_case_lane_reset.svh: lane reset in mid-traffic and re-lock
// ============================================================================

localparam int RESET_LANE = 3;

// Lock needs two markers and deskew a third, so the link is back for sure
// three blocks after the reset ends.
localparam int RELOCK_WORDS = 3 * BLOCK_WORDS + 128;

task automatic test_lane_reset();
    int     windows [$];
    longint pages [$];
    longint warm [8];
    longint release_word;

    walk_delays(6, 30);
    for (int k = 0; k < 8; k++) begin
        warm[k] = page_in_set(60 + k, random_range(0, 4095));
        windows.push_back(70 + k % 2);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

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
