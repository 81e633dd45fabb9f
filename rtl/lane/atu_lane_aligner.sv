// ============================================================================
// atu_lane_aligner.sv: marker search, lock and word alignment
// ============================================================================

module atu_lane_aligner (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] lane_data,
    input  logic        lane_valid,
    output logic [63:0] word,
    output logic        word_valid,
    output logic        word_marker,
    output logic        word_good,
    output logic        word_locked,
    output logic        word_lock_lost,
    output logic        locked
);

    localparam logic [31:0] MARKER_PATTERN = 32'h9C5E_B3A7;
    localparam logic [10:0] LAST_PAYLOAD   = 11'd1024;
    localparam logic [1:0]  MAX_BAD        = 2'd3;

    typedef enum logic [1:0] {
        SEARCH    = 2'd0,
        CANDIDATE = 2'd1,
        LOCKED    = 2'd2
    } align_state_t;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic [63:0] capture_data;
    logic        capture_valid;
    logic [63:0] input_data;
    logic        input_valid;

    // The PHY changes lane_data up to 350 ps after the rising edge at the
    // port, while the lane tree delays the edge at these flops by about
    // 300 ps. The falling edge samples the middle of the data eye, and the
    // next rising edge retimes it with no logic between.
    always_ff @(negedge clk) begin
        capture_data  <= lane_data;
        capture_valid <= lane_valid;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_data  <= '0;
            input_valid <= 1'b0;
        end else begin
            input_data  <= capture_data;
            input_valid <= capture_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Marker compare at all 64 offsets
    // ------------------------------------------------------------------------

    logic [63:0]  search_word;
    logic [63:0]  search_match;
    logic         search_valid;
    logic [127:0] search_window;
    logic [63:0]  offset_match;

    // Window of the two latest valid words, the earlier one in the low half
    assign search_window = {input_data, search_word};

    always_comb begin
        for (int k = 0; k < 64; k++) begin
            offset_match[k] = (search_window[k +: 32] == MARKER_PATTERN)
                            && (search_window[k + 52 +: 12] == 12'h000);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            search_word  <= '0;
            search_match <= '0;
            search_valid <= 1'b0;
        end else begin
            search_match <= offset_match;
            search_valid <= input_valid;
            if (input_valid) begin
                search_word <= input_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Offset encode and check at the held offset
    // ------------------------------------------------------------------------

    logic [5:0]  offset;
    logic [5:0]  match_offset;
    logic [63:0] decode_word;
    logic        decode_valid;
    logic        decode_any;
    logic [5:0]  decode_offset;
    logic        decode_at_offset;

    // The marker cannot match at two offsets of one window, so an OR
    // encoder is exact. Two chance matches give a wrong candidate, which
    // then fails its check one block later.
    always_comb begin
        for (int b = 0; b < 6; b++) begin
            match_offset[b] = 1'b0;
            for (int k = 0; k < 64; k++) begin
                if (k[b]) begin
                    match_offset[b] = match_offset[b] | search_match[k];
                end
            end
        end
    end

    // The held offset changes only at a marker, and the next check is a
    // block later, so decode_at_offset may lag it by a few words.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            decode_word      <= '0;
            decode_valid     <= 1'b0;
            decode_any       <= 1'b0;
            decode_offset    <= '0;
            decode_at_offset <= 1'b0;
        end else begin
            decode_word      <= search_word;
            decode_valid     <= search_valid;
            decode_any       <= |search_match;
            decode_offset    <= match_offset;
            decode_at_offset <= search_match[offset];
        end
    end

    // ------------------------------------------------------------------------
    // Lock state machine
    // ------------------------------------------------------------------------

    align_state_t state;
    align_state_t state_next;
    logic [10:0]  payload_count;
    logic [10:0]  payload_count_next;
    logic [1:0]   bad_count;
    logic [1:0]   bad_count_next;
    logic [5:0]   offset_next;
    logic         marker_slot;
    logic         frame_marker_next;
    logic         frame_good_next;
    logic         frame_locked_next;
    logic         frame_lost_next;

    assign marker_slot = (payload_count == LAST_PAYLOAD);

    always_comb begin
        state_next         = state;
        offset_next        = offset;
        payload_count_next = payload_count;
        bad_count_next     = bad_count;
        frame_marker_next  = 1'b0;
        frame_good_next    = 1'b0;
        frame_locked_next  = 1'b0;
        frame_lost_next    = 1'b0;

        if (decode_valid) begin
            payload_count_next = payload_count + 11'd1;
            case (state)
                SEARCH: begin
                    payload_count_next = '0;
                    if (decode_any) begin
                        state_next        = CANDIDATE;
                        offset_next       = decode_offset;
                        frame_marker_next = 1'b1;
                        frame_good_next   = 1'b1;
                    end
                end

                CANDIDATE: begin
                    if (marker_slot) begin
                        payload_count_next = '0;
                        if (decode_at_offset) begin
                            state_next        = LOCKED;
                            bad_count_next    = '0;
                            frame_marker_next = 1'b1;
                            frame_good_next   = 1'b1;
                            frame_locked_next = 1'b1;
                        end else if (decode_any) begin
                            offset_next       = decode_offset;
                            frame_marker_next = 1'b1;
                            frame_good_next   = 1'b1;
                        end else begin
                            state_next = SEARCH;
                        end
                    end
                end

                LOCKED: begin
                    frame_locked_next = 1'b1;
                    if (marker_slot) begin
                        payload_count_next = '0;
                        frame_marker_next  = 1'b1;
                        if (decode_at_offset) begin
                            bad_count_next  = '0;
                            frame_good_next = 1'b1;
                        end else if (bad_count == MAX_BAD) begin
                            state_next      = SEARCH;
                            frame_lost_next = 1'b1;
                        end else begin
                            bad_count_next = bad_count + 2'd1;
                        end
                    end
                end

                default: begin
                    state_next = SEARCH;
                end
            endcase
        end
    end

    logic [63:0] frame_word;
    logic        frame_valid;
    logic        frame_marker;
    logic        frame_good;
    logic        frame_locked;
    logic        frame_lost;

    // locked has a flop of its own, free of decode logic, because it
    // crosses to the core clock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= SEARCH;
            locked        <= 1'b0;
            offset        <= '0;
            payload_count <= '0;
            bad_count     <= '0;
            frame_word    <= '0;
            frame_valid   <= 1'b0;
            frame_marker  <= 1'b0;
            frame_good    <= 1'b0;
            frame_locked  <= 1'b0;
            frame_lost    <= 1'b0;
        end else begin
            state         <= state_next;
            locked        <= (state_next == LOCKED);
            offset        <= offset_next;
            payload_count <= payload_count_next;
            bad_count     <= bad_count_next;
            frame_word    <= decode_word;
            frame_valid   <= decode_valid;
            frame_marker  <= frame_marker_next;
            frame_good    <= frame_good_next;
            frame_locked  <= frame_locked_next;
            frame_lost    <= frame_lost_next;
        end
    end

    // ------------------------------------------------------------------------
    // Barrel shifter
    // ------------------------------------------------------------------------

    logic [63:0]  frame_previous;
    logic [127:0] frame_window;

    assign frame_window = {frame_word, frame_previous};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_previous <= '0;
            word           <= '0;
            word_valid     <= 1'b0;
            word_marker    <= 1'b0;
            word_good      <= 1'b0;
            word_locked    <= 1'b0;
            word_lock_lost <= 1'b0;
        end else begin
            if (frame_valid) begin
                frame_previous <= frame_word;
            end
            word           <= frame_window[7'(offset) +: 64];
            word_valid     <= frame_valid;
            word_marker    <= frame_marker;
            word_good      <= frame_good;
            word_locked    <= frame_locked;
            word_lock_lost <= frame_lost;
        end
    end

endmodule
