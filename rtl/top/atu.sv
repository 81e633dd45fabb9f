// ============================================================================
// atu.sv: Ceibo-ATU top level
// ============================================================================

module atu (
    input  logic [7:0]   lane_rclk,
    input  logic [7:0]   lane_rst_n,
    input  logic [511:0] lane_data,
    input  logic [7:0]   lane_valid,
    output logic [15:0]  host_credit,
    output logic         put_valid,
    output logic [95:0]  put_header,
    output logic [511:0] put_line,
    input  logic         put_credit,
    output logic         walk_req_valid,
    output logic [63:0]  walk_req,
    input  logic         walk_req_ready,
    input  logic         walk_rsp_valid,
    input  logic [127:0] walk_rsp,
    output logic         walk_rsp_ready,
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_clk,
    input  logic         scan_mode,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [23:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [23:0]  scan_out
);

    logic         core_clock;
    logic         core_reset_n;
    logic [7:0]   partition_reset_n;
    logic         front_reset_n;
    logic         xlate_reset_n;
    logic         lookup_reset_n;

    logic [7:0]   deskew_pop;
    logic [7:0]   deskew_valid;
    logic [7:0]   deskew_more;
    logic [7:0]   deskew_marker;
    logic [7:0]   deskew_bad;
    logic [511:0] deskew_data;
    logic [7:0]   deskew_flush;
    logic [7:0]   lane_up;
    logic [383:0] lane_counts;

    logic         flit_row0_valid;
    logic [511:0] flit_row0;
    logic         flit_line_valid;
    logic [1:0]   flit_line_index;
    logic [511:0] flit_line;
    logic         flit_accept;
    logic         grant_open;
    logic         flit_discard;
    logic         lost_flush;
    logic [39:0]  front_counts;
    logic [1:0]   slot_return;
    logic         lane_scan_clock;

    // ------------------------------------------------------------------------
    // Core clock and reset
    // ------------------------------------------------------------------------

    atu_clock_mux u_core_clock_mux (
        .clk_func  (core_clk),
        .clk_scan  (scan_clk),
        .scan_mode (scan_mode),
        .clk_out   (core_clock)
    );

    atu_reset_sync u_core_reset_sync (
        .clk         (core_clock),
        .async_rst_n (core_rst_n),
        .rst_n       (core_reset_n)
    );

    // One registered copy per partition and per top block, so every part of
    // the core domain leaves reset on the same edge. The copies are kept
    // apart in synthesis, because one merged flop would drive every reset
    // of the core domain. The cache state has a copy of its own.
    (* keep *)
    always_ff @(posedge core_clock) begin
        if (!core_reset_n) begin
            partition_reset_n <= '0;
            front_reset_n     <= 1'b0;
            xlate_reset_n     <= 1'b0;
            lookup_reset_n    <= 1'b0;
        end else begin
            partition_reset_n <= '1;
            front_reset_n     <= 1'b1;
            xlate_reset_n     <= 1'b1;
            lookup_reset_n    <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Lane partitions
    // ------------------------------------------------------------------------

    // Each partition's scan_clk pin takes the core clock after the top's
    // test clock mux, which in shift mode is scan_clk, so that the
    // partitions' registers are clocked through the same balanced tree as
    // the top's in both modes. Fed from the scan_clk port, they were
    // clocked up to 470 ps ahead of the top's registers in shift mode, and
    // every path from a partition into the top missed hold. scan_mode
    // holds the pins low in the functional mode, where the partitions do
    // not select them.
    assign lane_scan_clock = core_clock & scan_mode;

    atu_lane u_lane_0 (
        .lane_rclk     (lane_rclk[0]),
        .lane_rst_n    (lane_rst_n[0]),
        .lane_data     (lane_data[63:0]),
        .lane_valid    (lane_valid[0]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[0]),
        .deskew_pop    (deskew_pop[0]),
        .deskew_valid  (deskew_valid[0]),
        .deskew_more   (deskew_more[0]),
        .deskew_marker (deskew_marker[0]),
        .deskew_bad    (deskew_bad[0]),
        .deskew_data   (deskew_data[63:0]),
        .deskew_flush  (deskew_flush[0]),
        .lane_up       (lane_up[0]),
        .lane_counts   (lane_counts[47:0]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    atu_lane u_lane_1 (
        .lane_rclk     (lane_rclk[1]),
        .lane_rst_n    (lane_rst_n[1]),
        .lane_data     (lane_data[127:64]),
        .lane_valid    (lane_valid[1]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[1]),
        .deskew_pop    (deskew_pop[1]),
        .deskew_valid  (deskew_valid[1]),
        .deskew_more   (deskew_more[1]),
        .deskew_marker (deskew_marker[1]),
        .deskew_bad    (deskew_bad[1]),
        .deskew_data   (deskew_data[127:64]),
        .deskew_flush  (deskew_flush[1]),
        .lane_up       (lane_up[1]),
        .lane_counts   (lane_counts[95:48]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    atu_lane u_lane_2 (
        .lane_rclk     (lane_rclk[2]),
        .lane_rst_n    (lane_rst_n[2]),
        .lane_data     (lane_data[191:128]),
        .lane_valid    (lane_valid[2]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[2]),
        .deskew_pop    (deskew_pop[2]),
        .deskew_valid  (deskew_valid[2]),
        .deskew_more   (deskew_more[2]),
        .deskew_marker (deskew_marker[2]),
        .deskew_bad    (deskew_bad[2]),
        .deskew_data   (deskew_data[191:128]),
        .deskew_flush  (deskew_flush[2]),
        .lane_up       (lane_up[2]),
        .lane_counts   (lane_counts[143:96]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    atu_lane u_lane_3 (
        .lane_rclk     (lane_rclk[3]),
        .lane_rst_n    (lane_rst_n[3]),
        .lane_data     (lane_data[255:192]),
        .lane_valid    (lane_valid[3]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[3]),
        .deskew_pop    (deskew_pop[3]),
        .deskew_valid  (deskew_valid[3]),
        .deskew_more   (deskew_more[3]),
        .deskew_marker (deskew_marker[3]),
        .deskew_bad    (deskew_bad[3]),
        .deskew_data   (deskew_data[255:192]),
        .deskew_flush  (deskew_flush[3]),
        .lane_up       (lane_up[3]),
        .lane_counts   (lane_counts[191:144]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    atu_lane u_lane_4 (
        .lane_rclk     (lane_rclk[4]),
        .lane_rst_n    (lane_rst_n[4]),
        .lane_data     (lane_data[319:256]),
        .lane_valid    (lane_valid[4]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[4]),
        .deskew_pop    (deskew_pop[4]),
        .deskew_valid  (deskew_valid[4]),
        .deskew_more   (deskew_more[4]),
        .deskew_marker (deskew_marker[4]),
        .deskew_bad    (deskew_bad[4]),
        .deskew_data   (deskew_data[319:256]),
        .deskew_flush  (deskew_flush[4]),
        .lane_up       (lane_up[4]),
        .lane_counts   (lane_counts[239:192]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8])
    );

    atu_lane u_lane_5 (
        .lane_rclk     (lane_rclk[5]),
        .lane_rst_n    (lane_rst_n[5]),
        .lane_data     (lane_data[383:320]),
        .lane_valid    (lane_valid[5]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[5]),
        .deskew_pop    (deskew_pop[5]),
        .deskew_valid  (deskew_valid[5]),
        .deskew_more   (deskew_more[5]),
        .deskew_marker (deskew_marker[5]),
        .deskew_bad    (deskew_bad[5]),
        .deskew_data   (deskew_data[383:320]),
        .deskew_flush  (deskew_flush[5]),
        .lane_up       (lane_up[5]),
        .lane_counts   (lane_counts[287:240]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:10]),
        .scan_out      (scan_out[11:10])
    );

    atu_lane u_lane_6 (
        .lane_rclk     (lane_rclk[6]),
        .lane_rst_n    (lane_rst_n[6]),
        .lane_data     (lane_data[447:384]),
        .lane_valid    (lane_valid[6]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[6]),
        .deskew_pop    (deskew_pop[6]),
        .deskew_valid  (deskew_valid[6]),
        .deskew_more   (deskew_more[6]),
        .deskew_marker (deskew_marker[6]),
        .deskew_bad    (deskew_bad[6]),
        .deskew_data   (deskew_data[447:384]),
        .deskew_flush  (deskew_flush[6]),
        .lane_up       (lane_up[6]),
        .lane_counts   (lane_counts[335:288]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:12]),
        .scan_out      (scan_out[13:12])
    );

    atu_lane u_lane_7 (
        .lane_rclk     (lane_rclk[7]),
        .lane_rst_n    (lane_rst_n[7]),
        .lane_data     (lane_data[511:448]),
        .lane_valid    (lane_valid[7]),
        .core_clk      (core_clock),
        .core_rst_n    (partition_reset_n[7]),
        .deskew_pop    (deskew_pop[7]),
        .deskew_valid  (deskew_valid[7]),
        .deskew_more   (deskew_more[7]),
        .deskew_marker (deskew_marker[7]),
        .deskew_bad    (deskew_bad[7]),
        .deskew_data   (deskew_data[511:448]),
        .deskew_flush  (deskew_flush[7]),
        .lane_up       (lane_up[7]),
        .lane_counts   (lane_counts[383:336]),
        .scan_clk      (lane_scan_clock),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:14]),
        .scan_out      (scan_out[15:14])
    );

    // ------------------------------------------------------------------------
    // Top scan chains
    // ------------------------------------------------------------------------

    // Chains 16 to 23 are stitched by the flow
    assign scan_out[23:16] = '0;

    // ------------------------------------------------------------------------
    // Link front
    // ------------------------------------------------------------------------

    atu_front u_front (
        .clk             (core_clock),
        .rst_n           (front_reset_n),
        .deskew_pop      (deskew_pop),
        .deskew_valid    (deskew_valid),
        .deskew_more     (deskew_more),
        .deskew_marker   (deskew_marker),
        .deskew_bad      (deskew_bad),
        .deskew_data     (deskew_data),
        .deskew_flush    (deskew_flush),
        .lane_up         (lane_up),
        .flit_row0_valid (flit_row0_valid),
        .flit_row0       (flit_row0),
        .flit_line_valid (flit_line_valid),
        .flit_line_index (flit_line_index),
        .flit_line       (flit_line),
        .flit_accept     (flit_accept),
        .flit_discard    (flit_discard),
        .lost_flush      (lost_flush),
        .front_counts    (front_counts),
        .slot_return     (slot_return),
        .host_credit     (host_credit),
        .grant_open      (grant_open)
    );

    // ------------------------------------------------------------------------
    // Translation core
    // ------------------------------------------------------------------------

    atu_xlate u_xlate (
        .clk             (core_clock),
        .rst_n           (xlate_reset_n),
        .lookup_rst_n    (lookup_reset_n),
        .scan_en         (scan_en),
        .flit_row0_valid (flit_row0_valid),
        .flit_row0       (flit_row0),
        .flit_line_valid (flit_line_valid),
        .flit_line_index (flit_line_index),
        .flit_line       (flit_line),
        .flit_accept     (flit_accept),
        .flit_discard    (flit_discard),
        .lost_flush      (lost_flush),
        .front_counts    (front_counts),
        .lane_counts     (lane_counts),
        .slot_return     (slot_return),
        .put_valid       (put_valid),
        .put_header      (put_header),
        .put_line        (put_line),
        .put_credit      (put_credit),
        .grant_open      (grant_open),
        .walk_req_valid  (walk_req_valid),
        .walk_req        (walk_req),
        .walk_req_ready  (walk_req_ready),
        .walk_rsp_valid  (walk_rsp_valid),
        .walk_rsp        (walk_rsp),
        .walk_rsp_ready  (walk_rsp_ready)
    );

endmodule
