// ============================================================================
// cic_mac_lane.v
// Complex multiply-accumulate lane of the estimator
// ============================================================================
`default_nettype none

module cic_mac_lane (
    input  wire        clk,
    input  wire        response_mode,
    input  wire [17:0] operand_re,
    input  wire [17:0] operand_im,
    input  wire [11:0] twiddle_re,
    input  wire [11:0] twiddle_im,
    input  wire        accumulate,
    input  wire [1:0]  accumulate_base,
    input  wire [23:0] load_re,
    input  wire [23:0] load_im,
    output reg  [23:0] accumulator_re,
    output reg  [23:0] accumulator_im
);

    localparam [1:0] BASE_LOAD = 2'd1;
    localparam [1:0] BASE_SELF = 2'd2;

    // ------------------------------------------------------------------------
    // Real products
    // ------------------------------------------------------------------------
    reg signed [29:0] real_cos;
    reg signed [29:0] imag_sin;
    reg signed [29:0] real_sin;
    reg signed [29:0] imag_cos;

    always @(posedge clk) begin
        real_cos <= $signed(operand_re) * $signed(twiddle_re);
        imag_sin <= $signed(operand_im) * $signed(twiddle_im);
        real_sin <= $signed(operand_re) * $signed(twiddle_im);
        imag_cos <= $signed(operand_im) * $signed(twiddle_re);
    end

    // ------------------------------------------------------------------------
    // Complex sum and rounding
    // ------------------------------------------------------------------------
    // The half-unit of the rounding goes into the sum here, so the product
    // register already holds the rounded value and the bits below it drop.
    wire signed [31:0] half_unit = response_mode ? 32'sd512 : 32'sd8192;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [31:0] sum_re    = {{2{real_cos[29]}}, real_cos} - {{2{imag_sin[29]}}, imag_sin} + half_unit;
    wire signed [31:0] sum_im    = {{2{real_sin[29]}}, real_sin} + {{2{imag_cos[29]}}, imag_cos} + half_unit;
    /* verilator lint_on UNUSEDSIGNAL */

    reg signed [17:0] product_re;
    reg signed [17:0] product_im;

    always @(posedge clk) begin
        product_re <= response_mode ? sum_re[27:10] : sum_re[31:14];
        product_im <= response_mode ? sum_im[27:10] : sum_im[31:14];
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    reg [23:0] base_re;
    reg [23:0] base_im;

    always @(*) begin
        case (accumulate_base)
            BASE_LOAD: begin base_re = load_re;        base_im = load_im;        end
            BASE_SELF: begin base_re = accumulator_re; base_im = accumulator_im; end
            default:   begin base_re = 24'd0;          base_im = 24'd0;          end
        endcase
    end

    always @(posedge clk) begin
        if (accumulate) begin
            accumulator_re <= base_re + {{6{product_re[17]}}, product_re};
            accumulator_im <= base_im + {{6{product_im[17]}}, product_im};
        end
    end

endmodule

`default_nettype wire
