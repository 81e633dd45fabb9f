// ============================================================================
// atu_host_credit.sv: returned slot count and ready bit
// ============================================================================

module atu_host_credit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  front_return,
    input  logic [1:0]  slot_return,
    input  logic        open_ready,
    output logic [15:0] host_credit
);

    logic        ready;
    logic [10:0] increment;
    logic [14:0] returned;
    logic [14:0] returned_out;
    logic [8:0]  low_sum;
    logic [6:0]  high_sum;
    logic [6:0]  high_sum_carry;

    // Ready bit
    // A copy of the sequence check's open state, one edge later, kept by the
    // host_credit pins
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= open_ready;
        end
    end

    // Returned slots
    // Front returns and put returns come from opposite ends of the block, so
    // they are summed into a register first and reach the count one cycle
    // later. The count's upper bits are formed for both carries from the
    // lower byte. The count wraps at 32,768 by design.
    assign low_sum        = {1'b0, returned[7:0]} + {1'b0, increment[7:0]};
    assign high_sum       = returned[14:8] + 7'(increment[10:8]);
    assign high_sum_carry = returned[14:8] + 7'(increment[10:8]) + 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            increment <= '0;
            returned  <= '0;
        end else begin
            increment <= 11'(front_return) + 11'(slot_return);
            returned  <= {low_sum[8] ? high_sum_carry : high_sum, low_sum[7:0]};
        end
    end

    // Output register
    // The count and its sum stay by their sources east of the partition
    // column, and a copy of the count waits by the host_credit pins, so the
    // column is crossed between two registers.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            returned_out <= '0;
        end else begin
            returned_out <= returned;
        end
    end

    assign host_credit = {ready, returned_out};

endmodule
