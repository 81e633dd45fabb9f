// ============================================================================
// atu_host_credit.sv: returned slot count and ready bit
// ============================================================================

module atu_host_credit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [9:0]  front_return,
    input  logic [1:0]  slot_return,
    output logic [15:0] host_credit
);

    logic        ready;
    logic [14:0] returned;
    logic [14:0] front_sum;
    logic [14:0] returned_next;

    // Slot returns come from the far side of the block, so the count is
    // formed for each of their four values and picked last. The pick is an
    // AND-OR so that synthesis does not fold it back into the adder.
    assign front_sum = returned + 15'(front_return);

    always_comb begin
        returned_next = '0;
        for (int s = 0; s < 4; s++) begin
            returned_next = returned_next | ((front_sum + 15'(s)) & {15{slot_return == 2'(s)}});
        end
    end

    // The count wraps at 32,768 by design
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready    <= 1'b0;
            returned <= '0;
        end else begin
            ready    <= 1'b1;
            returned <= returned_next;
        end
    end

    assign host_credit = {ready, returned};

endmodule
