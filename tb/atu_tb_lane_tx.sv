// ============================================================================
// atu_tb_lane_tx.sv: one lane transmitter and PHY word slicer
// ============================================================================

module atu_tb_lane_tx #(
    parameter int LANE = 0
) (
    input  logic        lane_rclk,
    output logic [63:0] lane_data,
    output logic        lane_valid
);

    timeunit 1ns;
    timeprecision 1ps;

    import atu_tb_pkg::*;

    longint      edge_count;
    longint      pauses;
    longint      paused_word;
    longint      held_word;
    int          hold_left;
    longint      last_word;
    longint      completed_word;
    logic [63:0] scrambler_history;
    logic [63:0] prbs_history;
    logic [63:0] bip_sum;
    logic [63:0] last_line;

    initial begin
        edge_count        = 0;
        pauses            = 0;
        paused_word       = -1;
        held_word         = -1;
        hold_left         = 0;
        last_word         = -1;
        completed_word    = -1;
        scrambler_history = mix64(64'(LANE) + 64'h100);
        prbs_history      = mix64(64'(LANE) + 64'h200) | 64'h1;
        bip_sum           = '0;
        last_line         = '0;
        lane_data         = '0;
        lane_valid        = 1'b0;
    end

    // ========================================================================
    // Next line word of the transmit stream
    // ========================================================================
    function automatic logic [63:0] next_line(input longint word);
        int          index;
        logic [63:0] line;
        logic [7:0]  bip;

        // Words before the stream starts are training payload
        if (word < stream_start) begin
            line = prbs_word(prbs_history);
            prbs_history = line;
            scrambler_history = line;
            bip_sum ^= line;
            return line;
        end

        if (word >= rows_made) begin
            bench_error($sformatf("lane %0d transmitter ran ahead of the stream at word %0d", LANE, word));
        end
        index = int'(word % RING_ROWS);

        case (ring_kind[index])
            ROW_MARKER: begin
                bip = bip_fold(bip_sum);
                if (bip_flip.exists(lane_key(word, LANE))) bip ^= bip_flip[lane_key(word, LANE)];
                line = marker_word(ring_sequence[index], bip, 3'(LANE), ring_row[index][0]);
                bip_sum = line;
            end
            ROW_TRAINING: begin
                line = prbs_word(prbs_history);
                prbs_history = line;
                scrambler_history = line;
                bip_sum ^= line;
            end
            default: begin
                line = scramble_word(ring_row[index][64*LANE +: 64], scrambler_history);
                scrambler_history = line;
                bip_sum ^= line;
            end
        endcase
        return line;
    endfunction

    // ========================================================================
    // Pins
    // ========================================================================
    always @(posedge lane_rclk) begin
        longint      word;
        logic [63:0] line;
        int          offset;
        int          index;

        // The word driven at the last edge is taken by the pins now
        if (completed_word >= stream_start && completed_word < rows_made) begin
            index = int'(completed_word % RING_ROWS);
            if (ring_kind[index] == ROW_DATA && ring_row_slot[index] == 3) begin
                row3_entry[ring_flit[index] % FLIT_RING][LANE] = edge_count;
            end
        end
        completed_word = -1;

        word = stream_start + edge_count - longint'(lane_skew[LANE]) - pauses;
        edge_count++;

        // A hold on this lane alone delivers nothing for the given cycles
        if (hold_left == 0 && held_word != word && lane_hold.exists(lane_key(word, LANE))) begin
            held_word = word;
            hold_left = lane_hold[lane_key(word, LANE)];
        end

        if (hold_left > 0) begin
            hold_left--;
            pauses++;
            lane_valid <= 1'b0;
        end else if (pause_before.exists(word) && paused_word != word) begin
            paused_word = word;
            pauses++;
            lane_valid <= 1'b0;
        end else begin
            line = next_line(word);
            if (line_flip.exists(lane_key(word, LANE))) line ^= line_flip[lane_key(word, LANE)];

            // Bit offset: the pin word starts with the upper bits of the last word
            offset = lane_bit_offset[LANE];
            if (offset == 0) begin
                lane_data <= line;
                completed_word = word;
            end else begin
                lane_data <= 64'({line, last_line} >> (64 - offset));
                completed_word = last_word;
            end
            last_line  = line;
            last_word  = word;
            lane_sent_word[LANE] = word;
            lane_valid <= 1'b1;
        end
    end

endmodule
