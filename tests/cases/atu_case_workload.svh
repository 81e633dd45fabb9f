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
endtask
