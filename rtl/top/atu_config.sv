// ============================================================================
// atu_config.sv: configuration registers written by config flits
// ============================================================================

module atu_config (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        write_valid,
    input  logic [7:0]  write_address,
    input  logic [47:0] write_data,
    output logic        write_unlisted,

    output logic        cache_enable,
    output logic [35:0] status_target,
    output logic [47:0] status_address
);

    localparam logic [7:0] ADDRESS_CONTROL        = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS_TARGET  = 8'h01;
    localparam logic [7:0] ADDRESS_STATUS_ADDRESS = 8'h02;

    logic write_control;
    logic write_target;
    logic write_status_address;

    // Address decode
    assign write_control        = write_valid && (write_address == ADDRESS_CONTROL);
    assign write_target         = write_valid && (write_address == ADDRESS_STATUS_TARGET);
    assign write_status_address = write_valid && (write_address == ADDRESS_STATUS_ADDRESS);
    assign write_unlisted       = write_valid && !write_control && !write_target && !write_status_address;

    // Registers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cache_enable   <= 1'b1;
            status_target  <= 36'd0;
            status_address <= 48'd0;
        end else begin
            if (write_control) begin
                cache_enable <= write_data[0];
            end
            if (write_target) begin
                status_target <= write_data[35:0];
            end
            if (write_status_address) begin
                status_address <= write_data[47:0];
            end
        end
    end

endmodule
