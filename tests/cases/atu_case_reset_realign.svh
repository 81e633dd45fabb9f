// ============================================================================
// atu_case_reset_realign.svh: core reset alone, start flit after realignment
// ============================================================================

localparam int REALIGN_RELEASE_WORD  = 400;
localparam int REALIGN_STORE_FLITS   = 10;
localparam int REALIGN_READY_CYCLES  = 4000;

// The reset is released well inside a data block, so the deskew search
// that restarts with it can align only at the next marker, and the ready
// bit must wait for that marker
task automatic test_reset_realign();
    longint warm [8];
    int     windows [$];
    longint pages [$];
    longint block;
    longint release_ps;
    longint aligned_ps;
    longint rise_ps;
    int     hold_cycles;
    int     starts_before;
    int     falls_before;

    walk_delays(6, 30);
    for (int k = 0; k < 8; k++) begin
        warm[k] = page_in_set(110 + k, random_range(0, 4095));
        windows.push_back(30);
        pages.push_back(warm[k]);
    end
    warm_pages(windows, pages);

    block = rows_made / BLOCK_WORDS + 2;
    while (is_training(block) || is_training(block + 1)) block++;
    release_ps  = marker_last_ps(block) + longint'(real'(REALIGN_RELEASE_WORD) * lane_period_ps);
    aligned_ps  = marker_last_ps(block + 1);
    hold_cycles = random_range(16, 35);
    $display("[%0t] core reset of %0d cycles released at %0d ps, next marker at the pins by %0d ps", $time,
             hold_cycles, release_ps, aligned_ps);

    // Full traffic up to the reset
    while (core_edge_ps(edge_now()) < release_ps - longint'(real'(hold_cycles + 30) * core_period_ns * 1000.0)) begin
        while (ops.size() < 6) store(30, warm[random_range(0, 7)]);
        @(posedge core_clk);
    end
    ops.delete();
    wait_until_ps(release_ps - longint'(real'(hold_cycles) * core_period_ns * 1000.0));
    if (host_spent == host_returned) bench_error("reset realign: no store in flight at the reset");
    core_rst_n = 1'b0;
    starts_before = starts_sent;
    falls_before  = ready_falls;
    wait_cycles(hold_cycles);
    #(0.137);
    core_rst_n = 1'b1;

    wait_host_running(REALIGN_READY_CYCLES, "reset realign");
    expect_restart_counts();
    rise_ps = core_edge_ps(ready_rise_edge);
    if (rise_ps < aligned_ps) begin
        bench_error($sformatf("reset realign: ready rose at %0d ps, before the next marker at %0d ps", rise_ps,
                              aligned_ps));
    end

    stores_through(31, REALIGN_STORE_FLITS, "reset realign");
    if (starts_sent != starts_before + 1 || ready_falls != falls_before) begin
        bench_error($sformatf("reset realign: %0d start flits sent, ready fell %0d times without a reset",
                              starts_sent - starts_before, ready_falls - falls_before));
    end
endtask
