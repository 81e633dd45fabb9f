// ============================================================================
// atu_lane_counters.sv: saturating lane error counters
// ============================================================================

module atu_lane_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        event_valid,
    input  logic        bip_error,
    input  logic        prbs_error,
    input  logic        lock_lost,
    input  logic        deskew_flush,
    output logic [47:0] counts
);

    logic [15:0] bip_errors;
    logic [15:0] prbs_errors;
    logic [7:0]  lock_losses;
    logic [7:0]  deskew_flushes;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bip_errors     <= '0;
            prbs_errors    <= '0;
            lock_losses    <= '0;
            deskew_flushes <= '0;
        end else begin
            if (event_valid && bip_error && (bip_errors != '1)) begin
                bip_errors <= bip_errors + 16'd1;
            end
            if (event_valid && prbs_error && (prbs_errors != '1)) begin
                prbs_errors <= prbs_errors + 16'd1;
            end
            if (event_valid && lock_lost && (lock_losses != '1)) begin
                lock_losses <= lock_losses + 8'd1;
            end
            if (deskew_flush && (deskew_flushes != '1)) begin
                deskew_flushes <= deskew_flushes + 8'd1;
            end
        end
    end

    assign counts = {deskew_flushes, lock_losses, prbs_errors, bip_errors};

endmodule
