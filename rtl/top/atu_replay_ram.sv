// ============================================================================
// atu_replay_ram.sv: wrapper of one replay register file
// ============================================================================

module atu_replay_ram (
    input  logic        clk,
    input  logic        read,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    // Both ports run on the core clock, and the write mask is unused
    fakeregfile_64x64 u_macro (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}})
    );

endmodule
