// ============================================================================
// cic_resample_lane.v
// Kernel multiply-accumulate lane of one resampler bin
// ============================================================================
`default_nettype none

module cic_resample_lane #(
    parameter LANE = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         item_valid,
    input  wire         item_first,
    input  wire         item_contribute,
    input  wire [1:0]   item_port,
    input  wire [5:0]   item_index_base,
    input  wire [127:0] tone_window,
    input  wire [383:0] kernel_row,
    output reg  [23:0]  accumulator_re,
    output reg  [23:0]  accumulator_im
);

    localparam [5:0] OFFSET = LANE;

    // ------------------------------------------------------------------------
    // Tap and pilot select
    // ------------------------------------------------------------------------
    wire [5:0] tap_index = item_index_base + OFFSET;
    wire       tap_used  = item_contribute & (tap_index[5:4] == 2'b00);

    reg [23:0] kernel_pick;
    integer    tap;

    always @(*) begin
        kernel_pick = 24'd0;
        for (tap = 0; tap < 16; tap = tap + 1)
            kernel_pick = kernel_pick | (kernel_row[24*tap +: 24] & {24{tap_index[3:0] == tap[3:0]}});
    end

    reg [31:0] pilot_pick;

    always @(*) begin
        case (item_port)
            2'd0:    pilot_pick = tone_window[31:0];
            2'd1:    pilot_pick = tone_window[63:32];
            2'd2:    pilot_pick = tone_window[95:64];
            default: pilot_pick = tone_window[127:96];
        endcase
    end

    // A tap outside the kernel adds a zero pilot, so the item still clears
    // the accumulator at a group start. The pilot is zeroed rather than the
    // kernel because a window slot can be unwritten.
    reg signed [15:0] pilot_re;
    reg signed [15:0] pilot_im;
    reg        [11:0] kernel_re;
    reg        [11:0] kernel_im;
    reg               select_valid;
    reg               select_first;

    always @(posedge clk) begin
        pilot_re  <= tap_used ? pilot_pick[15:0]  : 16'd0;
        pilot_im  <= tap_used ? pilot_pick[31:16] : 16'd0;
        kernel_re <= kernel_pick[11:0];
        kernel_im <= kernel_pick[23:12];
    end

    always @(posedge clk) begin
        if (reset) begin
            select_valid <= 1'b0;
            select_first <= 1'b0;
        end else begin
            select_valid <= item_valid;
            select_first <= item_first;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------
    // The kernel is split into a signed upper and an unsigned lower six bits,
    // and the two halves are joined in the next stage.
    wire signed [5:0] kernel_re_high = kernel_re[11:6];
    wire signed [5:0] kernel_im_high = kernel_im[11:6];
    wire signed [6:0] kernel_re_low  = {1'b0, kernel_re[5:0]};
    wire signed [6:0] kernel_im_low  = {1'b0, kernel_im[5:0]};

    reg signed [22:0] product_re_high;
    reg signed [22:0] product_im_high;
    reg signed [22:0] product_re_low;
    reg signed [22:0] product_im_low;
    reg               product_valid;
    reg               product_first;

    always @(posedge clk) begin
        product_re_high <= pilot_re * kernel_re_high - pilot_im * kernel_im_high;
        product_im_high <= pilot_re * kernel_im_high + pilot_im * kernel_re_high;
        product_re_low  <= pilot_re * kernel_re_low  - pilot_im * kernel_im_low;
        product_im_low  <= pilot_re * kernel_im_low  + pilot_im * kernel_re_low;
    end

    always @(posedge clk) begin
        if (reset) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= select_valid;
            product_first <= select_first;
        end
    end

    // ------------------------------------------------------------------------
    // Rounding by 9 bits
    // ------------------------------------------------------------------------
    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] total_re = {product_re_high[22], product_re_high, 6'd0} +
                           {{7{product_re_low[22]}}, product_re_low} + 30'd256;
    wire [29:0] total_im = {product_im_high[22], product_im_high, 6'd0} +
                           {{7{product_im_low[22]}}, product_im_low} + 30'd256;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [20:0] contribution_re;
    reg [20:0] contribution_im;
    reg        contribution_valid;
    reg        contribution_first;

    always @(posedge clk) begin
        contribution_re <= total_re[29:9];
        contribution_im <= total_im[29:9];
    end

    always @(posedge clk) begin
        if (reset) begin
            contribution_valid <= 1'b0;
            contribution_first <= 1'b0;
        end else begin
            contribution_valid <= product_valid;
            contribution_first <= product_first;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    wire [23:0] carried_re = contribution_first ? 24'd0 : accumulator_re;
    wire [23:0] carried_im = contribution_first ? 24'd0 : accumulator_im;

    always @(posedge clk) begin
        if (contribution_valid) begin
            accumulator_re <= carried_re + {{3{contribution_re[20]}}, contribution_re};
            accumulator_im <= carried_im + {{3{contribution_im[20]}}, contribution_im};
        end
    end

endmodule

`default_nettype wire
