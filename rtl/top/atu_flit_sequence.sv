// ============================================================================
// atu_flit_sequence.sv: start flit, sequence check and flit verdict
// ============================================================================

module atu_flit_sequence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        header_load,
    input  logic [2:0]  header_type,
    input  logic [7:0]  header_sequence,
    input  logic [2:0]  header_slots,
    input  logic        check_valid,
    input  logic        check_abort,
    input  logic        crc_good,
    input  logic        link_up,
    output logic        open_ready,
    output logic        open_grant,
    output logic        flit_accept,
    output logic        flit_discard,
    output logic        lost_flush,
    output logic [9:0]  slot_credit,
    output logic [15:0] crc_errors,
    output logic [15:0] sequence_gaps
);

    localparam logic [2:0] TYPE_IDLE   = 3'd0;
    localparam logic [2:0] TYPE_STORE  = 3'd1;
    localparam logic [2:0] TYPE_STATUS = 3'd4;
    localparam logic [2:0] TYPE_START  = 3'd5;

    // Cycles for which the block stays closed after a lost start flit: longer
    // than a flit takes from the host's decision to its verdict, so that every
    // flit sent before the host saw the ready bit fall is discarded while
    // closed (Ceibo-ATU interface reference, section 5.1)
    localparam int REOPEN_CYCLES = 64;

    logic [2:0] flit_type;
    logic [7:0] flit_sequence;
    logic [2:0] slot_valid;
    logic       started;
    logic [7:0] expected_sequence;

    logic [7:0] distance;
    logic [1:0] unused_slots;
    logic [9:0] return_next;
    logic [9:0] flit_return;
    logic       flit_gap;

    logic       crc_error;
    logic       start_now;
    logic       checked;
    logic       gap_now;
    logic       open_start;
    logic       open_next;
    logic       start_lost;
    logic       lost_seen;
    logic [6:0] reopen_timer;

    // ------------------------------------------------------------------------
    // Header of the flit under check
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_type     <= '0;
            flit_sequence <= '0;
            slot_valid    <= '0;
        end else if (header_load) begin
            flit_type     <= header_type;
            flit_sequence <= header_sequence;
            slot_valid    <= header_slots;
        end
    end

    // ------------------------------------------------------------------------
    // Returned slots, ahead of the verdict
    // ------------------------------------------------------------------------

    // Header and expected number settle at least two edges before the CRC
    // verdict of their flit, so the slot sum is registered early to keep it
    // off the verdict path.
    always_comb begin
        distance = flit_sequence - expected_sequence;
        case (flit_type)
            TYPE_IDLE,
            TYPE_START:  unused_slots = 2'd0;
            TYPE_STORE:  unused_slots = 2'd3 - 2'(slot_valid[0]) - 2'(slot_valid[1]) - 2'(slot_valid[2]);
            TYPE_STATUS: unused_slots = 2'd2;
            default:     unused_slots = 2'd3;
        endcase
        return_next = 10'(unused_slots) + 10'(distance) + {1'b0, distance, 1'b0};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_return <= '0;
            flit_gap    <= 1'b0;
        end else begin
            flit_return <= return_next;
            flit_gap    <= (distance != 8'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    assign crc_error = check_valid && !crc_good;
    assign start_now = check_valid && crc_good && open_start && !started && (flit_type == TYPE_START);
    assign checked   = check_valid && crc_good && started && (flit_type != TYPE_START);
    assign gap_now   = checked && flit_gap;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flit_accept       <= 1'b0;
            flit_discard      <= 1'b0;
            lost_flush        <= 1'b0;
            slot_credit       <= '0;
            started           <= 1'b0;
            expected_sequence <= '0;
        end else begin
            flit_accept  <= check_valid && crc_good && (started || (open_start && flit_type == TYPE_START));
            flit_discard <= check_abort
                         || (check_valid && !(crc_good && (started || (open_start && flit_type == TYPE_START))));
            lost_flush   <= (crc_error && started) || gap_now;
            slot_credit  <= checked ? flit_return : 10'd0;

            if (start_now) begin
                started           <= 1'b1;
                expected_sequence <= '0;
            end else if (checked) begin
                expected_sequence <= flit_sequence + ((flit_type == TYPE_IDLE) ? 8'd0 : 8'd1);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Open for a start flit
    // ------------------------------------------------------------------------

    // While the block waits for its start flit, any sign that the flit may
    // have been lost closes it: a flit with a bad CRC, a flit cut by a loss
    // of alignment, the loss of the link's alignment itself, or a non-idle
    // flit other than a start flit. The sign is registered first, which is
    // safe because verdicts come at least four cycles apart.
    assign start_lost = open_start && !started
                     && (crc_error || check_abort || !link_up
                         || (check_valid && flit_type != TYPE_IDLE && flit_type != TYPE_START));

    // The block opens once the link has loaded an aligned row and the closed
    // time has run out, and stays open from its start flit to the next core
    // reset.
    always_comb begin
        open_next = open_start;
        if (open_start) begin
            if (lost_seen && !started) open_next = 1'b0;
        end else if (reopen_timer == '0 && link_up) begin
            open_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lost_seen    <= 1'b0;
            reopen_timer <= '0;
        end else begin
            lost_seen <= start_lost;
            if (open_start && lost_seen && !started) begin
                reopen_timer <= 7'(REOPEN_CYCLES - 1);
            end else if (!open_start && reopen_timer != '0) begin
                reopen_timer <= reopen_timer - 7'd1;
            end
        end
    end

    // The ready bit by the host_credit pins and the east port's grant count
    // take copies of the open state, because both lie far from the sequence
    // check. The copies are kept apart in synthesis, which would otherwise
    // merge them with the check's own register.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_start <= 1'b0;
            open_ready <= 1'b0;
            open_grant <= 1'b0;
        end else begin
            open_start <= open_next;
            open_ready <= open_next;
            open_grant <= open_next;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            crc_errors    <= '0;
            sequence_gaps <= '0;
        end else begin
            if (crc_error && crc_errors != 16'hFFFF) begin
                crc_errors <= crc_errors + 16'd1;
            end
            if (gap_now && sequence_gaps != 16'hFFFF) begin
                sequence_gaps <= sequence_gaps + 16'd1;
            end
        end
    end

endmodule
