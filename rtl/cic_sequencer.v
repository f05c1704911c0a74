// ============================================================================
// cic_sequencer.v
// Framing, pair detection, phase control and ring slots
// ============================================================================
`default_nettype none

module cic_sequencer (
    input  wire        clk,
    input  wire        reset,

    // Strobes
    input  wire        frame_strobe,
    input  wire        slot_strobe,

    // Configuration
    input  wire [1:0]  active_cell_enable,
    input  wire [3:0]  active_pair0_symbol,
    input  wire [3:0]  active_pair1_symbol,
    input  wire [1:0]  pending_cell_enable,
    input  wire [3:0]  pending_pair0_symbol,
    input  wire [3:0]  pending_pair1_symbol,
    input  wire        commit_pending,
    output reg         config_copy,

    // Tag check
    input  wire        check_start,
    input  wire [3:0]  check_symbol,

    // Dispatch
    input  wire        start_request,
    input  wire [3:0]  start_symbol,
    input  wire        start_commit,
    output reg         start_go,
    output reg  [9:0]  symbol_base,
    output reg         symbol_to_estimator,
    output reg         symbol_half,
    input  wire        symbol_complete,
    input  wire        symbol_error,
    input  wire        estimator_idle,

    // Pilots and estimator
    output reg         pair_start,
    output reg  [4:0]  pair_slot,
    output reg         pair_lte_symbol4,
    output reg         pair_first_average,
    output reg         pair_abort,
    output reg         response_start,
    input  wire        response_done,

    // Resampler and canceller
    output reg         resample_start,
    input  wire        resample_done,
    input  wire        resampler_busy,
    output reg  [9:0]  half0_base,
    output reg  [9:0]  half1_base,
    input  wire        half_cancelled,
    input  wire        cancelled_half,

    // Drain
    output wire        drain_valid,
    output wire [9:0]  drain_base,
    output wire [3:0]  drain_symbol,
    input  wire        drain_start,

    // Status
    output reg         framed,
    output reg  [4:0]  slot_number,
    output wire        strobe_missed
);

    localparam [2:0] IDLE          = 3'd0;
    localparam [2:0] FIRST_HALF    = 3'd1;
    localparam [2:0] BETWEEN       = 3'd2;
    localparam [2:0] SECOND_HALF   = 3'd3;
    localparam [2:0] RESPONSE_WAIT = 3'd4;
    localparam [2:0] RESPONSE      = 3'd5;
    localparam [2:0] RESAMPLE      = 3'd6;

    function [9:0] slot_base;
        input [1:0] slot;
        begin
            case (slot)
                2'd1:    slot_base = 10'd306;
                2'd2:    slot_base = 10'd612;
                default: slot_base = 10'd0;
            endcase
        end
    endfunction

    function [1:0] slot_next;
        input [1:0] slot;
        begin
            slot_next = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Slot count and framing
    // ------------------------------------------------------------------------

    // A strobe reaches the tag check eight cycles after its axi_clk sample,
    // so one sampled at least eight cycles before a bin 0 is accepted marks
    // that symbol and a later one the next.
    reg  [5:0] frame_delay;
    reg  [5:0] slot_delay;
    reg        frame_request;
    reg        slot_seen;

    wire symbol0_start = check_start & (check_symbol == 4'd0);

    assign strobe_missed = symbol0_start & framed & ~slot_seen;

    always @(posedge clk) begin
        if (reset) begin
            frame_delay   <= 6'd0;
            slot_delay    <= 6'd0;
            frame_request <= 1'b0;
            slot_seen     <= 1'b0;
            framed        <= 1'b0;
            slot_number   <= 5'd0;
        end else begin
            frame_delay   <= {frame_delay[4:0], frame_strobe};
            slot_delay    <= {slot_delay[4:0], slot_strobe};
            frame_request <= frame_delay[5] | (frame_request & ~symbol0_start);
            slot_seen     <= slot_delay[5] | (slot_seen & ~symbol0_start);
            if (symbol0_start) begin
                if (frame_request) begin
                    framed      <= 1'b1;
                    slot_number <= 5'd0;
                end else if (framed) begin
                    slot_number <= (slot_number == 5'd19) ? 5'd0 : slot_number + 5'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol start decision
    // ------------------------------------------------------------------------

    reg  [2:0] state;
    reg        expect_second;
    reg  [3:0] expected_symbol;
    reg        candidate_open;
    reg  [3:0] open_symbol;
    reg        symbol_open;
    reg        decided;
    reg        launch;
    reg        resample_finished;
    reg        cancel_finished;

    // Three slots, held in four entries so that a two-bit index stays in range
    reg  [3:0] slot_used;
    reg  [3:0] slot_whole;
    reg  [3:0] slot_hold;
    reg  [3:0] slot_symbol [0:3];
    reg  [1:0] write_slot;
    reg  [1:0] current_slot;
    reg  [1:0] drain_slot;
    reg  [1:0] first_slot;
    reg  [1:0] second_slot;

    wire       deciding    = start_request & ~decided & ~start_go;
    wire       is_second   = expect_second & (start_symbol == expected_symbol);
    wire       mismatch    = deciding & (state == BETWEEN) & ~is_second;
    wire       pair_busy   = (state == RESPONSE_WAIT) | (state == RESPONSE) | (state == RESAMPLE);
    wire       response_go = (state == RESPONSE_WAIT) & estimator_idle & ~resampler_busy;
    wire       resample_go = (state == RESPONSE) & response_done;

    // A commit is taken at a pair start of the pending copy, but never at the
    // second half of the pair in progress, so a pair keeps one configuration.
    wire       pending_match = (start_symbol == pending_pair0_symbol) |
                               (start_symbol == pending_pair1_symbol);
    wire       copy_now      = start_commit & commit_pending & pending_match & ~is_second;

    wire [3:0] pair0_symbol  = copy_now ? pending_pair0_symbol : active_pair0_symbol;
    wire [3:0] pair1_symbol  = copy_now ? pending_pair1_symbol : active_pair1_symbol;
    wire [1:0] cell_enable   = copy_now ? pending_cell_enable  : active_cell_enable;
    wire       candidate     = ~is_second & ((start_symbol == pair0_symbol) |
                                             (start_symbol == pair1_symbol));

    // A pair start, or a copy, waits until the previous pair has ended.
    wire       slot_free   = ~slot_used[write_slot];
    wire       hold_off    = (candidate | copy_now) & pair_busy;
    wire       decide      = deciding & ~mismatch & slot_free & ~hold_off;
    wire       open_pair   = decide & candidate & framed & (cell_enable != 2'b00);
    wire       join_pair   = decide & is_second & (state == BETWEEN);
    wire       pair_bins   = open_pair | join_pair;
    wire       half_error  = symbol_error & ((state == FIRST_HALF) | (state == SECOND_HALF));

    // ------------------------------------------------------------------------
    // Dispatch handshake and pair pulses
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            decided        <= 1'b0;
            start_go       <= 1'b0;
            launch         <= 1'b0;
            pair_start     <= 1'b0;
            config_copy    <= 1'b0;
            pair_abort     <= 1'b0;
            response_start <= 1'b0;
            resample_start <= 1'b0;
        end else begin
            decided        <= decide;
            start_go       <= decided;
            launch         <= open_pair;
            pair_start     <= launch;
            config_copy    <= decide & copy_now;
            pair_abort     <= mismatch | half_error;
            response_start <= response_go;
            resample_start <= resample_go;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            symbol_base         <= 10'd0;
            symbol_to_estimator <= 1'b0;
            symbol_half         <= 1'b0;
        end else if (decide) begin
            symbol_base         <= slot_base(write_slot);
            symbol_to_estimator <= pair_bins;
            symbol_half         <= join_pair;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pair_slot        <= 5'd0;
            pair_lte_symbol4 <= 1'b0;
            half0_base       <= 10'd0;
            half1_base       <= 10'd0;
        end else begin
            if (open_pair) begin
                pair_slot        <= slot_number;
                pair_lte_symbol4 <= (start_symbol != pair0_symbol);
                half0_base       <= slot_base(write_slot);
            end
            if (join_pair)
                half1_base <= slot_base(write_slot);
        end
    end

    // Averaging restarts after a reset or a copy
    always @(posedge clk) begin
        if (reset)
            pair_first_average <= 1'b1;
        else if (decide & copy_now)
            pair_first_average <= 1'b1;
        else if (response_go)
            pair_first_average <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Pair state
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            state             <= IDLE;
            resample_finished <= 1'b0;
            cancel_finished   <= 1'b0;
            first_slot        <= 2'd0;
            second_slot       <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (open_pair) begin
                        state      <= FIRST_HALF;
                        first_slot <= write_slot;
                    end
                end
                FIRST_HALF: begin
                    if (symbol_error)
                        state <= IDLE;
                    else if (symbol_complete)
                        state <= BETWEEN;
                end
                BETWEEN: begin
                    if (mismatch) begin
                        state <= IDLE;
                    end else if (join_pair) begin
                        state       <= SECOND_HALF;
                        second_slot <= write_slot;
                    end
                end
                SECOND_HALF: begin
                    if (symbol_error)
                        state <= IDLE;
                    else if (symbol_complete)
                        state <= RESPONSE_WAIT;
                end
                RESPONSE_WAIT: begin
                    if (response_go)
                        state <= RESPONSE;
                end
                RESPONSE: begin
                    if (resample_go) begin
                        state             <= RESAMPLE;
                        resample_finished <= 1'b0;
                        cancel_finished   <= 1'b0;
                    end
                end
                RESAMPLE: begin
                    if (resample_done)
                        resample_finished <= 1'b1;
                    if (half_cancelled & cancelled_half)
                        cancel_finished <= 1'b1;
                    if (resample_finished & cancel_finished)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pair structure, kept whether or not the pair is cancelled
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            expect_second   <= 1'b0;
            expected_symbol <= 4'd0;
            candidate_open  <= 1'b0;
            open_symbol     <= 4'd0;
            symbol_open     <= 1'b0;
        end else if (decide) begin
            expect_second   <= 1'b0;
            candidate_open  <= candidate;
            open_symbol     <= start_symbol;
            symbol_open     <= 1'b1;
        end else if (mismatch) begin
            expect_second   <= 1'b0;
        end else if (symbol_complete) begin
            expect_second   <= candidate_open;
            expected_symbol <= open_symbol + 4'd1;
            candidate_open  <= 1'b0;
            symbol_open     <= 1'b0;
        end else if (symbol_error & symbol_open) begin
            expect_second   <= 1'b0;
            candidate_open  <= 1'b0;
            symbol_open     <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Ring slots
    // ------------------------------------------------------------------------

    // A slot is free again once its drain has started. The input writer then
    // trails the drain's reads word by word.

    wire drop_symbol    = symbol_error & symbol_open;
    wire release_first  = mismatch | half_error |
                          (half_cancelled & ~cancelled_half & (state == RESAMPLE));
    wire release_second = half_cancelled & cancelled_half & (state == RESAMPLE);

    always @(posedge clk) begin
        if (reset) begin
            slot_used    <= 4'b0000;
            slot_whole   <= 4'b0000;
            slot_hold    <= 4'b0000;
            write_slot   <= 2'd0;
            current_slot <= 2'd0;
            drain_slot   <= 2'd0;
        end else begin
            if (decide) begin
                slot_used[write_slot]  <= 1'b1;
                slot_whole[write_slot] <= 1'b0;
                slot_hold[write_slot]  <= pair_bins;
                current_slot           <= write_slot;
                write_slot             <= slot_next(write_slot);
            end
            if (symbol_complete)
                slot_whole[current_slot] <= 1'b1;
            if (drop_symbol) begin
                slot_used[current_slot] <= 1'b0;
                write_slot              <= current_slot;
            end
            if (release_first)
                slot_hold[first_slot] <= 1'b0;
            if (release_second)
                slot_hold[second_slot] <= 1'b0;
            if (drain_start) begin
                slot_used[drain_slot] <= 1'b0;
                drain_slot            <= slot_next(drain_slot);
            end
        end
    end

    always @(posedge clk) begin
        if (decide)
            slot_symbol[write_slot] <= start_symbol;
    end

    assign drain_valid  = slot_used[drain_slot] & slot_whole[drain_slot] & ~slot_hold[drain_slot];
    assign drain_base   = slot_base(drain_slot);
    assign drain_symbol = slot_symbol[drain_slot];

endmodule

`default_nettype wire
