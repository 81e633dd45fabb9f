// ============================================================================
// atu_lane.sv: lane partition, line input to deskew port
// ============================================================================

module atu_lane #(
    parameter int DESKEW_DEPTH = 30
) (
    input  logic        lane_rclk,
    input  logic        lane_rst_n,
    input  logic [63:0] lane_data,
    input  logic        lane_valid,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        deskew_pop,
    output logic        deskew_valid,
    output logic        deskew_more,
    output logic        deskew_marker,
    output logic        deskew_bad,
    output logic [63:0] deskew_data,
    output logic        deskew_flush,
    output logic        lane_up,
    output logic [47:0] lane_counts,
    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int BUFFER_WIDTH = 70;

    // ------------------------------------------------------------------------
    // Test clock muxes
    // ------------------------------------------------------------------------

    logic lane_clock;
    logic core_clock;

    atu_clock_mux lane_clock_mux (
        .clk_func  (lane_rclk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (lane_clock)
    );

    atu_clock_mux core_clock_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clock)
    );

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    logic lane_side_rst_n;
    logic core_in_lane_rst_n;
    logic lane_in_core_rst_n;
    logic write_side_rst_n;
    logic read_side_rst_n;

    atu_reset_sync lane_reset_sync (
        .clk         (lane_clock),
        .async_rst_n (lane_rst_n),
        .rst_n       (lane_side_rst_n)
    );

    atu_reset_sync core_to_lane_reset_sync (
        .clk         (lane_clock),
        .async_rst_n (core_rst_n),
        .rst_n       (core_in_lane_rst_n)
    );

    atu_reset_sync lane_to_core_reset_sync (
        .clk         (core_clock),
        .async_rst_n (lane_rst_n),
        .rst_n       (lane_in_core_rst_n)
    );

    // Either reset clears both sides of the elastic buffer. The sides leave
    // reset a few cycles apart, and the 16-cycle minimum width lets each
    // side see the other's pointer back at zero before it runs.
    assign write_side_rst_n = lane_side_rst_n && core_in_lane_rst_n;
    assign read_side_rst_n  = core_rst_n && lane_in_core_rst_n;

    // ------------------------------------------------------------------------
    // Aligner
    // ------------------------------------------------------------------------

    logic [63:0] aligned_word;
    logic        aligned_valid;
    logic        aligned_marker;
    logic        aligned_good;
    logic        aligned_locked;
    logic        aligned_lock_lost;
    logic        lane_locked;

    atu_lane_aligner aligner (
        .clk            (lane_clock),
        .rst_n          (lane_side_rst_n),
        .lane_data      (lane_data),
        .lane_valid     (lane_valid),
        .word           (aligned_word),
        .word_valid     (aligned_valid),
        .word_marker    (aligned_marker),
        .word_good      (aligned_good),
        .word_locked    (aligned_locked),
        .word_lock_lost (aligned_lock_lost),
        .locked         (lane_locked)
    );

    // ------------------------------------------------------------------------
    // Descrambler and checks
    // ------------------------------------------------------------------------

    logic        checked_valid;
    logic [63:0] checked_data;
    logic        checked_marker;
    logic        checked_bad;
    logic        checked_training;
    logic        checked_bip_error;
    logic        checked_prbs_error;
    logic        checked_lock_lost;

    atu_lane_descrambler descrambler (
        .clk            (lane_clock),
        .rst_n          (lane_side_rst_n),
        .word           (aligned_word),
        .word_valid     (aligned_valid),
        .word_marker    (aligned_marker),
        .word_good      (aligned_good),
        .word_locked    (aligned_locked),
        .word_lock_lost (aligned_lock_lost),
        .out_valid      (checked_valid),
        .out_data       (checked_data),
        .out_marker     (checked_marker),
        .out_bad        (checked_bad),
        .out_training   (checked_training),
        .out_bip_error  (checked_bip_error),
        .out_prbs_error (checked_prbs_error),
        .out_lock_lost  (checked_lock_lost)
    );

    // ------------------------------------------------------------------------
    // Elastic buffer
    // ------------------------------------------------------------------------

    logic                    buffer_valid;
    logic [BUFFER_WIDTH-1:0] buffer_word;

    atu_lane_elastic_buffer #(
        .WIDTH (BUFFER_WIDTH)
    ) elastic_buffer (
        .write_clk    (lane_clock),
        .write_rst_n  (write_side_rst_n),
        .write_enable (checked_valid),
        .write_data   ({checked_lock_lost, checked_prbs_error, checked_bip_error,
                        checked_training, checked_bad, checked_marker, checked_data}),
        .read_clk     (core_clock),
        .read_rst_n   (read_side_rst_n),
        .read_valid   (buffer_valid),
        .read_data    (buffer_word),
        .scan_en      (scan_en)
    );

    // ------------------------------------------------------------------------
    // Error counters
    // ------------------------------------------------------------------------

    // Cleared by the core reset alone, so a lane reset keeps the counts
    atu_lane_counters counters (
        .clk          (core_clock),
        .rst_n        (core_rst_n),
        .event_valid  (buffer_valid),
        .bip_error    (buffer_word[67]),
        .prbs_error   (buffer_word[68]),
        .lock_lost    (buffer_word[69]),
        .deskew_flush (deskew_flush),
        .counts       (lane_counts)
    );

    // ------------------------------------------------------------------------
    // Deskew FIFO
    // ------------------------------------------------------------------------

    atu_lane_deskew_fifo #(
        .DEPTH (DESKEW_DEPTH)
    ) deskew_fifo (
        .clk         (core_clock),
        .rst_n       (read_side_rst_n),
        .scan_en     (scan_en),
        .in_valid    (buffer_valid),
        .in_data     (buffer_word[63:0]),
        .in_marker   (buffer_word[64]),
        .in_bad      (buffer_word[65]),
        .in_training (buffer_word[66]),
        .pop         (deskew_pop),
        .head_valid  (deskew_valid),
        .head_more   (deskew_more),
        .head_marker (deskew_marker),
        .head_bad    (deskew_bad),
        .head_data   (deskew_data),
        .flush       (deskew_flush)
    );

    // ------------------------------------------------------------------------
    // Lane status
    // ------------------------------------------------------------------------

    logic lane_locked_sync;

    atu_sync2 #(
        .WIDTH (1)
    ) lock_sync (
        .clk (core_clock),
        .d   (lane_locked),
        .q   (lane_locked_sync)
    );

    always_ff @(posedge core_clock) begin
        if (!read_side_rst_n) begin
            lane_up <= 1'b0;
        end else begin
            lane_up <= lane_locked_sync;
        end
    end

    // Chains are stitched at synthesis
    assign scan_out = 2'b00;

endmodule
