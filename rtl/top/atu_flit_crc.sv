// ============================================================================
// atu_flit_crc.sv: pipelined CRC-32 check of a four-row flit
// ============================================================================

module atu_flit_crc (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [511:0] merge_row,
    input  logic         merge_valid,
    input  logic [1:0]   merge_index,
    input  logic         merge_abort,
    output logic         check_valid,
    output logic         check_abort,
    output logic         crc_good
);

    // ------------------------------------------------------------------------
    // Update matrices
    // ------------------------------------------------------------------------

    // Reflected IEEE 802.3 register, line bit 0 first. ROW_MASK gives the
    // contribution of one 512-bit row to a zero register, and STATE_MASK
    // advances a register over 512 zero bits, so one flit register is
    // STATE^3 (init) + sum of STATE^(3-k) ROW(row k), taken Horner style.
    localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

    function automatic logic [31:0] shift_zero(input logic [31:0] state);
        return state[0] ? ((state >> 1) ^ POLYNOMIAL) : (state >> 1);
    endfunction

    function automatic logic [31:0] advance_row(input logic [31:0] state);
        logic [31:0] result;
        result = state;
        for (int n = 0; n < 512; n++) begin
            result = shift_zero(result);
        end
        return result;
    endfunction

    function automatic logic [31:0][511:0] row_masks();
        logic [31:0][511:0] masks;
        logic [31:0]        column;
        column = POLYNOMIAL;
        for (int n = 511; n >= 0; n--) begin
            for (int j = 0; j < 32; j++) begin
                masks[j][n] = column[j];
            end
            column = shift_zero(column);
        end
        return masks;
    endfunction

    function automatic logic [31:0][31:0] state_masks(input int rows);
        logic [31:0][31:0] masks;
        logic [31:0]       column;
        for (int m = 0; m < 32; m++) begin
            column = 32'd1 << m;
            for (int r = 0; r < rows; r++) begin
                column = advance_row(column);
            end
            for (int j = 0; j < 32; j++) begin
                masks[j][m] = column[j];
            end
        end
        return masks;
    endfunction

    localparam logic [31:0][511:0] ROW_MASK    = row_masks();
    localparam logic [31:0][31:0]  STATE_MASK  = state_masks(1);
    localparam logic [31:0][31:0]  STATE2_MASK = state_masks(2);
    localparam logic [31:0]        ROW0_START  = advance_row(32'hFFFF_FFFF);
    localparam logic [31:0]        ROW1_START  = advance_row(ROW0_START);

    logic [511:0] crc_row;
    logic [31:0]  low_next;
    logic [31:0]  high_next;
    logic [31:0]  partial_low;
    logic [31:0]  partial_high;
    logic [31:0]  partial;
    logic         partial_valid;
    logic [1:0]   partial_index;
    logic         partial_abort;
    logic [31:0]  state;
    logic [31:0]  state_advanced;
    logic [31:0]  state_advanced2;
    logic [31:0]  partial_advanced;
    logic [31:0]  closing;
    logic [31:0]  expected;

    // ------------------------------------------------------------------------
    // Row contribution, one row per cycle
    // ------------------------------------------------------------------------

    // The CRC field of row 0 counts as zero. Each half of the row is summed
    // into a register of its own, and the halves are added on the next edge
    // where the state update has room for one more level.
    always_comb begin
        crc_row = merge_row;
        if (merge_index == 2'd0) begin
            crc_row[95:64] = '0;
        end
        for (int j = 0; j < 32; j++) begin
            low_next[j]  = ^(crc_row[255:0] & ROW_MASK[j][255:0]);
            high_next[j] = ^(crc_row[511:256] & ROW_MASK[j][511:256]);
        end
    end

    // The row's contribution needs no reset, since its valid flag qualifies it
    always_ff @(posedge clk) begin
        partial_low  <= low_next;
        partial_high <= high_next;
    end

    assign partial = partial_low ^ partial_high;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_index <= '0;
            partial_abort <= 1'b0;
            expected      <= '0;
        end else begin
            partial_valid <= merge_valid;
            partial_index <= merge_index;
            partial_abort <= merge_abort;
            if (merge_valid && merge_index == 2'd0) begin
                expected <= ~merge_row[95:64];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Flit register and verdict
    // ------------------------------------------------------------------------

    always_comb begin
        for (int j = 0; j < 32; j++) begin
            state_advanced[j]   = ^(state & STATE_MASK[j]);
            state_advanced2[j]  = ^(state & STATE2_MASK[j]);
            partial_advanced[j] = ^(partial & STATE_MASK[j]);
        end
    end

    // Each new state is also stored advanced by one row and against the
    // expected value, which is what row 3 is compared with. This keeps the
    // advance off the verdict path.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state   <= '0;
            closing <= '0;
        end else if (partial_valid && partial_index == 2'd0) begin
            state   <= ROW0_START ^ partial;
            closing <= ROW1_START ^ partial_advanced ^ expected;
        end else if (partial_valid && partial_index != 2'd3) begin
            state   <= state_advanced ^ partial;
            closing <= state_advanced2 ^ partial_advanced ^ expected;
        end
    end

    // The stored field is inverted, which stands for the final inversion
    assign check_valid = partial_valid && (partial_index == 2'd3);
    assign check_abort = partial_abort;
    assign crc_good    = (partial == closing);

endmodule
