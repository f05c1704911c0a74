// ============================================================================
// cic_stream_out.v
// Ring drain and output stream registers
// ============================================================================
`default_nettype none

module cic_stream_out (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Next symbol to drain
    input  wire         drain_valid,
    input  wire [9:0]   drain_base,
    input  wire [3:0]   drain_symbol,
    output wire         drain_start,
    output reg          drain_busy,
    output reg  [9:0]   drain_last_word,

    // Ring reads
    output wire         read_valid,
    output reg  [9:0]   read_word,
    input  wire         read_grant,
    input  wire         data_valid,
    input  wire [127:0] data,

    // Output stream
    output reg          out_valid,
    input  wire         out_ready,
    output reg  [63:0]  out_data,
    output reg  [3:0]   out_symbol,
    output reg  [9:0]   out_bin
);

    localparam [8:0] LAST_WORD = 9'd305;

    // ------------------------------------------------------------------------
    // Word reads
    // ------------------------------------------------------------------------

    reg  [8:0]  read_index;
    reg  [3:0]  read_symbol;
    reg  [2:0]  entry_count;

    wire        last_read = read_grant & (read_index == LAST_WORD);

    assign read_valid  = drain_busy & (entry_count != 3'd4);
    assign drain_start = ~drain_busy & drain_valid;

    always @(posedge clk) begin
        if (reset) begin
            drain_busy      <= 1'b0;
            read_index      <= 9'd0;
            read_word       <= 10'd0;
            read_symbol     <= 4'd0;
            drain_last_word <= 10'd0;
        end else if (drain_start) begin
            drain_busy      <= 1'b1;
            read_index      <= 9'd0;
            read_word       <= drain_base;
            read_symbol     <= drain_symbol;
            drain_last_word <= drain_base + {1'b0, LAST_WORD};
        end else if (read_grant) begin
            drain_busy      <= ~last_read;
            read_index      <= read_index + 9'd1;
            read_word       <= read_word + 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Word buffer, allocated at the grant and filled at the return
    // ------------------------------------------------------------------------

    wire [511:0] entry_data;
    reg  [3:0]   entry_symbol [0:3];
    reg  [8:0]   entry_word   [0:3];
    reg  [3:0]   entry_filled;
    reg  [1:0]   allocate_pointer;
    reg  [1:0]   fill_pointer;
    reg  [1:0]   head_pointer;
    reg          head_odd;

    wire         head_ready = entry_filled[head_pointer];
    wire         load       = ~out_valid | out_ready;
    wire         pop        = load & head_ready & head_odd;

    always @(posedge clk) begin
        if (read_grant) begin
            entry_symbol[allocate_pointer] <= read_symbol;
            entry_word[allocate_pointer]   <= read_index;
        end
    end

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;
            wire             entry_clock;
            reg  [127:0]     entry;

            cic_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (data_valid & (fill_pointer == INDEX)),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= data;
            end

            assign entry_data[128*e +: 128] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            entry_filled     <= 4'b0000;
            entry_count      <= 3'd0;
            allocate_pointer <= 2'd0;
            fill_pointer     <= 2'd0;
            head_pointer     <= 2'd0;
            head_odd         <= 1'b0;
        end else begin
            if (read_grant)
                allocate_pointer <= allocate_pointer + 2'd1;
            if (data_valid) begin
                entry_filled[fill_pointer] <= 1'b1;
                fill_pointer               <= fill_pointer + 2'd1;
            end
            if (load & head_ready)
                head_odd <= ~head_odd;
            if (pop) begin
                entry_filled[head_pointer] <= 1'b0;
                head_pointer               <= head_pointer + 2'd1;
            end
            entry_count <= entry_count + {2'd0, read_grant} - {2'd0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------

    wire [127:0] head_data = entry_data[128*head_pointer +: 128];

    always @(posedge clk) begin
        if (!core_rst_n || reset)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= head_ready;
    end

    always @(posedge clk) begin
        if (load & head_ready) begin
            out_data   <= head_odd ? head_data[127:64] : head_data[63:0];
            out_symbol <= entry_symbol[head_pointer];
            out_bin    <= {entry_word[head_pointer], head_odd};
        end
    end

endmodule

`default_nettype wire
