// ============================================================================
// fakeram7_256x256.v
// Simulation model of the 256x256 fakeram macro
// ============================================================================
// Written from the kit's Liberty and LEF views of fakeram7_256x256: 256
// words of 256 bits, an 8-bit address, single port, every pin sampled on
// the rising edge of clk (setup_rising and hold_rising arcs), rd_out
// launched by that edge, no write mask. The kit's own model ORs the write
// data into the stored word; this one stores the whole word.
`default_nettype none

module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:255];

    // An enabled edge reads the addressed word; a write also replaces it,
    // and its read returns the old word. A disabled edge changes nothing.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule

`default_nettype wire
