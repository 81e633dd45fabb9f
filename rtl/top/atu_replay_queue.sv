// ============================================================================
// atu_replay_queue.sv: 64-entry in-order replay queue
// ============================================================================

module atu_replay_queue (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Tail write
    input  logic         write_valid,
    input  logic         write_store,
    input  logic         write_miss,
    input  logic         write_waiting,
    input  logic [2:0]   write_entry,
    input  logic [7:0]   write_window,
    input  logic [127:0] write_header,
    input  logic [511:0] write_line,

    // Occupancy
    input  logic [7:0]   next_window,
    output logic         window_queued,
    output logic         full,
    output logic         empty,
    output logic         waiting_any,

    // Head
    output logic         head_miss,
    output logic         head_waiting,
    output logic [2:0]   head_entry,
    output logic         head_steady,
    output logic         head_data_ok,
    output logic [127:0] head_header,
    output logic [511:0] head_line,
    input  logic         head_leave,

    // Walk entry for the oldest store without one
    output logic         grant_request,
    output logic [7:0]   grant_window,
    output logic [26:0]  grant_page,
    output logic         grant_head,
    input  logic         grant_done,
    input  logic [2:0]   grant_entry
);

    logic [6:0]  head_pointer;
    logic [6:0]  head_after;
    logic [6:0]  tail_pointer;
    logic [6:0]  wait_pointer;
    logic [6:0]  head_next;
    logic [6:0]  tail_next;
    logic [6:0]  count;
    logic        count_up;
    logic        count_down;
    logic [5:0]  head_index;
    logic [5:0]  after_index;
    logic [5:0]  tail_index;
    logic [5:0]  wait_index;

    logic [63:0] occupied;
    logic [63:0] waiting;
    logic [63:0] is_store;
    logic [63:0] is_miss;
    logic [7:0]  entry_window [64];
    logic [2:0]  walk_entry   [64];

    // ========================================================================
    // Pointers
    // ========================================================================

    // The head pointer is kept with its successor, so a leaving head only
    // selects between two registers
    assign head_index  = head_pointer[5:0];
    assign after_index = head_after[5:0];
    assign tail_index  = tail_pointer[5:0];
    assign wait_index  = wait_pointer[5:0];

    assign head_next = head_leave ? head_after : head_pointer;
    assign tail_next = tail_pointer + 7'(write_valid);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= 7'd0;
            head_after   <= 7'd1;
            tail_pointer <= 7'd0;
        end else begin
            head_pointer <= head_next;
            head_after   <= head_leave ? (head_pointer + 7'd2) : head_after;
            tail_pointer <= tail_next;
        end
    end

    // Occupancy
    // The count and its full and empty flags are registers, because the
    // flags gate the issue and the head, and a pointer difference would
    // put a subtraction in front of both.
    assign count_up   = write_valid && !head_leave;
    assign count_down = head_leave && !write_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 7'd0;
            full  <= 1'b0;
            empty <= 1'b1;
        end else begin
            if (count_up) begin
                count <= count + 7'd1;
                full  <= (count == 7'd63);
                empty <= 1'b0;
            end else if (count_down) begin
                count <= count - 7'd1;
                full  <= 1'b0;
                empty <= (count == 7'd1);
            end
        end
    end

    // ========================================================================
    // Entry state
    // ========================================================================

    logic [63:0] write_select;
    logic [63:0] grant_select;
    logic [63:0] entry_clock;
    logic [63:0] match_next;
    logic [63:0] head_select;

    for (genvar i = 0; i < 64; i++) begin : g_entry
        assign write_select[i] = write_valid && (tail_index == 6'(i));
        assign grant_select[i] = grant_done && (wait_index == 6'(i));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                occupied[i] <= 1'b0;
                waiting[i]  <= 1'b0;
            end else begin
                if (write_select[i]) begin
                    occupied[i] <= 1'b1;
                    waiting[i]  <= write_waiting;
                end else begin
                    if (head_leave && head_select[i]) begin
                        occupied[i] <= 1'b0;
                    end
                    if (grant_select[i]) begin
                        waiting[i] <= 1'b0;
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (write_select[i]) begin
                walk_entry[i] <= write_entry;
            end else if (grant_select[i]) begin
                walk_entry[i] <= grant_entry;
            end
        end

        atu_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write_select[i]),
            .test_enable (scan_en),
            .gclk        (entry_clock[i])
        );

        logic       store_q;
        logic       miss_q;
        logic [7:0] window_q;

        always_ff @(posedge entry_clock[i]) begin
            store_q  <= write_store;
            miss_q   <= write_miss;
            window_q <= write_window;
        end

        assign is_store[i]     = store_q;
        assign is_miss[i]      = miss_q;
        assign entry_window[i] = window_q;

        assign match_next[i] = occupied[i] && is_store[i] && (entry_window[i] == next_window);
    end

    // Head fields
    // The head's kind, wait flag and walk entry are registered. Each cycle
    // the next values of the head entry and of the entry after it are
    // formed, with this cycle's write and grant, and the leave picks one.
    logic       stay_write;
    logic       stay_grant;
    logic       after_write;
    logic       after_grant;
    logic       stay_miss;
    logic       stay_waiting;
    logic [2:0] stay_entry;
    logic       after_miss;
    logic       after_waiting;
    logic [2:0] after_entry;

    assign stay_write  = write_valid && (tail_index == head_index);
    assign stay_grant  = grant_done && (wait_index == head_index);
    assign after_write = write_valid && (tail_index == after_index);
    assign after_grant = grant_done && (wait_index == after_index);

    always_comb begin
        stay_miss     = stay_write ? write_miss : is_miss[head_index];
        stay_waiting  = stay_write ? write_waiting : (waiting[head_index] && !stay_grant);
        stay_entry    = stay_write ? write_entry : (stay_grant ? grant_entry : walk_entry[head_index]);
        after_miss    = after_write ? write_miss : is_miss[after_index];
        after_waiting = after_write ? write_waiting : (waiting[after_index] && !after_grant);
        after_entry   = after_write ? write_entry : (after_grant ? grant_entry : walk_entry[after_index]);
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_miss    <= 1'b0;
            head_waiting <= 1'b0;
            head_entry   <= 3'd0;
        end else begin
            head_miss    <= head_leave ? after_miss : stay_miss;
            head_waiting <= head_leave ? after_waiting : stay_waiting;
            head_entry   <= head_leave ? after_entry : stay_entry;
        end
    end

    // Steady head entry
    // The walk table reads the head's entry one cycle late, so its view is
    // good only when the head's walk entry is the one of the cycle before.
    // A head that takes a new entry waits a cycle, unless the store after
    // it uses the same entry, as a streaming window does.
    logic after_same;

    assign after_same = !after_write && !after_grant && (walk_entry[after_index] == head_entry);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_steady <= 1'b0;
        end else if (head_leave) begin
            head_steady <= after_same;
        end else begin
            head_steady <= !stay_write && !stay_grant;
        end
    end

    // Window compare
    // The compare runs a cycle ahead of the issue, on the window of the slot
    // that issues next. Only the head can leave meanwhile, so its match is
    // kept apart, and a store written meanwhile is compared on its own.
    logic        others_match;
    logic        head_match;
    logic        head_left;
    logic        write_match;

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            head_select[i] = (head_index == 6'(i));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            others_match <= 1'b0;
            head_match   <= 1'b0;
            head_left    <= 1'b0;
            write_match  <= 1'b0;
        end else begin
            others_match <= |(match_next & ~head_select);
            head_match   <= |(match_next & head_select);
            head_left    <= head_leave;
            write_match  <= write_valid && write_store && (write_window == next_window);
        end
    end

    assign window_queued = others_match || (head_match && !head_left) || write_match;
    assign waiting_any   = |waiting;

    // ========================================================================
    // Register files
    // ========================================================================

    // The head is read ahead at the next head pointer. A word written on the
    // same edge reads back old, so the head waits one cycle for it. Each
    // pair of macros takes its read address from own copies of the head
    // pointer and its successor, kept apart in synthesis.
    logic             read_enable;
    logic             steal;
    logic             steal_read;
    logic [4:0][5:0]  read_head;
    logic [4:0][5:0]  read_after;
    logic [4:0][5:0]  read_address;
    logic [5:0]       header_low_address;
    logic [63:0]      header_low;
    logic [63:0]      header_high;
    logic             next_written;

    // Reads that find the queue about to empty are harmless
    assign read_enable  = !empty || write_valid || steal;
    assign next_written = write_valid && (head_leave ? (tail_index == after_index) : (tail_index == head_index));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_data_ok <= 1'b0;
            steal_read   <= 1'b0;
        end else begin
            head_data_ok <= read_enable && !steal && !next_written;
            steal_read   <= steal;
        end
    end

    for (genvar g = 0; g < 5; g++) begin : g_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                read_head[g]  <= 6'd0;
                read_after[g] <= 6'd1;
            end else begin
                read_head[g]  <= head_next[5:0];
                read_after[g] <= head_leave ? (head_index + 6'd2) : after_index;
            end
        end

        assign read_address[g] = head_leave ? read_after[g] : read_head[g];
    end

    for (genvar b = 0; b < 8; b++) begin : g_line
        atu_replay_ram u_line (
            .clk           (clk),
            .read          (read_enable),
            .read_address  (read_address[b / 2]),
            .read_data     (head_line[64 * b +: 64]),
            .write         (write_valid),
            .write_address (tail_index),
            .write_data    (write_line[64 * b +: 64])
        );
    end

    assign header_low_address = steal ? wait_index : read_address[4];

    atu_replay_ram u_header_low (
        .clk           (clk),
        .read          (read_enable),
        .read_address  (header_low_address),
        .read_data     (header_low),
        .write         (write_valid),
        .write_address (tail_index),
        .write_data    (write_header[63:0])
    );

    atu_replay_ram u_header_high (
        .clk           (clk),
        .read          (read_enable),
        .read_address  (read_address[4]),
        .read_data     (header_high),
        .write         (write_valid),
        .write_address (tail_index),
        .write_data    (write_header[127:64])
    );

    assign head_header = {header_high, header_low};

    // ========================================================================
    // Oldest store without a walk entry
    // ========================================================================

    // The scan pointer passes entries that have a walk entry, one a cycle.
    // The page of the store it stops at is read from the low header word,
    // which costs the head one read.
    logic        scan_room;
    logic        scan_stop;
    logic        staged_valid;

    assign scan_room = (wait_pointer != tail_pointer);
    assign scan_stop = scan_room && waiting[wait_index];
    assign steal     = scan_stop && !staged_valid && !steal_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wait_pointer <= 7'd0;
            staged_valid <= 1'b0;
        end else begin
            if ((scan_room && !scan_stop) || (head_leave && (wait_pointer == head_pointer))) begin
                wait_pointer <= wait_pointer + 7'd1;
            end
            if (steal_read) begin
                staged_valid <= 1'b1;
            end else if (grant_done) begin
                staged_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (steal_read) begin
            grant_page   <= header_low[26:0];
            grant_window <= header_low[34:27];
        end
    end

    assign grant_request = staged_valid;
    assign grant_head    = (wait_pointer == head_pointer);

endmodule
