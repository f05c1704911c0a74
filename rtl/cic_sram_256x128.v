// ============================================================================
// cic_sram_256x128.v
// Registered wrapper of the 256x128 SRAM macro
// ============================================================================
`default_nettype none

module cic_sram_256x128 (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         request_valid,
    input  wire         request_write,
    input  wire [7:0]   request_address,
    input  wire [127:0] write_data,
    output reg  [127:0] read_data
);

    reg          macro_enable;
    reg          macro_write;
    reg  [7:0]   macro_address;
    reg  [127:0] request_data;
    reg          read_pending;
    wire [127:0] macro_read;
    wire         write_clock;
    wire         read_clock;

    // Request registers
    always @(posedge clk) begin
        if (reset) begin
            macro_enable <= 1'b0;
            read_pending <= 1'b0;
        end else begin
            macro_enable <= request_valid;
            read_pending <= macro_enable & ~macro_write;
        end
    end

    always @(posedge clk) begin
        macro_write   <= request_write;
        macro_address <= request_address;
    end

    // Write data, loaded on writes only
    cic_clock_gate u_gate_write (
        .clk         (clk),
        .enable      (request_valid & request_write),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always @(posedge write_clock) begin
        request_data <= write_data;
    end

    // Macro
    fakeram_256x128 u_macro (
        .rd_out  (macro_read),
        .addr_in (macro_address),
        .we_in   (macro_write),
        .wd_in   (request_data),
        .clk     (clk),
        .ce_in   (macro_enable)
    );

    // Read register, holds until the next read
    cic_clock_gate u_gate_read (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clock (read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= macro_read;
    end

endmodule

`default_nettype wire
