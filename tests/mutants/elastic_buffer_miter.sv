// ============================================================================
// elastic_buffer_miter.sv: elastic buffer against its read_data mutant
// ============================================================================

module elastic_buffer_miter #(
    parameter int WIDTH = 70
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_rst_n,
    input  logic             scan_en
);

    logic             gold_valid;
    logic [WIDTH-1:0] gold_data;
    logic             mutant_valid;
    logic [WIDTH-1:0] mutant_data;

    atu_lane_elastic_buffer_gold #(
        .WIDTH (WIDTH)
    ) gold (
        .write_clk    (write_clk),
        .write_rst_n  (write_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_rst_n   (read_rst_n),
        .read_valid   (gold_valid),
        .read_data    (gold_data),
        .scan_en      (scan_en)
    );

    atu_lane_elastic_buffer_mutant #(
        .WIDTH (WIDTH)
    ) mutant (
        .write_clk    (write_clk),
        .write_rst_n  (write_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .read_clk     (read_clk),
        .read_rst_n   (read_rst_n),
        .read_valid   (mutant_valid),
        .read_data    (mutant_data),
        .scan_en      (scan_en)
    );

    // The word is compared only when it is valid, the one use it has in the
    // partition
    always_comb begin
        assert (gold_valid == mutant_valid);
        if (gold_valid) begin
            assert (gold_data == mutant_data);
        end
    end

endmodule
