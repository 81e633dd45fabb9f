// ============================================================================
// atu_clock_gate.sv: latch-based clock gate with test enable
// ============================================================================

module atu_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    logic enable_latched;

    // Transparent while the clock is low, so the enable cannot glitch gclk
    always_latch begin
        if (!clk) begin
            enable_latched = enable | test_enable;
        end
    end

    assign gclk = clk & enable_latched;

endmodule
