// ============================================================================
// atu_case_power_up.svh: start flit at power-up, before the link is up
// ============================================================================

localparam real POWER_UP_CORE_DELAY_NS = 40.0;
localparam int  POWER_UP_STORE_FLITS   = 10;
localparam int  POWER_UP_READY_CYCLES  = 6000;
localparam int  STORE_WAIT_CYCLES      = 3000;

// ============================================================================
// Shared checks of the start flit cases
// ============================================================================
// Waits for the host to send its start flit after the ready bit rises
task automatic wait_host_running(input int cycles, input string step);
    int waited;
    waited = 0;
    while ((host_state != HOST_RUNNING || !host_ready) && waited < cycles) begin
        @(posedge core_clk);
        waited++;
    end
    if (host_state != HOST_RUNNING || !host_ready) begin
        case_abort($sformatf("%s: ready bit not high %0d cycles on", step, cycles));
    end
endtask

// Stores of full flits to pages in their own sets, then every put and
// every slot back. Missing puts end the run, which could not drain.
task automatic stores_through(input int window, input int flits, input string step);
    longint puts_before;
    int     waited;
    puts_before = store_puts;
    for (int n = 0; n < 3 * flits; n++) store(window, page_in_set(n, window));
    waited = 0;
    while ((store_puts - puts_before < 3 * flits || host_returned != host_spent || ops.size() != 0)
           && waited < STORE_WAIT_CYCLES) begin
        @(posedge core_clk);
        waited++;
    end
    if (store_puts - puts_before != 3 * flits) begin
        case_abort($sformatf("%s: %0d of %0d stores left east", step, store_puts - puts_before, 3 * flits));
    end
    if (host_returned != host_spent) begin
        bench_error($sformatf("%s: %0d of %0d spent slots returned", step, host_returned, host_spent));
    end
endtask

// Latest time at which any lane has the marker of a block at its pins
function automatic longint marker_last_ps(input longint block);
    longint latest;
    latest = 0;
    for (int l = 0; l < LANES; l++) begin
        if (marker_pin_ps(block, l) > latest) latest = marker_pin_ps(block, l);
    end
    return latest;
endfunction

// ============================================================================
// Power-up
// ============================================================================
// The lanes miss the marker of block 0 in their reset, so they lock at
// block 2, the second marker they see. No aligned row can come before it.
task automatic test_power_up();
    longint rise_ps;
    int     falls_before;

    walk_delays(6, 30);
    release_resets(POWER_UP_CORE_DELAY_NS);
    wait_host_running(POWER_UP_READY_CYCLES, "power-up");
    for (int l = 0; l < LANES; l++) model.expect_count(CNT_BIP + l, 0, 1);
    rise_ps = core_edge_ps(ready_rise_edge);
    $display("[%0t] power-up: ready rose at %0d ps, lock marker at the pins by %0d ps", $time, rise_ps,
             marker_last_ps(2));
    if (rise_ps < marker_last_ps(2)) begin
        bench_error($sformatf("power-up: ready rose at %0d ps, before the lanes could lock at %0d ps",
                              rise_ps, marker_last_ps(2)));
    end

    falls_before = ready_falls;
    stores_through(20, POWER_UP_STORE_FLITS, "power-up");
    if (starts_sent != 1 || ready_falls != falls_before) begin
        bench_error($sformatf("power-up: %0d start flits sent, ready fell %0d times", starts_sent,
                              ready_falls - falls_before));
    end
endtask
