// ============================================================================
// atu_case_replace_config_status.svh: LRU replacement, registers, status puts
// ============================================================================

// Stores to the listed pages of one window, one flit each, then the walks
// of each page are counted over the whole step.
task automatic touch(input int window, input longint pages [$], input int walked [$], input string step);
    int baseline [$];
    foreach (pages[i]) baseline.push_back(model.walks_of(8'(window), 27'(pages[i])));
    foreach (pages[i]) begin
        store(window, pages[i]);
        flit_break();
        drain();
    end
    foreach (pages[i]) expect_walks(window, pages[i], walked[i], walked[i], baseline[i], step);
endtask

task automatic test_replace_config_status();
    longint      set_pages [6];
    longint      last_pages [5];
    logic [35:0] target;
    logic [47:0] address;
    longint      plain;
    longint      other;
    int          baseline;

    walk_delays(6, 24);
    flush();
    drain();

    // ========================================================================
    // Six pages through one set of four ways
    // ========================================================================
    for (int k = 0; k < 6; k++) set_pages[k] = page_in_set(8'h42, k + 1);

    touch(50, '{set_pages[0], set_pages[1], set_pages[2], set_pages[3]}, '{1, 1, 1, 1}, "fill");
    touch(50, '{set_pages[0], set_pages[1], set_pages[2], set_pages[3]}, '{0, 0, 0, 0}, "hits in a full set");
    touch(50, '{set_pages[4]}, '{1}, "fifth page");
    touch(50, '{set_pages[1], set_pages[2], set_pages[3], set_pages[4]}, '{0, 0, 0, 0},
          "least recent way replaced");
    touch(50, '{set_pages[0]}, '{1}, "evicted page back");
    touch(50, '{set_pages[2], set_pages[3], set_pages[4], set_pages[0]}, '{0, 0, 0, 0}, "after refill");
    touch(50, '{set_pages[1]}, '{1}, "second eviction");
    touch(50, '{set_pages[5]}, '{1}, "sixth page");
    touch(50, '{set_pages[4], set_pages[0], set_pages[1], set_pages[5]}, '{0, 0, 0, 0}, "read back");
    touch(50, '{set_pages[3]}, '{1}, "third eviction");
    touch(50, '{set_pages[2]}, '{1}, "fourth eviction");

    // The least recent way is the one that the last install filled, so the
    // install that follows must take that way and keep the others
    for (int k = 0; k < 5; k++) last_pages[k] = page_in_set(8'h43, k + 1);
    touch(50, '{last_pages[0], last_pages[1], last_pages[2], last_pages[3]}, '{1, 1, 1, 1}, "second set filled");
    touch(50, '{last_pages[0], last_pages[1], last_pages[2]}, '{0, 0, 0}, "hits beside the last fill");
    touch(50, '{last_pages[4]}, '{1}, "install after an install");
    touch(50, '{last_pages[0], last_pages[1], last_pages[2], last_pages[4]}, '{0, 0, 0, 0},
          "ways of the hits kept");
    touch(50, '{last_pages[3]}, '{1}, "last filled page replaced");

    // A remapped page of a full set, after its window is swept
    remap(50, set_pages[2], fresh_translation(1'b0, 1'b1));
    invalidate(50);
    settle();
    touch(50, '{set_pages[2], set_pages[2]}, '{1, 1}, "remapped page");

    // ========================================================================
    // Cache enable
    // ========================================================================
    plain = page_in_set(8'h60, 9);
    other = page_in_set(8'h61, 9);
    touch(51, '{other}, '{1}, "page cached baseline disable");
    config_write(REG_CONTROL, 64'h0);
    touch(51, '{plain, plain, other}, '{2, 2, 1}, "cache disabled");
    config_write(REG_CONTROL, 64'h1);
    touch(51, '{plain, plain}, '{1, 1}, "cache enabled again");

    // ========================================================================
    // Status target, address and protocol errors
    // ========================================================================
    // The second value of each register is the complement of the first, so
    // every bit of both reaches a status put high and low
    target  = 36'(random_word());
    address = 48'(random_word());
    config_write(REG_STATUS_TARGET, {28'h0, target});
    config_write(REG_STATUS_ADDRESS, {16'h0, address});
    status(1'b0);
    config_write(8'h03, random_word());
    config_write(8'h80, random_word());
    config_write(REG_STATUS_TARGET, {28'h0, ~target});
    reserved_flit(6);
    reserved_flit(7);
    for (int n = 0; n < 5; n++) store(51, plain);
    status(1'b0);
    status(1'b1);
    config_write(REG_STATUS_ADDRESS, {16'h0, ~address});
    for (int n = 0; n < 20; n++) begin
        store(51, plain);
        store(51, other);
        if (n % 4 == 0) status(1'b0);
    end
    drain();
endtask
