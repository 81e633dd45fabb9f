// ============================================================================
// lane_read_side_junk.sv: lane word users fed junk while invalid
// ============================================================================

module lane_read_side_junk #(
    parameter bit VALID_ONLY = 1'b1
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [69:0] word,
    input  logic [69:0] junk,
    input  logic        pop,
    output logic        head_valid,
    output logic        head_more,
    output logic        head_marker,
    output logic        head_bad,
    output logic [63:0] head_data,
    output logic        flush,
    output logic [47:0] counts
);

    logic [69:0] used;

    // The control run takes junk in every cycle
    assign used = (VALID_ONLY && in_valid) ? word : junk;

    // Same connections as in atu_lane, in functional operation
    atu_lane_counters counters (
        .clk          (clk),
        .rst_n        (rst_n),
        .event_valid  (in_valid),
        .bip_error    (used[67]),
        .prbs_error   (used[68]),
        .lock_lost    (used[69]),
        .deskew_flush (flush),
        .counts       (counts)
    );

    atu_lane_deskew_fifo #(
        .DEPTH (30)
    ) fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .in_valid    (in_valid),
        .in_data     (used[63:0]),
        .in_marker   (used[64]),
        .in_bad      (used[65]),
        .in_training (used[66]),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_more   (head_more),
        .head_marker (head_marker),
        .head_bad    (head_bad),
        .head_data   (head_data),
        .flush       (flush)
    );

endmodule
