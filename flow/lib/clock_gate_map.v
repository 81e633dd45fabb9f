// ============================================================================
// clock_gate_map.v: clock gate wrapper on the ASAP7 ICG cell
// ============================================================================

module atu_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gclk
);

    ICGx1_ASAP7_75t_R cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
