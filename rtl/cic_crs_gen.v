// ============================================================================
// cic_crs_gen.v
// CRS pilot generator for both cells
// ============================================================================
`default_nettype none

module cic_crs_gen (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire         start,
    input  wire [8:0]   cell0_id,
    input  wire [8:0]   cell1_id,
    input  wire [4:0]   slot,
    input  wire         lte_symbol4,
    output reg          pilots_ready,
    output reg  [799:0] pilot_bits
);

    // Both sequences advance 20 steps a cycle. After 81 cycles they stand at
    // c(20), and the next 20 cycles give c(20) to c(419).
    localparam [6:0] SKIP_CYCLES = 7'd81;
    localparam [6:0] LAST_CYCLE  = 7'd100;

    localparam [1:0] STATE_IDLE     = 2'd0;
    localparam [1:0] STATE_MULTIPLY = 2'd1;
    localparam [1:0] STATE_ADVANCE  = 2'd2;

    reg [1:0]  state;
    reg [6:0]  count;
    reg [7:0]  symbol_factor;
    reg [30:0] x1;
    reg [30:0] x2_cell0;
    reg [30:0] x2_cell1;

    // ------------------------------------------------------------------------
    // Sequence start
    // ------------------------------------------------------------------------
    // In c_init = 2^10 * (7*(ns+1) + l + 1) * (2N+1) + (2N+1) the product
    // fills x2 above bit 10 and 2N+1 stays below it, so no adder joins them.
    wire [7:0] start_factor = {slot, 3'd0} - {3'd0, slot} + 8'd8 + {5'd0, lte_symbol4, 2'd0};

    wire [20:0] product_cell0 = {x2_cell0[29:10], 1'b0} + (symbol_factor[7] ? {11'd0, x2_cell0[9:0]} : 21'd0);
    wire [20:0] product_cell1 = {x2_cell1[29:10], 1'b0} + (symbol_factor[7] ? {11'd0, x2_cell1[9:0]} : 21'd0);

    // ------------------------------------------------------------------------
    // Twenty steps of x1 and x2
    // ------------------------------------------------------------------------
    wire [30:0] x1_next       = {x1[22:3] ^ x1[19:0], x1[30:20]};
    wire [30:0] x2_cell0_next = {x2_cell0[22:3] ^ x2_cell0[21:2] ^ x2_cell0[20:1] ^ x2_cell0[19:0],
                                 x2_cell0[30:20]};
    wire [30:0] x2_cell1_next = {x2_cell1[22:3] ^ x2_cell1[21:2] ^ x2_cell1[20:1] ^ x2_cell1[19:0],
                                 x2_cell1[30:20]};

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    wire table_shift = (state == STATE_ADVANCE) && (count >= SKIP_CYCLES);

    always @(posedge clk) begin
        if (reset) begin
            state        <= STATE_IDLE;
            count        <= 7'd0;
            pilots_ready <= 1'b0;
        end else if (start) begin
            state        <= STATE_MULTIPLY;
            count        <= 7'd0;
            pilots_ready <= 1'b0;
        end else begin
            case (state)
                STATE_MULTIPLY: begin
                    count <= count + 7'd1;
                    if (count == 7'd7) begin
                        state <= STATE_ADVANCE;
                        count <= 7'd0;
                    end
                end
                STATE_ADVANCE: begin
                    count <= count + 7'd1;
                    if (count == LAST_CYCLE) begin
                        state        <= STATE_IDLE;
                        pilots_ready <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Sequence registers
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (start) begin
            symbol_factor <= start_factor;
            x1            <= 31'd1;
            x2_cell0      <= {21'd0, cell0_id, 1'b1};
            x2_cell1      <= {21'd0, cell1_id, 1'b1};
        end else if (state == STATE_MULTIPLY) begin
            symbol_factor   <= {symbol_factor[6:0], 1'b0};
            x2_cell0[30:10] <= product_cell0;
            x2_cell1[30:10] <= product_cell1;
        end else if (state == STATE_ADVANCE) begin
            x1       <= x1_next;
            x2_cell0 <= x2_cell0_next;
            x2_cell1 <= x2_cell1_next;
        end
    end

    // ------------------------------------------------------------------------
    // Pilot table
    // ------------------------------------------------------------------------
    wire table_clock;

    cic_clock_gate u_gate_table (
        .clk         (clk),
        .enable      (table_shift),
        .test_enable (scan_en),
        .gated_clock (table_clock)
    );

    always @(posedge table_clock) begin
        pilot_bits[399:0]   <= {x1[19:0] ^ x2_cell0[19:0], pilot_bits[399:20]};
        pilot_bits[799:400] <= {x1[19:0] ^ x2_cell1[19:0], pilot_bits[799:420]};
    end

endmodule

`default_nettype wire
