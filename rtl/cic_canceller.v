// ============================================================================
// cic_canceller.v
// Subtracts the interference estimate from the stored bins
// ============================================================================
`default_nettype none

module cic_canceller (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Bin sums from the resampler
    input  wire         sum_valid,
    output wire         sum_ready,
    input  wire         sum_half,
    input  wire         sum_antenna,
    input  wire [9:0]   sum_bin,
    input  wire [23:0]  sum_re,
    input  wire [23:0]  sum_im,

    // Ring slots of the pair
    input  wire [9:0]   half0_base,
    input  wire [9:0]   half1_base,

    // Ring reads
    output wire         read_valid,
    output wire [9:0]   read_word,
    input  wire         read_grant,
    input  wire         data_valid,
    input  wire [127:0] data,

    // Write-back
    output reg          write_valid,
    output reg  [9:0]   write_word,
    output reg  [127:0] write_data,

    // Cancelled halves
    output reg          half_done,
    output reg          done_half
);

    localparam [8:0]  LAST_WORD  = 9'd305;
    localparam [17:0] LIMIT_HIGH = 18'h10000;
    localparam [17:0] LIMIT_LOW  = 18'h30000;

    // An estimate beyond +-65536 saturates the result whatever the bin, so
    // it is clamped to 18 bits before the subtraction.
    function [17:0] clamp;
        input [23:0] value;
        begin
            if (!value[23] && value > 24'd65536)
                clamp = LIMIT_HIGH;
            else if (value[23] && value < 24'hFF0000)
                clamp = LIMIT_LOW;
            else
                clamp = value[17:0];
        end
    endfunction

    function [15:0] subtract;
        input [15:0] sample;
        input [17:0] estimate;
        reg   [18:0] difference;
        begin
            difference = {{3{sample[15]}}, sample} - {estimate[17], estimate};
            if (!difference[18] && difference[17:15] != 3'b000)
                subtract = 16'h7FFF;
            else if (difference[18] && difference[17:15] != 3'b111)
                subtract = 16'h8000;
            else
                subtract = difference[15:0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sum pairing
    // ------------------------------------------------------------------------

    reg  [17:0]  even_re;
    reg  [17:0]  even_im;

    // Entry: last word, half, antenna, ring word, estimates
    wire [339:0] queue_entries;
    reg  [1:0]   queue_tail;
    reg  [1:0]   queue_issue;
    reg  [1:0]   queue_head;
    reg  [2:0]   queue_count;
    reg  [2:0]   queue_waiting;
    reg          ring_valid;

    wire         sum_take  = sum_valid & sum_ready;
    wire         push      = sum_take & sum_bin[0];
    wire         retire    = data_valid;
    wire [9:0]   half_base = sum_half ? half1_base : half0_base;

    assign sum_ready = (queue_count != 3'd4);

    always @(posedge clk) begin
        if (sum_take & ~sum_bin[0]) begin
            even_re <= clamp(sum_re);
            even_im <= clamp(sum_im);
        end
    end

    genvar e;

    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            localparam [1:0] INDEX = e;
            wire             entry_clock;
            reg  [84:0]      entry;

            cic_clock_gate u_gate_entry (
                .clk         (clk),
                .enable      (push & (queue_tail == INDEX)),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= {sum_bin[9:1] == LAST_WORD, sum_half, sum_antenna,
                          half_base + {1'b0, sum_bin[9:1]},
                          clamp(sum_im), clamp(sum_re), even_im, even_re};
            end

            assign queue_entries[85*e +: 85] = entry;
        end
    endgenerate

    // Reads leave in queue order and return in that order a fixed time after
    // their grant. Within a pass every word differs, and a word comes round
    // again only a whole pass later, far beyond the four entries in flight.
    always @(posedge clk) begin
        if (reset) begin
            queue_tail    <= 2'd0;
            queue_issue   <= 2'd0;
            queue_head    <= 2'd0;
            queue_count   <= 3'd0;
            queue_waiting <= 3'd0;
        end else begin
            if (push)
                queue_tail  <= queue_tail + 2'd1;
            if (read_grant)
                queue_issue <= queue_issue + 2'd1;
            if (retire)
                queue_head  <= queue_head + 2'd1;
            queue_count   <= queue_count + {2'd0, push} - {2'd0, retire};
            queue_waiting <= queue_waiting + {2'd0, push} - {2'd0, read_grant};
        end
    end

    assign read_valid = (queue_waiting != 3'd0);
    assign read_word  = queue_entries[85*queue_issue + 72 +: 10];

    // ------------------------------------------------------------------------
    // Subtraction
    // ------------------------------------------------------------------------

    reg  [127:0] ring_word;
    reg  [84:0]  ring_entry;
    wire         ring_clock;
    wire         result_clock;

    always @(posedge clk) begin
        if (reset)
            ring_valid <= 1'b0;
        else
            ring_valid <= data_valid;
    end

    cic_clock_gate u_gate_ring (
        .clk         (clk),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clock (ring_clock)
    );

    // The entry leaves the queue with its ring word.
    always @(posedge ring_clock) begin
        ring_word  <= data;
        ring_entry <= queue_entries[85*queue_head +: 85];
    end

    wire        antenna  = ring_entry[82];
    wire [71:0] estimate = ring_entry[71:0];
    wire [15:0] even_i   = antenna ? ring_word[47:32]   : ring_word[15:0];
    wire [15:0] even_q   = antenna ? ring_word[63:48]   : ring_word[31:16];
    wire [15:0] odd_i    = antenna ? ring_word[111:96]  : ring_word[79:64];
    wire [15:0] odd_q    = antenna ? ring_word[127:112] : ring_word[95:80];
    wire [15:0] even_i_z = subtract(even_i, estimate[17:0]);
    wire [15:0] even_q_z = subtract(even_q, estimate[35:18]);
    wire [15:0] odd_i_z  = subtract(odd_i, estimate[53:36]);
    wire [15:0] odd_q_z  = subtract(odd_q, estimate[71:54]);

    cic_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (ring_valid),
        .test_enable (scan_en),
        .gated_clock (result_clock)
    );

    always @(posedge result_clock) begin
        write_word <= ring_entry[81:72];
        if (antenna)
            write_data <= {odd_q_z, odd_i_z, ring_word[95:64], even_q_z, even_i_z, ring_word[31:0]};
        else
            write_data <= {ring_word[127:96], odd_q_z, odd_i_z, ring_word[63:32], even_q_z, even_i_z};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_valid <= 1'b0;
            half_done   <= 1'b0;
            done_half   <= 1'b0;
        end else begin
            write_valid <= ring_valid;
            half_done   <= ring_valid & ring_entry[84] & antenna;
            if (ring_valid)
                done_half <= ring_entry[83];
        end
    end

endmodule

`default_nettype wire
