// ============================================================================
// scan_sim_tb.sv: shift test of every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_sim_tb;

    `include "scan_sim_chains.vh"

    localparam int SHIFTS  = LONGEST + 256;
    localparam int COMPARE = 128;

    logic                  scan_clk;
    logic [SCAN_WIDTH-1:0] scan_in;
    wire  [SCAN_WIDTH-1:0] scan_out;

    logic pattern [CHAINS][SHIFTS];
    logic seen    [CHAINS][SHIFTS];

    `include "scan_sim_dut.vh"

    // ========================================================================
    // Shift
    // ========================================================================
    // Each cycle sets scan_in while the clock is low and samples scan_out
    // after the falling edge. A bit set in cycle n then leaves a chain of
    // L flops in cycle n + L - 1, whether its falling-edge flops lead it or
    // not, so the delay found is the chain length less one.
    integer state;
    integer failures;
    integer delay;
    integer polarity;
    integer matched;
    integer c;
    integer n;

    initial begin
        scan_clk = 1'b0;
        scan_in  = '0;
        state    = 32'h1234_5678;
        failures = 0;

        for (c = 0; c < CHAINS; c++) begin
            for (n = 0; n < SHIFTS; n++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                pattern[c][n] = state[7];
            end
        end

        for (n = 0; n < SHIFTS; n++) begin
            for (c = 0; c < CHAINS; c++) scan_in[chain_in[c]] = pattern[c][n];
            #4.0;
            scan_clk = 1'b1;
            #5.0;
            scan_clk = 1'b0;
            #0.5;
            for (c = 0; c < CHAINS; c++) seen[c][n] = scan_out[chain_out[c]];
            #0.5;
        end

        // ====================================================================
        // Delay and polarity of each chain
        // ====================================================================
        for (c = 0; c < CHAINS; c++) begin
            matched = 0;
            for (delay = 0; delay <= SHIFTS - COMPARE && !matched; delay++) begin
                polarity = (seen[c][delay] === ~pattern[c][0]) ? 1 : 0;
                matched  = 1;
                for (n = delay; n < SHIFTS && matched; n++) begin
                    if (seen[c][n] !== (pattern[c][n - delay] ^ polarity[0])) matched = 0;
                end
            end
            delay--;

            if (!matched) begin
                $display("chain %0d: no delay reproduces the shifted pattern at scan_out[%0d] (%0d flops expected)",
                         chain_in[c], chain_out[c], chain_length[c]);
                failures++;
            end else if (delay + 1 != chain_length[c] || polarity != chain_inverts[c]) begin
                $display("chain %0d: comes out after %0d shifts %0s, expected %0d flops %0s", chain_in[c],
                         delay + 1, polarity ? "inverted" : "true", chain_length[c],
                         chain_inverts[c] ? "inverted" : "true");
                failures++;
            end else begin
                $display("chain %0d: %0d flops, %0s at scan_out[%0d], %0d bits compared", chain_in[c],
                         chain_length[c], polarity ? "inverted" : "true", chain_out[c], SHIFTS - delay);
            end
        end

        if (CHAINS == 0) failures++;
        if (failures == 0) $display("SCAN SIM PASS");
        else $display("SCAN SIM FAIL (%0d chains)", failures);
        $finish;
    end

endmodule
