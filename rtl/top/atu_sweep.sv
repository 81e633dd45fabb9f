// ============================================================================
// atu_sweep.sv: pending windows and the invalidation sweep
// ============================================================================

module atu_sweep (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         event_flush,
    input  logic         event_invalidate,
    input  logic [7:0]   event_window,
    output logic [255:0] window_pending,

    // Set reads in free macro cycles
    output logic         read_request,
    output logic [7:0]   read_set,
    input  logic         read_grant,
    input  logic         read_back,
    input  logic [7:0]   read_back_set,
    input  logic [107:0] read_tags,
    input  logic [3:0]   read_valid,

    // Valid bits to clear
    output logic         clear_valid,
    output logic [7:0]   clear_set,
    output logic [3:0]   clear_mask
);

    logic [255:0] pending;
    logic [255:0] active;
    logic         sweeping;
    logic         reads_done;
    logic [7:0]   set_count;
    logic         start;
    logic [1:0]   op_valid;
    logic [1:0]   op_last;
    logic         clear_last;
    logic [3:0]   compare_mask;

    // Windows invalidated during a sweep wait for the next one
    assign window_pending = pending | active;
    assign start          = !sweeping && (|pending);

    always_ff @(posedge clk) begin
        if (!rst_n || event_flush) begin
            pending    <= 256'd0;
            active     <= 256'd0;
            sweeping   <= 1'b0;
            reads_done <= 1'b0;
            set_count  <= 8'd0;
        end else begin
            if (start) begin
                active     <= pending;
                pending    <= 256'd0;
                sweeping   <= 1'b1;
                reads_done <= 1'b0;
                set_count  <= 8'd0;
            end else if (clear_valid && clear_last) begin
                active   <= 256'd0;
                sweeping <= 1'b0;
            end

            if (read_grant) begin
                set_count <= set_count + 8'd1;
                if (set_count == 8'd255) begin
                    reads_done <= 1'b1;
                end
            end

            if (event_invalidate) begin
                pending[event_window] <= 1'b1;
            end
        end
    end

    assign read_request = sweeping && !reads_done;
    assign read_set     = set_count;

    // Reads in flight, in step with the macro read stages
    always_ff @(posedge clk) begin
        if (!rst_n || event_flush) begin
            op_valid    <= 2'b00;
            op_last     <= 2'b00;
            clear_valid <= 1'b0;
            clear_last  <= 1'b0;
        end else begin
            op_valid    <= {op_valid[0], read_grant};
            op_last     <= {op_last[0], read_grant && (set_count == 8'd255)};
            clear_valid <= op_valid[1] && read_back;
            clear_last  <= op_last[1];
        end
    end

    // Window compare of the four ways
    always_comb begin
        for (int w = 0; w < 4; w++) begin
            compare_mask[w] = read_valid[w] && active[read_tags[27 * w + 19 +: 8]];
        end
    end

    always_ff @(posedge clk) begin
        clear_set  <= read_back_set;
        clear_mask <= compare_mask;
    end

endmodule
