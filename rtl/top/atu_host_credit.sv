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

    // The count wraps at 32,768 by design
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready    <= 1'b0;
            returned <= '0;
        end else begin
            ready    <= 1'b1;
            returned <= returned + 15'(front_return) + 15'(slot_return);
        end
    end

    assign host_credit = {ready, returned};

endmodule
