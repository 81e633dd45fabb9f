// ============================================================================
// atu_status.sv: core drop counters and the status line
// ============================================================================

module atu_status (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         fault_drop,
    input  logic [1:0]   permission_drops,
    input  logic         protocol_error,
    input  logic         overflow_drop,

    input  logic [383:0] lane_counts,
    input  logic [39:0]  front_counts,
    output logic [511:0] status_line
);

    logic [15:0] fault_count;
    logic [15:0] permission_count;
    logic [7:0]  protocol_count;
    logic [7:0]  overflow_count;
    logic [16:0] permission_sum;

    // Saturating counters
    assign permission_sum = {1'b0, permission_count} + 17'(permission_drops);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fault_count      <= 16'd0;
            permission_count <= 16'd0;
            protocol_count   <= 8'd0;
            overflow_count   <= 8'd0;
        end else begin
            if (fault_drop && (fault_count != 16'hFFFF)) begin
                fault_count <= fault_count + 16'd1;
            end
            if (permission_sum[16]) begin
                permission_count <= 16'hFFFF;
            end else begin
                permission_count <= permission_sum[15:0];
            end
            if (protocol_error && (protocol_count != 8'hFF)) begin
                protocol_count <= protocol_count + 8'd1;
            end
            if (overflow_drop && (overflow_count != 8'hFF)) begin
                overflow_count <= overflow_count + 8'd1;
            end
        end
    end

    // Status line
    assign status_line = {
        40'd0,
        overflow_count,
        protocol_count,
        front_counts[39:32],
        permission_count,
        fault_count,
        front_counts[31:0],
        lane_counts
    };

endmodule
