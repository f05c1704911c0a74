// ============================================================================
// cic_stream_in.v
// Input stream registers, tag check and ring writer
// ============================================================================
`default_nettype none

module cic_stream_in (
    input  wire         clk,
    input  wire         reset,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // Input stream
    input  wire         in_valid,
    output reg          in_ready,
    input  wire [63:0]  in_data,
    input  wire [3:0]   in_symbol,
    input  wire [9:0]   in_bin,

    input  wire         commit_pending,

    // Tag check
    output wire         check_start,
    output wire         check_error,
    output wire [3:0]   check_symbol,

    // Symbol starts at the dispatch
    output wire         start_request,
    output wire [3:0]   start_symbol,
    output wire         start_commit,
    input  wire         start_go,
    input  wire [9:0]   symbol_base,
    input  wire         symbol_to_estimator,
    input  wire         symbol_half,
    output wire         symbol_complete,
    output wire         symbol_error,

    // Ring writes, behind the drain's reads
    input  wire         drain_busy,
    input  wire [9:0]   drain_next_word,
    input  wire [9:0]   drain_last_word,
    output wire         write_valid,
    output wire [9:0]   write_word,
    output wire [127:0] write_data,
    input  wire         write_grant,

    // Pair bins to the estimator
    input  wire         estimator_flush,
    output reg          bin_valid,
    output reg          bin_half,
    output reg  [9:0]   bin_index,
    output reg  [63:0]  bin_data,
    input  wire         bin_ready,
    output wire         estimator_idle
);

    localparam [9:0] LAST_BIN = 10'd611;
    localparam [2:0] DEPTH    = 3'd4;

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg         port_valid;
    reg         port_commit;
    reg  [63:0] port_data;
    reg  [3:0]  port_symbol;
    reg  [9:0]  port_bin;

    // Loaded on every edge, so the pins see no enable logic
    always @(posedge clk) begin
        port_data   <= in_data;
        port_symbol <= in_symbol;
        port_bin    <= in_bin;
        port_commit <= commit_pending;
    end

    always @(posedge clk) begin
        if (reset)
            port_valid <= 1'b0;
        else
            port_valid <= in_valid & in_ready;
    end

    // ------------------------------------------------------------------------
    // Tag check
    // ------------------------------------------------------------------------

    reg         discarding;
    reg         symbol_open;
    reg  [9:0]  expect_bin;
    reg  [3:0]  expect_symbol;

    wire bin_zero       = (port_bin == 10'd0);
    wire in_order       = (port_bin == expect_bin) & (port_symbol == expect_symbol);
    wire check_continue = port_valid & ~discarding & symbol_open & in_order;

    assign check_start  = port_valid & bin_zero & (discarding | ~symbol_open);
    assign check_error  = port_valid & ~discarding & (symbol_open ? ~in_order : ~bin_zero);
    assign check_symbol = port_symbol;

    always @(posedge clk) begin
        if (reset) begin
            discarding    <= 1'b1;
            symbol_open   <= 1'b0;
            expect_bin    <= 10'd0;
            expect_symbol <= 4'd0;
        end else if (check_start) begin
            discarding    <= 1'b0;
            symbol_open   <= 1'b1;
            expect_bin    <= 10'd1;
            expect_symbol <= port_symbol;
        end else if (check_error) begin
            discarding    <= 1'b1;
            symbol_open   <= 1'b0;
        end else if (check_continue) begin
            expect_bin    <= expect_bin + 10'd1;
            if (port_bin == LAST_BIN)
                symbol_open <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Bin queue
    // ------------------------------------------------------------------------

    // Entry: commit, error, start, symbol, bin, data
    wire [323:0] queue_entries;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_head;
    reg  [2:0]   queue_count;

    wire         push = check_start | check_continue | check_error;
    wire         pop;

    wire [80:0]  head_entry  = queue_entries[81*queue_head +: 81];
    wire         head_valid  = (queue_count != 3'd0);
    wire [63:0]  head_data   = head_entry[63:0];
    wire [9:0]   head_bin    = head_entry[73:64];
    wire         head_start  = head_entry[78];
    wire         head_error  = head_entry[79];

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;
            wire             entry_clock;
            reg  [80:0]      entry;

            cic_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (push & (queue_tail == INDEX)),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= {port_commit, check_error, check_start, port_symbol, port_bin, port_data};
            end

            assign queue_entries[81*e +: 81] = entry;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            queue_tail  <= 2'd0;
            queue_head  <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 2'd1;
            if (pop)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // in_ready is registered, so it keeps room for the bin in the port
    // registers and for one more taken on the next edge.
    wire [2:0] count_next = queue_count + {2'd0, push} - {2'd0, pop};

    always @(posedge clk) begin
        if (!core_rst_n)
            in_ready <= 1'b0;
        else
            in_ready <= reset | (count_next + {2'd0, in_ready} < DEPTH);
    end

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------

    reg         start_taken;
    reg  [63:0] even_data;
    reg  [9:0]  next_word;

    wire head_bin_data  = head_valid & ~head_error & (~head_start | start_taken | start_go);
    wire head_odd       = head_bin[0];
    wire estimator_room = ~bin_valid;
    wire bin_resources  = ~symbol_to_estimator | estimator_room;
    wire word_drained   = ~drain_busy | (next_word < drain_next_word) |
                          (next_word > drain_last_word);
    wire pop_bin        = head_bin_data & bin_resources & (~head_odd | write_grant);
    wire pop_error      = head_valid & head_error;

    assign pop             = pop_bin | pop_error;
    assign start_request   = head_valid & head_start & ~start_taken & ~start_go;
    assign start_symbol    = head_entry[77:74];
    assign start_commit    = head_entry[80];
    assign symbol_complete = pop_bin & (head_bin == LAST_BIN);
    assign symbol_error    = pop_error;

    always @(posedge clk) begin
        if (reset)
            start_taken <= 1'b0;
        else if (pop)
            start_taken <= 1'b0;
        else if (start_go)
            start_taken <= 1'b1;
    end

    // Ring word of a bin pair
    always @(posedge clk) begin
        if (pop_bin & ~head_odd)
            even_data <= head_data;
    end

    always @(posedge clk) begin
        if (reset)
            next_word <= 10'd0;
        else if (start_go)
            next_word <= symbol_base;
        else if (pop_bin & head_odd)
            next_word <= next_word + 10'd1;
    end

    assign write_valid = head_bin_data & head_odd & bin_resources & word_drained;
    assign write_word  = next_word;
    assign write_data  = {head_data, even_data};

    // ------------------------------------------------------------------------
    // Estimator stage
    // ------------------------------------------------------------------------

    wire load_estimator = pop_bin & symbol_to_estimator;

    always @(posedge clk) begin
        if (reset | estimator_flush)
            bin_valid <= 1'b0;
        else if (load_estimator)
            bin_valid <= 1'b1;
        else if (bin_ready)
            bin_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (load_estimator) begin
            bin_half  <= symbol_half;
            bin_index <= head_bin;
            bin_data  <= head_data;
        end
    end

    assign estimator_idle = ~bin_valid;

endmodule

`default_nettype wire
