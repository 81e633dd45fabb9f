// ============================================================================
// atu_deskew_control.sv: marker search and common pop of eight lanes
// ============================================================================

module atu_deskew_control #(
    parameter int TIMEOUT = 28
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic [7:0]   deskew_pop,
    input  logic [7:0]   deskew_valid,
    input  logic [7:0]   deskew_more,
    input  logic [7:0]   deskew_marker,
    input  logic [7:0]   deskew_bad,
    input  logic [511:0] deskew_data,
    input  logic [7:0]   deskew_flush,
    input  logic [7:0]   lane_up,
    output logic         row_load,
    output logic [1:0]   row_index,
    output logic         alignment_lost,
    output logic [7:0]   loss_count
);

    localparam int          TIMER_WIDTH = $clog2(TIMEOUT + 1);
    localparam logic [10:0] BLOCK_END   = 11'd1024;

    logic                   aligned;
    logic [7:0]             pop;
    logic [7:0]             lane_up_last;
    logic [7:0]             held;
    logic [7:0]             known;
    logic [7:0]             older;
    logic [7:0][10:0]       count;
    logic [7:0]             count_end;
    logic [7:0]             count_last;
    logic [TIMER_WIDTH-1:0] timer;
    logic [10:0]            position;

    logic [7:0]             popping;
    logic [7:0]             will_be_valid;
    logic [7:0][7:0]        head_sequence;
    logic [7:0][7:0]        held_sequence;
    logic [7:0]             head_good;
    logic [7:0]             hold;
    logic [7:0]             held_next;
    logic [7:0]             known_next;
    logic [7:0]             older_next;
    logic [7:0]             pop_next;
    logic [7:0][10:0]       count_next;
    logic                   flush_any;
    logic                   lane_fall;
    logic                   all_popping;
    logic                   marker_row;
    logic                   row_fault;
    logic                   agree;
    logic                   timeout;
    logic                   restart;
    logic                   lock;

    assign deskew_pop = pop;

    // ------------------------------------------------------------------------
    // Lane heads
    // ------------------------------------------------------------------------

    assign popping       = pop & deskew_valid;
    assign will_be_valid = deskew_valid & (~pop | deskew_more);
    assign flush_any     = |deskew_flush;
    assign lane_fall     = |(lane_up_last & ~lane_up);

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            head_sequence[i] = deskew_data[64*i+32 +: 8];
            head_good[i]     = deskew_valid[i] && deskew_marker[i] && !deskew_bad[i]
                            && (deskew_data[64*i+48 +: 3] == 3'(i));
        end
    end

    // ------------------------------------------------------------------------
    // Aligned rows and marker check
    // ------------------------------------------------------------------------

    // Position 0 of a block is its marker row, 1 to 1,024 its payload rows
    assign all_popping = &popping;
    assign marker_row  = (position == 11'd0);

    assign row_fault = (|popping && !all_popping)
                    || (all_popping && marker_row && !(&deskew_marker))
                    || (all_popping && !marker_row && (|deskew_marker));

    assign alignment_lost = aligned && (flush_any || lane_fall || row_fault);
    assign row_load       = aligned && all_popping && !marker_row && !alignment_lost;
    assign row_index      = position[1:0] - 2'd1;

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------

    // A held lane keeps its marker at the head, so the head sequences can be
    // compared directly, and a lane whose marker arrives this cycle already
    // counts. This saves a cycle of FIFO fill at the largest skew.
    always_comb begin
        agree = &lane_up && &(held | hold);
        for (int i = 1; i < 8; i++) begin
            if (head_sequence[i] != head_sequence[0]) begin
                agree = 1'b0;
            end
        end
    end

    assign timeout = (timer == TIMER_WIDTH'(TIMEOUT));
    assign restart = !aligned && (flush_any || lane_fall || (timeout && !agree));
    assign lock    = !aligned && agree && !flush_any && !lane_fall;

    // Older heads, registered and acted on one cycle late
    // A held lane has had its marker at the head since the cycle before, so
    // the sequences are taken from a register of the heads and the late
    // partition outputs stay off the subtraction.
    always_comb begin
        logic [7:0] distance;
        older_next = '0;
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                distance = held_sequence[j] - held_sequence[i];
                if (held[i] && held[j] && (distance != 8'd0) && !distance[7]) begin
                    older_next[i] = 1'b1;
                end
            end
        end
    end

    // The count's last two values are kept as flags, so the stop at a block
    // end does not wait for the count's increment.
    //
    // A searching lane pops blindly whenever its next head is sure to be
    // valid, because the registered pop cannot wait to inspect each word.
    // A marker popped this way gives the lane its block position, and the
    // lane then stops exactly at its next marker. Positions are also kept
    // while aligned, so a lane that stays in step needs no fresh search.
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            known_next[i] = known[i];
            count_next[i] = count[i];
            if (popping[i]) begin
                if (deskew_marker[i]) begin
                    known_next[i] = 1'b1;
                    count_next[i] = '0;
                end else if (count_end[i]) begin
                    known_next[i] = 1'b0;
                end else begin
                    count_next[i] = count[i] + 11'd1;
                end
            end else if (deskew_valid[i] && count_end[i] && !deskew_marker[i]) begin
                known_next[i] = 1'b0;
            end
            if (deskew_flush[i] || !lane_up[i]) begin
                known_next[i] = 1'b0;
            end

            hold[i] = !held[i] && !pop[i] && head_good[i];

            if (aligned || lock || restart) begin
                held_next[i] = 1'b0;
            end else begin
                held_next[i] = (held[i] && !older[i]) || hold[i];
            end

            if (aligned) begin
                pop_next[i] = &will_be_valid && !alignment_lost;
            end else if (lock) begin
                pop_next[i] = 1'b1;
            end else if (held_next[i]) begin
                pop_next[i] = 1'b0;
            end else if (popping[i]) begin
                pop_next[i] = deskew_more[i] && !(known_next[i] && !deskew_marker[i] && count_last[i]);
            end else begin
                pop_next[i] = deskew_valid[i] && !hold[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            aligned       <= 1'b0;
            pop           <= '0;
            lane_up_last  <= '0;
            held          <= '0;
            known         <= '0;
            older         <= '0;
            count         <= '0;
            count_end     <= '0;
            count_last    <= '0;
            held_sequence <= '0;
            timer         <= '0;
            position      <= '0;
        end else begin
            aligned       <= lock || (aligned && !alignment_lost);
            pop           <= pop_next;
            lane_up_last  <= lane_up;
            held          <= held_next;
            known         <= known_next;
            older         <= older_next;
            count         <= count_next;
            held_sequence <= head_sequence;
            for (int i = 0; i < 8; i++) begin
                count_end[i]  <= (count_next[i] == BLOCK_END);
                count_last[i] <= (count_next[i] == BLOCK_END - 11'd1);
            end

            if (aligned || restart || lock || !(|held)) begin
                timer <= '0;
            end else begin
                timer <= timer + TIMER_WIDTH'(1);
            end

            if (lock) begin
                position <= '0;
            end else if (aligned && all_popping && !alignment_lost) begin
                position <= (position == BLOCK_END) ? 11'd0 : position + 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Loss counter
    // ------------------------------------------------------------------------

    // Counted a cycle late, off the loss decision
    logic loss_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            loss_seen  <= 1'b0;
            loss_count <= '0;
        end else begin
            loss_seen <= alignment_lost;
            if (loss_seen && loss_count != 8'hFF) begin
                loss_count <= loss_count + 8'd1;
            end
        end
    end

endmodule
