// ============================================================================
// atu_ref_model_pkg.sv: reference model of puts, walks and counters
// ============================================================================

package atu_ref_model_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    import atu_tb_pkg::*;

    localparam int STORE_PENDING   = 0;
    localparam int STORE_DELIVERED = 1;
    localparam int STORE_DROPPED   = 2;
    localparam int STORE_LOST      = 3;

    typedef struct {
        logic [7:0]  window;
        logic [26:0] page;
        logic [20:0] offset;
        int          flit;
        int          slot;
        int          floor_version;
        bit          may_lose;
        int          state;
        longint      put_cycle;
    } store_t;

    typedef struct {
        int          stores_before;
        logic [35:0] target;
        logic [47:0] address;
        int          low  [COUNTERS];
        int          high [COUNTERS];
        bit          quiescent;
    } status_t;

    class atu_ref_model;

        // ====================================================================
        // Host tables
        // ====================================================================
        // Version 0 of every page is its default translation. A remap adds a
        // version, and an invalidate raises the floor below which a later
        // store must not go.
        translation_t versions [logic [34:0]][$];
        int           floor_of [logic [34:0]];
        logic [26:0]  window_pages [256][$];

        // ====================================================================
        // Stream state
        // ====================================================================
        store_t      stores [$];
        int          window_queue [256][$];
        int          pending_of [logic [34:0]];
        status_t     statuses [$];
        int          statuses_received;
        int          status_fence;
        longint      delivered;
        longint      dropped;
        longint      lost;

        logic        cache_enable;
        logic [35:0] status_target;
        logic [47:0] status_address;

        logic [7:0]  expected_sequence;
        bit          link_certain;
        bit          started;

        // Start flit sent with a bad CRC, or lost on the link
        bit          start_bad;

        // Session marks, for a session whose start flit is lost
        int          session_first_store;
        int          session_statuses;
        int          session_band_low  [COUNTERS];
        int          session_band_high [COUNTERS];

        int          band_low      [COUNTERS];
        int          band_high     [COUNTERS];
        int          last_reported [COUNTERS];

        // ====================================================================
        // Walk checks
        // ====================================================================
        bit          entry_busy [8];
        bit          fence_expected;
        bit          fence_outstanding;
        logic [34:0] walk_log [$];

        function new();
            link_certain = 1'b1;
            core_reset();
        endfunction

        // ====================================================================
        // Translations
        // ====================================================================
        function automatic translation_t default_translation(input logic [34:0] key);
            logic [63:0]  hash;
            translation_t translation;
            hash = mix64({29'h0, key} ^ 64'h7A11_0000_0000_0000);
            translation.fault = 1'b0;
            translation.write = 1'b1;
            translation.node  = hash[11:0];
            translation.key   = hash[35:12];
            translation.page  = hash[62:36];
            return translation;
        endfunction

        function automatic void ensure_page(input logic [34:0] key);
            if (!versions.exists(key)) begin
                versions[key].push_back(default_translation(key));
                window_pages[key[34:27]].push_back(key[26:0]);
            end
        endfunction

        function automatic translation_t translation_now(input logic [34:0] key);
            if (!versions.exists(key)) return default_translation(key);
            return versions[key][versions[key].size() - 1];
        endfunction

        function automatic void remap(input logic [7:0] window, input logic [26:0] page,
                                      input translation_t translation);
            logic [34:0] key;
            key = page_key(window, page);
            ensure_page(key);
            versions[key].push_back(translation);
        endfunction

        function automatic int version_count(input logic [34:0] key);
            return versions.exists(key) ? versions[key].size() : 1;
        endfunction

        function automatic int floor_version(input logic [34:0] key);
            return floor_of.exists(key) ? floor_of[key] : 0;
        endfunction

        function automatic translation_t version_of(input logic [34:0] key, input int index);
            if (!versions.exists(key)) return default_translation(key);
            return versions[key][index];
        endfunction

        function automatic void raise_floors(input logic [7:0] window, input bit every_window);
            logic [34:0] key;
            if (every_window) begin
                foreach (versions[k]) begin
                    floor_of[k] = versions[k].size() - 1;
                end
            end else begin
                foreach (window_pages[window][i]) begin
                    key = page_key(window, window_pages[window][i]);
                    floor_of[key] = versions[key].size() - 1;
                end
            end
        endfunction

        // ====================================================================
        // Core reset and sessions
        // ====================================================================
        // Applied when core_rst_n is released, after which the block sends
        // its fence request, which may come before the ready bit rises
        function automatic void core_reset();
            for (int i = 0; i < COUNTERS; i++) begin
                band_low[i]      = 0;
                band_high[i]     = 0;
                last_reported[i] = 0;
            end
            for (int w = 0; w < 256; w++) begin
                while (window_queue[w].size() > 0) begin
                    resolve(window_queue[w].pop_front(), STORE_LOST);
                end
            end
            statuses.delete();
            statuses_received = 0;
            status_fence      = 0;
            registers_reset();
            for (int e = 0; e < 8; e++) entry_busy[e] = 1'b0;
            fence_expected    = 1'b1;
            fence_outstanding = 1'b0;
            session_begin();

            // Nothing from before the reset may be used after it
            raise_floors(8'h0, 1'b1);
        endfunction

        function automatic void registers_reset();
            cache_enable   = 1'b1;
            status_target  = '0;
            status_address = '0;
        endfunction

        // At every rise of the ready bit the block waits for a start flit
        function automatic void session_begin();
            expected_sequence   = '0;
            started             = 1'b0;
            start_bad           = 1'b0;
            session_first_store = stores.size();
            session_statuses    = statuses.size();
            for (int i = 0; i < COUNTERS; i++) begin
                session_band_low[i]  = band_low[i];
                session_band_high[i] = band_high[i];
            end
        endfunction

        // The ready bit fell without a core reset, so the session's start
        // flit was lost and the block discarded every flit of the session.
        // It had taken no start flit since the core reset, so its registers
        // still hold their reset values. CRC errors are counted all the same.
        function automatic void session_lost();
            for (int s = session_first_store; s < stores.size(); s++) begin
                if (stores[s].state == STORE_PENDING) begin
                    remove_from_window(s);
                    resolve(s, STORE_LOST);
                end
            end
            while (statuses.size() > session_statuses) void'(statuses.pop_back());
            band_low[CNT_GAPS]      = session_band_low[CNT_GAPS];
            band_high[CNT_GAPS]     = session_band_high[CNT_GAPS];
            band_low[CNT_PROTOCOL]  = session_band_low[CNT_PROTOCOL];
            band_high[CNT_PROTOCOL] = session_band_high[CNT_PROTOCOL];
            registers_reset();
            started   = 1'b0;
            start_bad = 1'b0;
        endfunction

        // Puts can still leave in the cycles before the reset reaches them
        function automatic void core_reset_begin();
            foreach (stores[s]) begin
                if (stores[s].state == STORE_PENDING) stores[s].may_lose = 1'b1;
            end
        endfunction

        // A lane reset loses whatever is on the link, so every store still
        // waiting may be lost, and so may every flit until the link is back.
        function automatic void link_lost();
            link_certain = 1'b0;
            foreach (stores[s]) begin
                if (stores[s].state == STORE_PENDING) stores[s].may_lose = 1'b1;
            end
        endfunction

        function automatic void link_back();
            link_certain = 1'b1;
        endfunction

        // ====================================================================
        // Stream events, in transmit order
        // ====================================================================
        function automatic void flit_sent(input logic [2:0] flit_type, input logic [7:0] sequence_number,
                                          input bit corrupt);
            // The block discards every flit until its start flit, and counts
            // the CRC errors among them. A start flit with a bad CRC is lost.
            if (!started) begin
                if (corrupt) begin
                    band_high[CNT_CRC]++;
                    if (link_certain) band_low[CNT_CRC]++;
                end
                if (flit_type == FLIT_START) begin
                    started   = !corrupt;
                    start_bad = corrupt;
                end
                return;
            end
            if (flit_type == FLIT_START) return;
            if (!link_certain) begin
                expected_sequence = (flit_type == FLIT_IDLE) ? sequence_number : sequence_number + 8'd1;
                if (corrupt) raise_floors(8'h0, 1'b1);
                return;
            end
            if (corrupt) begin
                band_low[CNT_CRC]++;
                band_high[CNT_CRC]++;
                raise_floors(8'h0, 1'b1);
                return;
            end
            if (sequence_number != expected_sequence) begin
                band_low[CNT_GAPS]++;
                band_high[CNT_GAPS]++;
                raise_floors(8'h0, 1'b1);
            end
            expected_sequence = (flit_type == FLIT_IDLE) ? sequence_number : sequence_number + 8'd1;
            if (flit_type > FLIT_START) begin
                band_low[CNT_PROTOCOL]++;
                band_high[CNT_PROTOCOL]++;
            end
        endfunction

        function automatic int store_sent(input logic [7:0] window, input logic [26:0] page,
                                          input logic [20:0] offset, input int flit, input int slot,
                                          input bit certainly_lost);
            store_t      record;
            int          serial;
            logic [34:0] key;
            key = page_key(window, page);
            serial = stores.size();
            record.window        = window;
            record.page          = page;
            record.offset        = offset;
            record.flit          = flit;
            record.slot          = slot;
            record.floor_version = floor_version(key);
            record.may_lose      = !link_certain;
            record.state         = (certainly_lost || !started) ? STORE_LOST : STORE_PENDING;
            record.put_cycle     = -1;
            stores.push_back(record);
            if (certainly_lost || !started) begin
                lost++;
            end else begin
                window_queue[window].push_back(serial);
                if (pending_of.exists(key)) pending_of[key]++;
                else pending_of[key] = 1;
            end
            return serial;
        endfunction

        function automatic void config_sent(input logic [7:0] address, input logic [63:0] data);
            if (!started) return;
            case (address)
                REG_CONTROL:        cache_enable   = data[0];
                REG_STATUS_TARGET:  status_target  = data[35:0];
                REG_STATUS_ADDRESS: status_address = data[47:0];
                default: begin
                    if (link_certain) begin
                        band_low[CNT_PROTOCOL]++;
                        band_high[CNT_PROTOCOL]++;
                    end
                end
            endcase
        endfunction

        function automatic void invalidate_sent(input logic [7:0] window, input bit flush);
            if (!started) return;
            raise_floors(window, flush);
        endfunction

        function automatic void status_sent(input bit quiescent);
            status_t status;
            if (!started) return;
            status.stores_before = stores.size();
            status.target        = status_target;
            status.address       = status_address;
            status.quiescent     = quiescent;
            for (int i = 0; i < COUNTERS; i++) begin
                status.low[i]  = band_low[i];
                status.high[i] = band_high[i];
            end
            statuses.push_back(status);
        endfunction

        function automatic void expect_count(input int index, input int low, input int high);
            band_low[index]  += low;
            band_high[index] += high;
        endfunction

        // After a status put, a counter can be held to the value it showed
        function automatic void pin_count(input int index);
            band_low[index]  = last_reported[index];
            band_high[index] = last_reported[index];
        endfunction

        // ====================================================================
        // Store resolution
        // ====================================================================
        function automatic bit may_drop(input int serial);
            logic [34:0]  key;
            translation_t translation;
            key = page_key(stores[serial].window, stores[serial].page);
            for (int v = stores[serial].floor_version; v < version_count(key); v++) begin
                translation = version_of(key, v);
                if (translation.fault || !translation.write) return 1'b1;
            end
            return 1'b0;
        endfunction

        function automatic void resolve(input int serial, input int state);
            logic [34:0] key;
            if (stores[serial].state != STORE_PENDING) return;
            key = page_key(stores[serial].window, stores[serial].page);
            pending_of[key]--;
            stores[serial].state = state;
            if (state == STORE_DELIVERED) delivered++;
            if (state == STORE_DROPPED) dropped++;
            if (state == STORE_LOST) lost++;
        endfunction

        // A store that is no longer allowed to arrive is dropped or lost,
        // and only one that could be either may go missing.
        function automatic void give_up(input int serial, input string reason);
            if (stores[serial].state != STORE_PENDING) return;
            if (stores[serial].may_lose) begin
                resolve(serial, STORE_LOST);
            end else if (may_drop(serial)) begin
                resolve(serial, STORE_DROPPED);
            end else begin
                bench_error($sformatf("store %0d (window %0d page %0h) is missing: %s", serial,
                                      stores[serial].window, stores[serial].page, reason));
                resolve(serial, STORE_LOST);
            end
        endfunction

        function automatic void remove_from_window(input int serial);
            int w;
            w = stores[serial].window;
            foreach (window_queue[w][i]) begin
                if (window_queue[w][i] == serial) begin
                    window_queue[w].delete(i);
                    return;
                end
            end
        endfunction

        // ====================================================================
        // East port
        // ====================================================================
        // Returns the serial of the store put, or -1 for a status put.
        function automatic int put_seen(input logic [95:0] header, input logic [511:0] line,
                                        input longint cycle);
            if (header[95:92] == 4'd1) begin
                status_put_seen(header, line);
                return -1;
            end
            if (header[95:92] != 4'd0) begin
                bench_error($sformatf("put of unknown kind %0d", header[95:92]));
                return -1;
            end
            return store_put_seen(header, line, cycle);
        endfunction

        function automatic int store_put_seen(input logic [95:0] header, input logic [511:0] line,
                                              input longint cycle);
            int           serial;
            int           w;
            logic [34:0]  key;
            translation_t translation;
            bit           matched;
            string        options;

            serial = int'(line[31:0]);
            if (line[63:32] != ~line[31:0] || serial >= stores.size()) begin
                bench_error($sformatf("store put with a line that no store sent (header %h)", header));
                return -2;
            end
            if (line != store_line(serial)) begin
                bench_error($sformatf("store %0d line corrupted: %h", serial, line ^ store_line(serial)));
            end
            if (stores[serial].state != STORE_PENDING) begin
                bench_error($sformatf("store %0d put again or after it was given up (state %0d)",
                                      serial, stores[serial].state));
                return serial;
            end

            // Window order: every older store of the window must be gone
            w = stores[serial].window;
            while (window_queue[w].size() > 0 && window_queue[w][0] != serial) begin
                give_up(window_queue[w].pop_front(), $sformatf("overtaken by store %0d of its window", serial));
            end
            if (window_queue[w].size() > 0) void'(window_queue[w].pop_front());

            if (serial < status_fence) begin
                bench_error($sformatf("store %0d left after a later status put", serial));
            end

            // Translation: any version from the floor on, with write permission
            key = page_key(stores[serial].window, stores[serial].page);
            matched = 1'b0;
            options = "";
            for (int v = stores[serial].floor_version; v < version_count(key); v++) begin
                translation = version_of(key, v);
                if (!translation.fault && translation.write
                    && header == store_header(translation, stores[serial].window, stores[serial].offset)) begin
                    matched = 1'b1;
                end
                options = {options, $sformatf(" v%0d=%h", v,
                           store_header(translation, stores[serial].window, stores[serial].offset))};
            end
            if (!matched) begin
                bench_error($sformatf("store %0d (window %0d page %0h) header %h, allowed:%s", serial,
                                      stores[serial].window, stores[serial].page, header, options));
            end
            stores[serial].put_cycle = cycle;
            resolve(serial, STORE_DELIVERED);
            return serial;
        endfunction

        function automatic void status_put_seen(input logic [95:0] header, input logic [511:0] line);
            status_t status;
            int      value;
            int      low;
            int      high;
            int      fault_low;
            int      fault_high;
            int      perm_low;
            int      perm_high;

            if (statuses.size() == 0) begin
                bench_error($sformatf("status put that no status flit asked for: %h", header));
                return;
            end
            status = statuses.pop_front();
            statuses_received++;

            if (header != {4'd1, 8'd0, status.address, status.target}) begin
                bench_error($sformatf("status put %0d header %h, expected %h", statuses_received, header,
                                      {4'd1, 8'd0, status.address, status.target}));
            end
            if (line[511:472] != '0) begin
                bench_error($sformatf("status put %0d has reserved line bits set: %h", statuses_received,
                                      line[511:472]));
            end

            // Every store ahead of the status has left or been dropped
            for (int s = status_fence; s < status.stores_before; s++) begin
                if (stores[s].state == STORE_PENDING) begin
                    remove_from_window(s);
                    give_up(s, $sformatf("status put %0d left before it", statuses_received));
                end
            end
            if (status.stores_before > status_fence) status_fence = status.stores_before;

            // Drops among the stores ahead of the status
            fault_low  = 0;
            fault_high = 0;
            perm_low   = 0;
            perm_high  = 0;
            for (int s = 0; s < status.stores_before; s++) begin
                if (stores[s].state == STORE_DROPPED) begin
                    drop_kinds(s, fault_low, fault_high, perm_low, perm_high);
                end
            end
            if (!status.quiescent) begin
                fault_low = last_reported[CNT_FAULT];
                perm_low  = last_reported[CNT_PERM];
            end
            status.low[CNT_FAULT]  = fault_low;
            status.high[CNT_FAULT] = fault_high;
            status.low[CNT_PERM]   = perm_low;
            status.high[CNT_PERM]  = perm_high;

            for (int i = 0; i < COUNTERS; i++) begin
                value = counter_value(line, i);
                low   = status.low[i];
                high  = status.high[i];
                if (value < low || value > high || value < last_reported[i]) begin
                    bench_error($sformatf("status put %0d: %s = %0d, expected %0d to %0d (last %0d)",
                                          statuses_received, counter_name(i), value, low, high,
                                          last_reported[i]));
                end
                last_reported[i] = value;
            end
        endfunction

        function automatic void drop_kinds(input int serial, inout int fault_low, inout int fault_high,
                                           inout int perm_low, inout int perm_high);
            logic [34:0]  key;
            translation_t translation;
            bit           can_fault;
            bit           can_perm;
            key = page_key(stores[serial].window, stores[serial].page);
            can_fault = 1'b0;
            can_perm  = 1'b0;
            for (int v = stores[serial].floor_version; v < version_count(key); v++) begin
                translation = version_of(key, v);
                if (translation.fault) can_fault = 1'b1;
                else if (!translation.write) can_perm = 1'b1;
            end
            if (can_fault) fault_high++;
            if (can_perm) perm_high++;
            if (can_fault && !can_perm) fault_low++;
            if (can_perm && !can_fault) perm_low++;
        endfunction

        // ====================================================================
        // North port
        // ====================================================================
        function automatic void walk_request_seen(input logic [63:0] request);
            logic [2:0]  entry;
            logic [34:0] key;
            entry = request[2:0];
            key   = page_key(request[10:3], request[37:11]);
            if (request[63]) begin
                if (!fence_expected) bench_error("fence request without a core reset");
                fence_expected    = 1'b0;
                fence_outstanding = 1'b1;
                return;
            end
            if (fence_expected || fence_outstanding) begin
                bench_error($sformatf("walk request %h before the fence was answered", request));
            end
            if (entry_busy[entry]) begin
                bench_error($sformatf("walk request %h reuses entry %0d before its response", request, entry));
            end
            entry_busy[entry] = 1'b1;
            if (!pending_of.exists(key) || pending_of[key] == 0) begin
                bench_error($sformatf("walk request for window %0d page %h, which no waiting store uses",
                                      key[34:27], key[26:0]));
            end
            walk_log.push_back(key);
        endfunction

        function automatic void walk_response_taken(input logic [2:0] entry, input bit fence,
                                                    input bit before_reset);
            if (before_reset) return;
            if (fence) fence_outstanding = 1'b0;
            else entry_busy[entry] = 1'b0;
        endfunction

        function automatic int walks_of(input logic [7:0] window, input logic [26:0] page);
            int count;
            count = 0;
            foreach (walk_log[i]) begin
                if (walk_log[i] == page_key(window, page)) count++;
            end
            return count;
        endfunction

        // ====================================================================
        // Queries
        // ====================================================================
        function automatic int pending_stores();
            int count;
            count = 0;
            for (int w = 0; w < 256; w++) count += window_queue[w].size();
            return count;
        endfunction

        function automatic bit quiet();
            return pending_stores() == 0 && statuses.size() == 0;
        endfunction

        // With every slot back, a store still waiting was dropped
        function automatic void settle();
            for (int w = 0; w < 256; w++) begin
                while (window_queue[w].size() > 0) begin
                    give_up(window_queue[w].pop_front(), "all slots returned without its put");
                end
            end
        endfunction

        // At the end of a run every store has left, or may have been dropped
        function automatic void final_check();
            for (int w = 0; w < 256; w++) begin
                while (window_queue[w].size() > 0) begin
                    give_up(window_queue[w].pop_front(), "never sent east");
                end
            end
            if (statuses.size() > 0) begin
                bench_error($sformatf("%0d status puts never sent east", statuses.size()));
            end
        endfunction

    endclass

endpackage
