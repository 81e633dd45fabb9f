// ============================================================================
// atu_front.sv: lane deskew, merge, flit checks and host credits
// ============================================================================

module atu_front (
    input  logic         clk,
    input  logic         rst_n,

    // Partition deskew ports
    output logic [7:0]   deskew_pop,
    input  logic [7:0]   deskew_valid,
    input  logic [7:0]   deskew_more,
    input  logic [7:0]   deskew_marker,
    input  logic [7:0]   deskew_bad,
    input  logic [511:0] deskew_data,
    input  logic [7:0]   deskew_flush,
    input  logic [7:0]   lane_up,

    // Flits to the translation core
    output logic         flit_row0_valid,
    output logic [511:0] flit_row0,
    output logic         flit_line_valid,
    output logic [1:0]   flit_line_index,
    output logic [511:0] flit_line,
    output logic         flit_accept,
    output logic         flit_discard,
    output logic         lost_flush,
    output logic [39:0]  front_counts,
    input  logic [1:0]   slot_return,

    // Host credit return, and the start of the east port's grant count
    output logic [15:0]  host_credit,
    output logic         grant_open
);

    // Kept equal to the partition parameter of the same name
    localparam int DESKEW_DEPTH = 30;

    // Skew tolerance of DESKEW_DEPTH less 4 lane words at 9 core cycles per
    // 8 lane words, plus one cycle for a lane clock 300 ppm slow
    localparam int DESKEW_TIMEOUT = (DESKEW_DEPTH - 4) * 9 / 8 + 1;

    logic         row_load;
    logic [1:0]   row_index;
    logic         alignment_lost;
    logic [7:0]   loss_count;
    logic [511:0] merge_row;
    logic         merge_valid;
    logic [1:0]   merge_index;
    logic         merge_abort;
    logic         check_valid;
    logic         check_abort;
    logic         crc_good;
    logic [9:0]   slot_credit;
    logic [15:0]  crc_errors;
    logic [15:0]  sequence_gaps;
    logic         link_up;
    logic         open_ready;

    // ------------------------------------------------------------------------
    // Deskew and merge
    // ------------------------------------------------------------------------

    atu_deskew_control #(
        .TIMEOUT (DESKEW_TIMEOUT)
    ) u_deskew (
        .clk            (clk),
        .rst_n          (rst_n),
        .deskew_pop     (deskew_pop),
        .deskew_valid   (deskew_valid),
        .deskew_more    (deskew_more),
        .deskew_marker  (deskew_marker),
        .deskew_bad     (deskew_bad),
        .deskew_data    (deskew_data),
        .deskew_flush   (deskew_flush),
        .lane_up        (lane_up),
        .row_load       (row_load),
        .row_index      (row_index),
        .alignment_lost (alignment_lost),
        .loss_count     (loss_count)
    );

    atu_merge u_merge (
        .clk             (clk),
        .rst_n           (rst_n),
        .lane_words      (deskew_data),
        .row_load        (row_load),
        .row_index       (row_index),
        .alignment_lost  (alignment_lost),
        .merge_row       (merge_row),
        .merge_valid     (merge_valid),
        .merge_index     (merge_index),
        .merge_abort     (merge_abort),
        .flit_row0_valid (flit_row0_valid),
        .flit_line_valid (flit_line_valid),
        .flit_line_index (flit_line_index)
    );

    assign flit_row0 = merge_row;
    assign flit_line = merge_row;

    // The link is up from its first aligned row to its next loss of
    // alignment
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            link_up <= 1'b0;
        end else begin
            link_up <= (link_up || row_load) && !alignment_lost;
        end
    end

    // ------------------------------------------------------------------------
    // Flit checks
    // ------------------------------------------------------------------------

    atu_flit_crc u_crc (
        .clk         (clk),
        .rst_n       (rst_n),
        .merge_row   (merge_row),
        .merge_valid (merge_valid),
        .merge_index (merge_index),
        .merge_abort (merge_abort),
        .check_valid (check_valid),
        .check_abort (check_abort),
        .crc_good    (crc_good)
    );

    atu_flit_sequence u_sequence (
        .clk             (clk),
        .rst_n           (rst_n),
        .header_load     (merge_valid && merge_index == 2'd0),
        .header_type     (merge_row[2:0]),
        .header_sequence (merge_row[15:8]),
        .header_slots    (merge_row[18:16]),
        .check_valid     (check_valid),
        .check_abort     (check_abort),
        .crc_good        (crc_good),
        .link_up         (link_up),
        .open_ready      (open_ready),
        .open_grant      (grant_open),
        .flit_accept     (flit_accept),
        .flit_discard    (flit_discard),
        .lost_flush      (lost_flush),
        .slot_credit     (slot_credit),
        .crc_errors      (crc_errors),
        .sequence_gaps   (sequence_gaps)
    );

    assign front_counts = {loss_count, sequence_gaps, crc_errors};

    // ------------------------------------------------------------------------
    // Host credits
    // ------------------------------------------------------------------------

    atu_host_credit u_host_credit (
        .clk          (clk),
        .rst_n        (rst_n),
        .front_return (slot_credit),
        .slot_return  (slot_return),
        .open_ready   (open_ready),
        .host_credit  (host_credit)
    );

endmodule
