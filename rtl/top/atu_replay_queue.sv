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
    logic [6:0]  tail_pointer;
    logic [6:0]  wait_pointer;
    logic [6:0]  head_next;
    logic [6:0]  tail_next;
    logic [6:0]  count;
    logic [6:0]  count_next;
    logic [5:0]  head_index;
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

    assign head_index = head_pointer[5:0];
    assign tail_index = tail_pointer[5:0];
    assign wait_index = wait_pointer[5:0];

    assign count      = tail_pointer - head_pointer;
    assign full       = count[6];
    assign empty      = (count == 7'd0);
    assign head_next  = head_pointer + 7'(head_leave);
    assign tail_next  = tail_pointer + 7'(write_valid);
    assign count_next = tail_next - head_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_pointer <= 7'd0;
            tail_pointer <= 7'd0;
        end else begin
            head_pointer <= head_next;
            tail_pointer <= tail_next;
        end
    end

    // ========================================================================
    // Entry state
    // ========================================================================

    logic [63:0] write_select;
    logic [63:0] grant_select;
    logic [63:0] entry_clock;
    logic [63:0] window_match;
    logic [63:0] match_next;
    logic        write_match;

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
                    if (head_leave && (head_index == 6'(i))) begin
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

    // The window compare runs a cycle ahead of the issue, on the window of
    // the slot that issues next. Entries that leave meanwhile are masked out,
    // and a store written meanwhile is compared on its own.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_match <= 64'd0;
            write_match  <= 1'b0;
        end else begin
            window_match <= match_next;
            write_match  <= write_valid && write_store && (write_window == next_window);
        end
    end

    assign window_queued = (|(window_match & occupied)) || write_match;
    assign waiting_any   = |waiting;

    assign head_miss    = is_miss[head_index];
    assign head_waiting = waiting[head_index];
    assign head_entry   = walk_entry[head_index];

    // ========================================================================
    // Register files
    // ========================================================================

    // The head is read ahead at the next head pointer. A word written on the
    // same edge reads back old, so the head waits one cycle for it.
    logic        read_enable;
    logic        steal;
    logic        steal_read;
    logic [5:0]  header_low_address;
    logic [63:0] header_low;
    logic [63:0] header_high;

    assign read_enable        = (count_next != 7'd0) || steal;
    assign header_low_address = steal ? wait_index : head_next[5:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_data_ok <= 1'b0;
            steal_read   <= 1'b0;
        end else begin
            head_data_ok <= read_enable && !steal && !(write_valid && (tail_index == head_next[5:0]));
            steal_read   <= steal;
        end
    end

    for (genvar b = 0; b < 8; b++) begin : g_line
        atu_replay_ram u_line (
            .clk           (clk),
            .read          (read_enable),
            .read_address  (head_next[5:0]),
            .read_data     (head_line[64 * b +: 64]),
            .write         (write_valid),
            .write_address (tail_index),
            .write_data    (write_line[64 * b +: 64])
        );
    end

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
        .read_address  (head_next[5:0]),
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
