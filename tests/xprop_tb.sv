// ============================================================================
// xprop_tb.sv: control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

    localparam real CORE_HALF_NS = 0.44445;
    localparam real LANE_HALF_NS = 0.49985;
    localparam int  RESET_CYCLES = 40;
    localparam int  SETTLE       = 8;
    localparam int  CHECKED      = 400;

    logic         core_clk;
    logic         core_rst_n;
    logic [7:0]   lane_rclk;
    logic [7:0]   lane_rst_n;
    logic [511:0] lane_data;
    logic [7:0]   lane_valid;
    logic         put_credit;
    logic         walk_req_ready;
    logic         walk_rsp_valid;
    logic [127:0] walk_rsp;
    logic [23:0]  scan_in;
    wire  [15:0]  host_credit;
    wire          put_valid;
    wire  [95:0]  put_header;
    wire  [511:0] put_line;
    wire          walk_req_valid;
    wire  [63:0]  walk_req;
    wire          walk_rsp_ready;
    wire  [23:0]  scan_out;

    atu dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .lane_rclk      (lane_rclk),
        .lane_rst_n     (lane_rst_n),
        .lane_data      (lane_data),
        .lane_valid     (lane_valid),
        .host_credit    (host_credit),
        .put_valid      (put_valid),
        .put_header     (put_header),
        .put_line       (put_line),
        .put_credit     (put_credit),
        .walk_req_valid (walk_req_valid),
        .walk_req       (walk_req),
        .walk_req_ready (walk_req_ready),
        .walk_rsp_valid (walk_rsp_valid),
        .walk_rsp       (walk_rsp),
        .walk_rsp_ready (walk_rsp_ready),
        .scan_clk       (1'b0),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Clocks and lane words
    // ========================================================================
    // Lanes run at their own phases and carry known random words, so any
    // unknown value at the outputs comes from the design's own state.
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF_NS) core_clk = ~core_clk;
    end

    genvar i;
    for (i = 0; i < 8; i++) begin : lane
        initial begin
            lane_rclk[i] = 1'b0;
            #(0.11 * i + 0.05);
            forever #(LANE_HALF_NS) lane_rclk[i] = ~lane_rclk[i];
        end

        always @(negedge lane_rclk[i]) begin
            lane_data[64*i +: 64] <= {$random, $random};
        end
    end

    // ========================================================================
    // Reset and check
    // ========================================================================
    integer cycle;
    integer unknown_cycles;
    integer checked_cycles;

    initial begin
        lane_data      = '0;
        lane_valid     = 8'hFF;
        put_credit     = 1'b0;
        walk_req_ready = 1'b1;
        walk_rsp_valid = 1'b0;
        walk_rsp       = '0;
        scan_in        = '0;
        lane_rst_n     = 8'h00;
        core_rst_n     = 1'b0;
        unknown_cycles = 0;
        checked_cycles = 0;

        repeat (RESET_CYCLES) @(posedge core_clk);
        #0.2;
        lane_rst_n = 8'hFF;
        #0.3;
        core_rst_n = 1'b1;
        repeat (SETTLE) @(posedge core_clk);

        // Sampled mid-cycle, after every edge has settled
        for (cycle = 0; cycle < CHECKED; cycle++) begin
            @(negedge core_clk);
            checked_cycles++;
            if ($isunknown({host_credit, put_valid, walk_req_valid, walk_rsp_ready})) begin
                if (unknown_cycles < 10) begin
                    $display("[%0t] cycle %0d after reset: host_credit %b put_valid %b walk_req_valid %b walk_rsp_ready %b",
                             $time, cycle + SETTLE, host_credit, put_valid, walk_req_valid, walk_rsp_ready);
                end
                unknown_cycles++;
            end
        end

        $display("%0d cycles checked from %0d core cycles after reset, %0d with an unknown control output",
                 checked_cycles, SETTLE, unknown_cycles);
        $display("last values: host_credit %b put_valid %b walk_req_valid %b walk_rsp_ready %b", host_credit,
                 put_valid, walk_req_valid, walk_rsp_ready);
        if (checked_cycles == CHECKED && unknown_cycles == 0) $display("XPROP PASS");
        else $display("XPROP FAIL");
        $finish;
    end

endmodule
