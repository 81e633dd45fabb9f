// ============================================================================
// atu_lane_elastic_buffer.sv: 16-entry lane to core clock crossing
// ============================================================================

module atu_lane_elastic_buffer #(
    parameter int WIDTH = 70
) (
    input  logic             write_clk,
    input  logic             write_rst_n,
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    input  logic             read_clk,
    input  logic             read_rst_n,
    output logic             read_valid,
    output logic [WIDTH-1:0] read_data,
    input  logic             scan_en
);

    localparam int ENTRIES = 16;

    logic [WIDTH-1:0] entry [ENTRIES];
    logic [4:0]       write_binary;
    logic [4:0]       write_binary_next;
    logic [4:0]       write_gray;
    logic [4:0]       write_gray_sync;
    logic [4:0]       read_binary;
    logic [4:0]       read_binary_next;
    logic [4:0]       read_gray;
    logic [4:0]       read_gray_sync;
    logic             full;
    logic             empty;
    logic             push;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    // The core side reads faster than the lane writes, so full is only a guard
    assign full              = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
    assign push              = write_enable && !full;
    assign write_binary_next = write_binary + 5'd1;

    always_ff @(posedge write_clk) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // Entry storage is written before it is read, so it has no reset
    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic             entry_clock;
        logic [WIDTH-1:0] stored;

        atu_clock_gate entry_gate (
            .clk         (write_clk),
            .enable      (push && (write_binary[3:0] == 4'(i))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= write_data;
        end

        assign entry[i] = stored;
    end

    // ------------------------------------------------------------------------
    // Pointer crossings
    // ------------------------------------------------------------------------

    atu_sync2 #(
        .WIDTH (5)
    ) write_pointer_sync (
        .clk (read_clk),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    atu_sync2 #(
        .WIDTH (5)
    ) read_pointer_sync (
        .clk (write_clk),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    assign empty            = (read_gray == write_gray_sync);
    assign read_binary_next = read_binary + 5'd1;

    always_ff @(posedge read_clk) begin
        if (!read_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
            read_data   <= '0;
        end else begin
            read_valid <= !empty;
            if (!empty) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                read_data   <= entry[read_binary[3:0]];
            end
        end
    end

endmodule
