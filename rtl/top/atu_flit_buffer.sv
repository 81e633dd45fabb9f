// ============================================================================
// atu_flit_buffer.sv: line buffer of the flit being issued
// ============================================================================

module atu_flit_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         line_valid,
    input  logic [1:0]   line_index,
    input  logic [511:0] line,

    input  logic [1:0]   next_index,
    output logic [511:0] read_line
);

    logic         stage_valid;
    logic [1:0]   stage_index;
    logic [511:0] stage_line;
    logic         stage_clock;
    logic [2:0]   slot_load;
    logic [2:0]   slot_clock;
    logic [511:0] slot_line [3];

    // Staging register
    // A line of the next flit can arrive while line k of this flit still
    // waits for its issue cycle, so every line is held here for one cycle and
    // written on the edge that reads the older line out.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_index <= 2'd0;
        end else begin
            stage_valid <= line_valid;
            stage_index <= line_index;
        end
    end

    atu_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (line_valid),
        .test_enable (scan_en),
        .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        stage_line <= line;
    end

    // Line slots
    for (genvar k = 0; k < 3; k++) begin : g_slot
        assign slot_load[k] = stage_valid && (stage_index == 2'(k));

        atu_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (slot_load[k]),
            .test_enable (scan_en),
            .gclk        (slot_clock[k])
        );

        logic [511:0] line_q;

        always_ff @(posedge slot_clock[k]) begin
            line_q <= stage_line;
        end

        assign slot_line[k] = line_q;
    end

    // Read port
    // The slot index is registered from the one of the next cycle, one copy
    // for each 64-bit slice, to keep the select tree of the wide mux short.
    // The copies are kept from merging, and from FSM extraction, which
    // takes them for state registers and fails on them.
    for (genvar b = 0; b < 8; b++) begin : g_read
        (* fsm_encoding = "none" *)
        logic [1:0] index_q;

        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                index_q <= 2'd0;
            end else begin
                index_q <= next_index;
            end
        end

        always_comb begin
            case (index_q)
                2'd1:    read_line[64 * b +: 64] = slot_line[1][64 * b +: 64];
                2'd2:    read_line[64 * b +: 64] = slot_line[2][64 * b +: 64];
                default: read_line[64 * b +: 64] = slot_line[0][64 * b +: 64];
            endcase
        end
    end

endmodule
