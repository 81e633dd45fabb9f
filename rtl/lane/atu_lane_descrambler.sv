// ============================================================================
// atu_lane_descrambler.sv: descrambler, BIP-8 and PRBS-31 checks
// ============================================================================

module atu_lane_descrambler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] word,
    input  logic        word_valid,
    input  logic        word_marker,
    input  logic        word_good,
    input  logic        word_locked,
    input  logic        word_lock_lost,
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic        out_marker,
    output logic        out_bad,
    output logic        out_training,
    output logic        out_bip_error,
    output logic        out_prbs_error,
    output logic        out_lock_lost
);

    logic payload;
    logic training_block;
    logic word_training;
    logic training_payload;

    assign payload = word_valid && !word_marker;

    // A bad marker keeps the type of the block before it
    assign word_training    = (word_marker && word_good) ? word[51] : training_block;
    assign training_payload = payload && word_training;

    // ------------------------------------------------------------------------
    // Descrambler
    // ------------------------------------------------------------------------

    logic [63:6]  scrambler_history;
    logic [121:0] scrambler_window;
    logic [63:0]  descrambled;

    // Bit 0 of the window is line bit n-58 for bit 0 of the word
    assign scrambler_window = {word, scrambler_history};

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            descrambled[i] = word[i] ^ scrambler_window[i + 19] ^ scrambler_window[i];
        end
    end

    // ------------------------------------------------------------------------
    // BIP-8
    // ------------------------------------------------------------------------

    logic [7:0] word_parity;
    logic [7:0] bip_sum;
    logic       previous_marker_found;

    always_comb begin
        word_parity = '0;
        for (int b = 0; b < 8; b++) begin
            word_parity = word_parity ^ word[8 * b +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // PRBS-31 checker
    // ------------------------------------------------------------------------

    logic [63:33] prbs_history;
    logic [94:0]  prbs_window;
    logic [63:0]  prbs_expected;
    logic         prbs_armed;

    // Bit 0 of the window is training bit n-31 for bit 0 of the word
    assign prbs_window = {word, prbs_history};

    always_comb begin
        for (int i = 0; i < 64; i++) begin
            prbs_expected[i] = prbs_window[i] ^ prbs_window[i + 3];
        end
    end

    // ------------------------------------------------------------------------
    // Check state
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            training_block        <= 1'b0;
            scrambler_history     <= '0;
            bip_sum               <= '0;
            previous_marker_found <= 1'b0;
            prbs_history          <= '0;
            prbs_armed            <= 1'b0;
        end else if (word_valid) begin
            if (word_marker) begin
                bip_sum               <= word_parity;
                previous_marker_found <= word_good && word_locked;
            end else begin
                bip_sum           <= bip_sum ^ word_parity;
                scrambler_history <= word[63:6];
            end

            if (word_marker && word_good) begin
                training_block <= word[51];
            end

            if (training_payload) begin
                prbs_history <= word[63:33];
            end

            if (word_lock_lost || !word_training) begin
                prbs_armed <= 1'b0;
            end else if (training_payload && word_locked) begin
                prbs_armed <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Buffer write
    // ------------------------------------------------------------------------

    assign out_valid      = word_valid && word_locked;
    assign out_data       = word_marker ? word : descrambled;
    assign out_marker     = word_marker;
    assign out_bad        = word_marker && !word_good;
    assign out_training   = word_training;
    assign out_lock_lost  = word_lock_lost;

    // A BIP-8 is checked only when this marker and the one before it were
    // both good and in lock. The first training word in lock only arms the
    // PRBS checker.
    assign out_bip_error  = word_marker && word_good && previous_marker_found
                         && (bip_sum != word[47:40]);
    assign out_prbs_error = training_payload && prbs_armed
                         && (word != prbs_expected);

endmodule
