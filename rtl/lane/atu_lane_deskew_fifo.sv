// ============================================================================
// atu_lane_deskew_fifo.sv: deskew FIFO with registered head
// ============================================================================

module atu_lane_deskew_fifo #(
    parameter int DEPTH = 28
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic        in_marker,
    input  logic        in_bad,
    input  logic        in_training,
    input  logic        pop,
    output logic        head_valid,
    output logic        head_more,
    output logic        head_marker,
    output logic        head_bad,
    output logic [63:0] head_data,
    output logic        flush
);

    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

    typedef logic [POINTER_WIDTH-1:0] pointer_t;
    typedef logic [COUNT_WIDTH-1:0]   count_t;

    function automatic pointer_t advance(input pointer_t pointer);
        if (pointer == pointer_t'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + pointer_t'(1);
    endfunction

    logic [65:0] entry [DEPTH];
    logic [65:0] in_entry;
    pointer_t    write_pointer;
    pointer_t    read_after;
    count_t      count;
    count_t      count_next;
    logic        waiting;
    logic        pop_head;
    logic        eligible;
    logic        full;
    logic        overflow;
    logic        write;
    logic        head_from_input;
    logic        head_from_entry;

    assign in_entry = {in_bad, in_marker, in_data};

    // ------------------------------------------------------------------------
    // Write, overflow and pop
    // ------------------------------------------------------------------------

    // After a reset or an overflow the FIFO takes nothing before a good
    // data marker, so its head is always a marker when it refills.
    assign pop_head = pop && head_valid;
    assign eligible = in_valid && !in_training && (!waiting || (in_marker && !in_bad));
    assign full     = (count == count_t'(DEPTH)) && !pop_head;
    assign overflow = eligible && full;
    assign write    = eligible && !full;

    always_comb begin
        count_next = count;
        if (overflow) begin
            count_next = '0;
        end else if (write && !pop_head) begin
            count_next = count + count_t'(1);
        end else if (!write && pop_head) begin
            count_next = count - count_t'(1);
        end
    end

    // The head register holds a copy of the oldest entry, and read_after
    // points at the one behind it. A word written into an empty FIFO goes
    // straight to the head as well.
    assign head_from_input = write && (count == count_t'(pop_head));
    assign head_from_entry = pop_head && (count > count_t'(1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_after    <= pointer_t'(1);
            count         <= '0;
            waiting       <= 1'b1;
            flush         <= 1'b0;
        end else begin
            count <= count_next;
            flush <= overflow;

            if (overflow) begin
                write_pointer <= '0;
                read_after    <= pointer_t'(1);
                waiting       <= 1'b1;
            end else begin
                if (write) begin
                    write_pointer <= advance(write_pointer);
                    waiting       <= 1'b0;
                end
                if (pop_head) begin
                    read_after   <= advance(read_after);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------

    // Entries are written before they are read, so they have no reset
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clock;
        logic [65:0] stored;

        atu_clock_gate entry_gate (
            .clk         (clk),
            .enable      (write && (write_pointer == pointer_t'(i))),
            .test_enable (scan_en),
            .gclk        (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored <= in_entry;
        end

        assign entry[i] = stored;
    end

    // ------------------------------------------------------------------------
    // Head register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid  <= 1'b0;
            head_more   <= 1'b0;
            head_marker <= 1'b0;
            head_bad    <= 1'b0;
            head_data   <= '0;
        end else begin
            head_valid <= (count_next != '0);
            head_more  <= (count_next > count_t'(1));
            if (head_from_input) begin
                {head_bad, head_marker, head_data} <= in_entry;
            end else if (head_from_entry) begin
                {head_bad, head_marker, head_data} <= entry[read_after];
            end
        end
    end

endmodule
