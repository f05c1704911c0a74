// ============================================================================
// icg_cell.v
// Behavioural clock gate cell for unit simulations
// ============================================================================
`default_nettype none

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // Transparent while the clock is low, as the library cell.
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule

`default_nettype wire
