// ============================================================================
// sweep_miter.sv: sweep against its op_last reset mutant
// ============================================================================

module sweep_miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         event_flush,
    input  logic         event_invalidate,
    input  logic [7:0]   event_window,
    input  logic         read_grant,
    input  logic         read_back,
    input  logic [7:0]   read_back_set,
    input  logic [107:0] read_tags,
    input  logic [3:0]   read_valid
);

    logic [255:0] gold_pending;
    logic         gold_read_request;
    logic [7:0]   gold_read_set;
    logic         gold_clear_valid;
    logic [7:0]   gold_clear_set;
    logic [3:0]   gold_clear_mask;

    logic [255:0] mutant_pending;
    logic         mutant_read_request;
    logic [7:0]   mutant_read_set;
    logic         mutant_clear_valid;
    logic [7:0]   mutant_clear_set;
    logic [3:0]   mutant_clear_mask;

    // Grants are left free, even with no request, which covers every
    // arbiter the sweep can sit behind
    atu_sweep_gold gold (
        .clk              (clk),
        .rst_n            (rst_n),
        .event_flush      (event_flush),
        .event_invalidate (event_invalidate),
        .event_window     (event_window),
        .window_pending   (gold_pending),
        .read_request     (gold_read_request),
        .read_set         (gold_read_set),
        .read_grant       (read_grant),
        .read_back        (read_back),
        .read_back_set    (read_back_set),
        .read_tags        (read_tags),
        .read_valid       (read_valid),
        .clear_valid      (gold_clear_valid),
        .clear_set        (gold_clear_set),
        .clear_mask       (gold_clear_mask)
    );

    atu_sweep_mutant mutant (
        .clk              (clk),
        .rst_n            (rst_n),
        .event_flush      (event_flush),
        .event_invalidate (event_invalidate),
        .event_window     (event_window),
        .window_pending   (mutant_pending),
        .read_request     (mutant_read_request),
        .read_set         (mutant_read_set),
        .read_grant       (read_grant),
        .read_back        (read_back),
        .read_back_set    (read_back_set),
        .read_tags        (read_tags),
        .read_valid       (read_valid),
        .clear_valid      (mutant_clear_valid),
        .clear_set        (mutant_clear_set),
        .clear_mask       (mutant_clear_mask)
    );

    // Every output in every cycle
    always_comb begin
        assert (gold_pending == mutant_pending);
        assert (gold_read_request == mutant_read_request);
        assert (gold_read_set == mutant_read_set);
        assert (gold_clear_valid == mutant_clear_valid);
        assert (gold_clear_set == mutant_clear_set);
        assert (gold_clear_mask == mutant_clear_mask);
    end

endmodule
