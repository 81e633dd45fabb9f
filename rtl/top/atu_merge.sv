// ============================================================================
// atu_merge.sv: merge register and flit row framing
// ============================================================================

module atu_merge (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [511:0] lane_words,
    input  logic         row_load,
    input  logic [1:0]   row_index,
    input  logic         alignment_lost,
    output logic [511:0] merge_row,
    output logic         merge_valid,
    output logic [1:0]   merge_index,
    output logic         merge_abort,
    output logic         flit_row0_valid,
    output logic         flit_line_valid,
    output logic [1:0]   flit_line_index
);

    logic flit_open;

    // The row register takes the lane heads on every edge and needs no
    // enable or reset. Only the valid flags below give it a meaning, and it
    // follows the partitions' cleared head registers during a core reset.
    always_ff @(posedge clk) begin
        merge_row <= lane_words;
    end

    // ------------------------------------------------------------------------
    // Row flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            merge_valid     <= 1'b0;
            merge_index     <= '0;
            merge_abort     <= 1'b0;
            flit_open       <= 1'b0;
            flit_row0_valid <= 1'b0;
            flit_line_valid <= 1'b0;
            flit_line_index <= '0;
        end else begin
            merge_valid     <= row_load;
            merge_index     <= row_index;
            merge_abort     <= alignment_lost && flit_open;
            flit_row0_valid <= row_load && (row_index == 2'd0);
            flit_line_valid <= row_load && (row_index != 2'd0);
            flit_line_index <= row_index - 2'd1;

            if (row_load) begin
                flit_open <= (row_index != 2'd3);
            end else if (alignment_lost) begin
                flit_open <= 1'b0;
            end
        end
    end

endmodule
