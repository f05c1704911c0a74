// ============================================================================
// cic_estimator.v
// Tap correlation, averaging and tone responses
// ============================================================================
`default_nettype none

module cic_estimator (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [1:0]   cell_enable,
    input  wire [8:0]   cell0_id,
    input  wire [8:0]   cell1_id,
    input  wire [15:0]  tap_step,
    input  wire [15:0]  rot_step,
    input  wire [4:0]   freq_offset,
    input  wire [2:0]   avg_shift,

    input  wire [799:0] pilot_bits,
    input  wire         pilots_ready,

    input  wire         pair_start,
    input  wire         pair_lte_symbol4,
    input  wire         pair_first_average,
    input  wire         pair_abort,

    input  wire         bin_valid,
    input  wire         bin_half,
    input  wire [9:0]   bin_index,
    input  wire [63:0]  bin_data,
    output wire         bin_ready,

    input  wire         response_start,
    output reg          response_done,
    output wire         busy,

    output reg          tone_write_valid,
    output reg          tone_write_antenna,
    output reg  [7:0]   tone_write_address,
    output reg  [127:0] tone_write_data,

    output reg          dp_request_valid,
    output reg          dp_request_write,
    output reg  [5:0]   dp_request_address,
    output reg  [255:0] dp_request_data,
    input  wire [255:0] dp_read_data
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------
    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_SETUP     = 3'd1;
    localparam [2:0] STATE_CORRELATE = 3'd2;
    localparam [2:0] STATE_AVERAGE   = 3'd3;
    localparam [2:0] STATE_RESPOND   = 3'd4;

    localparam [1:0] BASE_ZERO = 2'd0;
    localparam [1:0] BASE_LOAD = 2'd1;
    localparam [1:0] BASE_SELF = 2'd2;

    localparam [5:0] AVERAGED_WORD = 6'd40;
    localparam [7:0] LAST_TONE     = 8'd199;

    integer i;

    // ------------------------------------------------------------------------
    // Pair state
    // ------------------------------------------------------------------------
    reg [2:0] state;
    reg [5:0] setup_count;
    reg       response_requested;
    reg       first_average;

    wire correlation_drained;
    wire average_burst_end;
    wire last_tone_written;

    always @(posedge clk) begin
        if (reset || pair_abort) begin
            state              <= STATE_IDLE;
            setup_count        <= 6'd0;
            response_requested <= 1'b0;
            first_average      <= 1'b0;
            response_done      <= 1'b0;
        end else if (pair_start) begin
            state              <= STATE_SETUP;
            setup_count        <= 6'd0;
            response_requested <= 1'b0;
            first_average      <= pair_first_average;
            response_done      <= 1'b0;
        end else begin
            response_done <= 1'b0;
            case (state)
                STATE_SETUP: begin
                    setup_count <= setup_count + 6'd1;
                    if (setup_count == 6'd63)
                        state <= STATE_CORRELATE;
                end
                STATE_CORRELATE: begin
                    if (response_start)
                        response_requested <= 1'b1;
                    if (response_requested && correlation_drained)
                        state <= STATE_AVERAGE;
                end
                STATE_AVERAGE: begin
                    if (average_burst_end)
                        state <= STATE_RESPOND;
                end
                STATE_RESPOND: begin
                    if (last_tone_written) begin
                        state         <= STATE_IDLE;
                        response_done <= 1'b1;
                    end
                end
                default: ;
            endcase
        end
    end

    assign busy = (state != STATE_IDLE);

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    wire bin_accept;
    wire average_step;
    wire datapath_clock;
    wire bin_clock;
    wire average_clock;

    cic_clock_gate u_gate_datapath (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clock (datapath_clock)
    );

    cic_clock_gate u_gate_bins (
        .clk         (clk),
        .enable      (bin_accept),
        .test_enable (scan_en),
        .gated_clock (bin_clock)
    );

    cic_clock_gate u_gate_average (
        .clk         (clk),
        .enable      (average_step),
        .test_enable (scan_en),
        .gated_clock (average_clock)
    );

    // ------------------------------------------------------------------------
    // Tone grid of the four cell-ports
    // ------------------------------------------------------------------------
    function [2:0] residue6;
        input [8:0] value;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [8:0] remainder;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            remainder = value % 9'd6;
            residue6  = remainder[2:0];
        end
    endfunction

    wire [2:0] cell0_residue = residue6(cell0_id);
    wire [2:0] cell1_residue = residue6(cell1_id);

    function [2:0] port_shift;
        input [2:0] residue;
        input       offset;
        begin
            if (!offset)
                port_shift = residue;
            else if (residue >= 3'd3)
                port_shift = residue - 3'd3;
            else
                port_shift = residue + 3'd3;
        end
    endfunction

    // Port 0 sits at v = 0 in LTE symbol 0 and at v = 3 in symbol 4. The
    // shifts are taken at the pair start, when the configuration and the
    // symbol are already valid.
    reg [2:0] tone_shift [0:3];

    always @(posedge clk) begin
        if (pair_start) begin
            tone_shift[0] <= port_shift(cell0_residue, pair_lte_symbol4);
            tone_shift[1] <= port_shift(cell0_residue, !pair_lte_symbol4);
            tone_shift[2] <= port_shift(cell1_residue, pair_lte_symbol4);
            tone_shift[3] <= port_shift(cell1_residue, !pair_lte_symbol4);
        end
    end

    // ------------------------------------------------------------------------
    // Bin stage
    // ------------------------------------------------------------------------
    reg [63:0] bin_current;
    reg [63:0] bin_previous;
    reg        current_half;
    reg [7:0]  pending;

    assign bin_ready  = (state == STATE_CORRELATE) && pilots_ready && !response_requested && (pending == 8'd0);
    assign bin_accept = bin_valid && bin_ready;

    always @(posedge bin_clock) begin
        bin_previous <= bin_current;
        bin_current  <= bin_data;
        current_half <= bin_half;
    end

    // ------------------------------------------------------------------------
    // Tone trackers, one per cell-port
    // ------------------------------------------------------------------------
    reg [7:0]  tone_number     [0:3];
    reg [10:0] tone_subcarrier [0:3];
    reg [10:0] tone_half_bin   [0:3];
    reg [15:0] tone_tap_phase  [0:3];
    reg [15:0] tone_rotation   [0:3];

    reg [3:0] tone_complete;
    reg [9:0] completion_bin;

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            completion_bin = tone_half_bin[i][10:1] + {9'd0, tone_half_bin[i][0]};
            if (bin_index == 10'd0)
                tone_complete[i] = ({2'd0, tone_shift[i]} + freq_offset) == 5'd0;
            else
                tone_complete[i] = (completion_bin == bin_index) && (tone_number[i] <= LAST_TONE);
        end
    end

    // ------------------------------------------------------------------------
    // Observation selection
    // ------------------------------------------------------------------------
    reg        g1_valid;
    reg        g2_valid;
    reg [1:0]  queue_valid;
    reg [2:0]  emit_index;

    wire [1:0] queue_count  = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
    wire [1:0] queue_claims = queue_count + {1'b0, g1_valid} + {1'b0, g2_valid};
    wire       emit         = (pending != 8'd0) && (queue_claims < 2'd2);

    always @(*) begin
        emit_index = 3'd0;
        for (i = 7; i >= 0; i = i - 1)
            if (pending[i])
                emit_index = i[2:0];
    end

    wire [1:0] emit_port    = emit_index[2:1];
    wire       emit_antenna = emit_index[0];
    wire       emit_advance = emit && emit_antenna;

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start)
            pending <= 8'd0;
        else if (bin_accept)
            pending <= {{2{tone_complete[3]}}, {2{tone_complete[2]}}, {2{tone_complete[1]}}, {2{tone_complete[0]}}};
        else if (emit)
            pending[emit_index] <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Tracker update
    // ------------------------------------------------------------------------
    // One adder serves the rotation phases nu * rot_step of the first half.
    // Setup multiplies nu of tone 0 by rot_step bit by bit, and each later
    // tone adds 6 times rot_step, or 7 times across the skipped DC
    // subcarrier. The configuration holds still through a pair, so its
    // multiples are taken once during setup.
    reg [15:0] rotation_six;
    reg [15:0] rotation_seven;
    reg [15:0] tap_step3;

    always @(posedge datapath_clock) begin
        if (state == STATE_SETUP) begin
            rotation_six   <= {rot_step[13:0], 2'd0} + {rot_step[14:0], 1'd0};
            rotation_seven <= {rot_step[12:0], 3'd0} - rot_step;
            tap_step3      <= tap_step + {tap_step[14:0], 1'b0};
        end
    end

    wire        setup_phase    = (state == STATE_SETUP);
    wire [1:0]  setup_port     = setup_count[5:4];
    wire [15:0] setup_nu       = {13'd0, tone_shift[setup_port]} + {11'd0, freq_offset} - 16'd612;
    wire        setup_bit      = setup_nu[~setup_count[3:0]];

    wire [10:0] next_subcarrier = tone_subcarrier[emit_port] + 11'd6;
    wire        crosses_dc      = (tone_subcarrier[emit_port] < 11'd600) && (next_subcarrier >= 11'd600);

    wire [1:0]  rotation_port  = setup_phase ? setup_port : emit_port;
    wire [15:0] rotation_old   = tone_rotation[rotation_port];
    wire [15:0] rotation_sum   = setup_phase ? {rotation_old[14:0], 1'b0} + (setup_bit ? rot_step : 16'd0)
                                             : rotation_old + (crosses_dc ? rotation_seven : rotation_six);

    always @(posedge clk) begin
        if (pair_start) begin
            for (i = 0; i < 4; i = i + 1)
                tone_rotation[i] <= 16'd0;
        end else if (setup_phase) begin
            tone_rotation[setup_port] <= rotation_sum;
        end else if (emit_advance && !current_half) begin
            tone_rotation[emit_port] <= rotation_sum;
        end

        if (bin_accept && (bin_index == 10'd0)) begin
            for (i = 0; i < 4; i = i + 1) begin
                tone_number[i]     <= 8'd0;
                tone_subcarrier[i] <= {8'd0, tone_shift[i]};
                tone_half_bin[i]   <= {8'd0, tone_shift[i]} + {6'd0, freq_offset};
                tone_tap_phase[i]  <= 16'd0;
            end
        end else if (emit_advance) begin
            tone_number[emit_port]     <= tone_number[emit_port] + 8'd1;
            tone_subcarrier[emit_port] <= next_subcarrier;
            tone_half_bin[emit_port]   <= tone_half_bin[emit_port] + (crosses_dc ? 11'd7 : 11'd6);
            tone_tap_phase[emit_port]  <= tone_tap_phase[emit_port] + tap_step;
        end
    end

    // ------------------------------------------------------------------------
    // Observation value and pilot
    // ------------------------------------------------------------------------
    // The quarter turn of a half-bin tone moves into its pilot, because
    // x * conj(p) = W * conj(-j * p) and -j * p has the bits (b1, !b0).
    wire [31:0] current_sample  = emit_antenna ? bin_current[63:32] : bin_current[31:0];
    wire [31:0] previous_sample = emit_antenna ? bin_previous[63:32] : bin_previous[31:0];
    wire        emit_alignment  = tone_half_bin[emit_port][0];

    wire [16:0] current_re      = {current_sample[15], current_sample[15:0]};
    wire [16:0] current_im      = {current_sample[31], current_sample[31:16]};
    wire [16:0] emit_value_re   = emit_alignment ? {previous_sample[15], previous_sample[15:0]} - current_re : current_re;
    wire [16:0] emit_value_im   = emit_alignment ? {previous_sample[31], previous_sample[31:16]} - current_im : current_im;

    // Each cell's 400 pilot bits are padded to 512, so any tone index selects
    // a defined bit.
    wire [511:0] cell0_pilots = {112'd0, pilot_bits[399:0]};
    wire [511:0] cell1_pilots = {112'd0, pilot_bits[799:400]};
    wire [7:0]   emit_tone    = tone_number[emit_port];
    wire [511:0] port_pilots  = emit_port[1] ? cell1_pilots : cell0_pilots;
    wire [1:0]   tone_pilot   = {port_pilots[{emit_tone, 1'b1}], port_pilots[{emit_tone, 1'b0}]};
    wire [1:0]   emit_pilot   = emit_alignment ? {!tone_pilot[0], tone_pilot[1]} : tone_pilot;

    reg [16:0] g1_value_re;
    reg [16:0] g1_value_im;
    reg        g1_alignment;
    reg [1:0]  g1_pilot;
    reg [2:0]  g1_stream;
    reg        g1_clear;
    reg [15:0] g1_tap_phase;
    reg [15:0] g1_rotation;

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            g1_valid <= 1'b0;
            g2_valid <= 1'b0;
        end else begin
            g1_valid <= emit;
            g2_valid <= g1_valid;
        end
    end

    always @(posedge datapath_clock) begin
        g1_value_re  <= emit_value_re;
        g1_value_im  <= emit_value_im;
        g1_alignment <= emit_alignment;
        g1_pilot     <= emit_pilot;
        g1_stream    <= {emit_antenna, emit_port};
        g1_clear     <= !current_half && (emit_tone == 8'd0);
        g1_tap_phase <= tone_tap_phase[emit_port];
        g1_rotation  <= current_half ? 16'd0 : tone_rotation[emit_port];
    end

    // W = rnd(201 * D, 8)
    wire [24:0] value_wide_re = {{8{g1_value_re[16]}}, g1_value_re};
    wire [24:0] value_wide_im = {{8{g1_value_im[16]}}, g1_value_im};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] weighted_re   = {value_wide_re[17:0], 7'd0} + {value_wide_re[18:0], 6'd0} + {value_wide_re[21:0], 3'd0} + value_wide_re + 25'd128;
    wire [24:0] weighted_im   = {value_wide_im[17:0], 7'd0} + {value_wide_im[18:0], 6'd0} + {value_wide_im[21:0], 3'd0} + value_wide_im + 25'd128;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [16:0] g2_x_re;
    reg [16:0] g2_x_im;
    reg [1:0]  g2_pilot;
    reg [2:0]  g2_stream;
    reg        g2_clear;
    reg [15:0] g2_tap_phase;
    reg [15:0] g2_rotation;

    always @(posedge datapath_clock) begin
        g2_x_re      <= g1_alignment ? weighted_re[24:8] : g1_value_re;
        g2_x_im      <= g1_alignment ? weighted_im[24:8] : g1_value_im;
        g2_pilot     <= g1_pilot;
        g2_stream    <= g1_stream;
        g2_clear     <= g1_clear;
        g2_tap_phase <= g1_tap_phase;
        g2_rotation  <= g1_rotation;
    end

    // o = x * conj(p) with p = (1 - 2*b0) + j(1 - 2*b1)
    wire [17:0] x_re_wide = {g2_x_re[16], g2_x_re};
    wire [17:0] x_im_wide = {g2_x_im[16], g2_x_im};
    wire [17:0] g2_o_re   = (g2_pilot[0] ? 18'd0 - x_re_wide : x_re_wide) + (g2_pilot[1] ? 18'd0 - x_im_wide : x_im_wide);
    wire [17:0] g2_o_im   = (g2_pilot[0] ? 18'd0 - x_im_wide : x_im_wide) + (g2_pilot[1] ? x_re_wide : 18'd0 - x_re_wide);

    // ------------------------------------------------------------------------
    // Observation queue
    // ------------------------------------------------------------------------
    reg [17:0] queue_o_re     [0:1];
    reg [17:0] queue_o_im     [0:1];
    reg [2:0]  queue_stream   [0:1];
    reg        queue_clear    [0:1];
    reg [15:0] queue_tap_phase[0:1];
    reg [15:0] queue_rotation [0:1];

    reg  [3:0] frame_count;
    wire       frame_pop = (state == STATE_CORRELATE) && (frame_count == 4'd8) && queue_valid[0];

    // After a pop the remaining entry moves to the head.
    wire       queue_shift = frame_pop && queue_valid[1];
    wire       push_slot   = frame_pop ? queue_valid[1] : queue_valid[0];

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            queue_valid <= 2'b00;
        end else begin
            case ({g2_valid, frame_pop})
                2'b01:   queue_valid <= {1'b0, queue_valid[1]};
                2'b10:   queue_valid <= queue_valid[0] ? 2'b11 : 2'b01;
                2'b11:   queue_valid <= queue_valid[1] ? 2'b11 : 2'b01;
                default: ;
            endcase
        end
    end

    always @(posedge datapath_clock) begin
        if (queue_shift) begin
            queue_o_re[0]      <= queue_o_re[1];
            queue_o_im[0]      <= queue_o_im[1];
            queue_stream[0]    <= queue_stream[1];
            queue_clear[0]     <= queue_clear[1];
            queue_tap_phase[0] <= queue_tap_phase[1];
            queue_rotation[0]  <= queue_rotation[1];
        end
        if (g2_valid) begin
            queue_o_re[push_slot]      <= g2_o_re;
            queue_o_im[push_slot]      <= g2_o_im;
            queue_stream[push_slot]    <= g2_stream;
            queue_clear[push_slot]     <= g2_clear;
            queue_tap_phase[push_slot] <= g2_tap_phase;
            queue_rotation[push_slot]  <= g2_rotation;
        end
    end

    // ------------------------------------------------------------------------
    // Correlation frames
    // ------------------------------------------------------------------------
    // An observation takes a frame of 10 cycles. Its phases leave in cycles
    // 0 to 9, its words are read in the even cycles 2 to 10 and written back
    // in the odd cycles 7 to 15, so the tail of a frame overlaps the next one
    // and every read of a stream follows the write of its last observation.
    reg        obs_valid;
    reg        obs_clear;
    reg [2:0]  obs_stream;
    reg [17:0] obs_re;
    reg [17:0] obs_im;
    reg        previous_valid;
    reg        previous_clear;
    reg [2:0]  previous_stream;

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            frame_count    <= 4'd0;
            obs_valid      <= 1'b0;
            previous_valid <= 1'b0;
        end else if (state == STATE_CORRELATE) begin
            frame_count <= (frame_count == 4'd9) ? 4'd0 : frame_count + 4'd1;
            if (frame_count == 4'd8) begin
                obs_valid      <= frame_pop;
                previous_valid <= obs_valid;
            end
        end
    end

    always @(posedge datapath_clock) begin
        if (frame_count == 4'd8) begin
            obs_clear       <= queue_clear[0];
            obs_stream      <= queue_stream[0];
            obs_re          <= queue_o_re[0];
            obs_im          <= queue_o_im[0];
            previous_clear  <= obs_clear;
            previous_stream <= obs_stream;
        end
    end

    assign correlation_drained = (pending == 8'd0) && !g1_valid && !g2_valid && (queue_valid == 2'b00) &&
                                 !obs_valid && !previous_valid;

    // Cycles 5 to 8 serve the frame in progress, the others the one before.
    wire       slot_current = (frame_count >= 4'd5) && (frame_count <= 4'd8);
    wire       slot_valid   = slot_current ? obs_valid : previous_valid;
    wire       slot_clear   = slot_current ? obs_clear : previous_clear;

    reg [2:0] slot_word;

    always @(*) begin
        case (frame_count)
            4'd0:    slot_word = 3'd4;
            4'd1:    slot_word = 3'd2;
            4'd2:    slot_word = 3'd0;
            4'd3:    slot_word = 3'd3;
            4'd4:    slot_word = 3'd1;
            4'd5:    slot_word = 3'd4;
            4'd6:    slot_word = 3'd2;
            4'd7:    slot_word = 3'd0;
            4'd8:    slot_word = 3'd3;
            default: slot_word = 3'd1;
        endcase
    end

    // Reads of the frame in progress in cycles 2 to 8, of the previous one in
    // cycle 0, and no read when the observation clears the sums.
    wire       read_current      = (frame_count == 4'd2) || (frame_count == 4'd4) || (frame_count == 4'd6) || (frame_count == 4'd8);
    wire       correlation_read  = (state == STATE_CORRELATE) && !frame_count[0] &&
                                   (read_current ? (obs_valid && !obs_clear) : (previous_valid && !previous_clear));
    wire [2:0] read_stream       = read_current ? obs_stream : previous_stream;
    wire       write_valid       = (frame_count == 4'd7) ? obs_valid : previous_valid;
    wire [2:0] write_stream      = (frame_count == 4'd7) ? obs_stream : previous_stream;
    wire       correlation_write = (state == STATE_CORRELATE) && frame_count[0] && write_valid;
    wire [5:0] correlation_address = {3'd0, frame_count[0] ? write_stream : read_stream} * 6'd5 + {3'd0, slot_word};

    // ------------------------------------------------------------------------
    // Phase generation
    // ------------------------------------------------------------------------
    // In correlation lane l takes tap 5w+l of word w and lane 0 also tap
    // 5w+4 one cycle later. In the responses lane l takes tap 4c+l.
    reg [15:0] phase_base;
    reg [15:0] phase_step;
    reg [15:0] phase_step3;
    reg [15:0] phase_step5;

    reg        issue_active;
    reg [2:0]  issue_group;
    reg [1:0]  issue_port;
    reg [7:0]  issue_tone;
    reg        issue_antenna;

    wire [15:0] head_step       = queue_tap_phase[0];
    wire        issue_tone_end  = (issue_group == 3'd5) && (issue_port == 2'd3);

    always @(posedge datapath_clock) begin
        case (state)
            STATE_CORRELATE: begin
                if (frame_count == 4'd8) begin
                    phase_base  <= queue_rotation[0];
                    phase_step  <= head_step;
                    phase_step3 <= head_step + {head_step[14:0], 1'b0};
                    phase_step5 <= head_step + {head_step[13:0], 2'b00};
                end else if (!frame_count[0]) begin
                    phase_base <= phase_base + phase_step5;
                end
            end
            STATE_RESPOND: begin
                if (issue_active) begin
                    phase_base <= (issue_group == 3'd5) ? 16'd0 : phase_base + {phase_step[13:0], 2'b00};
                    if (issue_tone_end) begin
                        phase_step  <= (issue_tone == LAST_TONE) ? 16'd0 : phase_step - tap_step;
                        phase_step3 <= (issue_tone == LAST_TONE) ? 16'd0 : phase_step3 - tap_step3;
                    end
                end
            end
            default: begin
                phase_base  <= 16'd0;
                phase_step  <= 16'd0;
                phase_step3 <= 16'd0;
            end
        endcase
    end

    reg  [15:0] lane_phase [0:3];
    wire        second_tap = (state == STATE_CORRELATE) && !frame_count[0];

    always @(posedge datapath_clock) begin
        lane_phase[0] <= phase_base + (second_tap ? {phase_step[13:0], 2'b00} : 16'd0);
        lane_phase[1] <= phase_base + phase_step;
        lane_phase[2] <= phase_base + {phase_step[14:0], 1'b0};
        lane_phase[3] <= phase_base + phase_step3;
    end

    // ------------------------------------------------------------------------
    // Response issue
    // ------------------------------------------------------------------------
    // Each cycle issues four taps of one stream and tone, so a stream takes
    // six cycles and a tone word 24.
    reg [6:0] token_valid;
    reg [5:0] token_first;
    reg [6:0] token_last;
    reg [2:0] token_high;

    wire issue_start = (state == STATE_AVERAGE) && average_burst_end;
    wire issue_last  = issue_tone_end && (issue_tone == LAST_TONE) && issue_antenna;

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            issue_active  <= 1'b0;
            issue_group   <= 3'd0;
            issue_port    <= 2'd0;
            issue_tone    <= 8'd0;
            issue_antenna <= 1'b0;
            token_valid   <= 7'd0;
        end else begin
            token_valid <= {token_valid[5:0], issue_active};
            if (issue_start) begin
                issue_active  <= 1'b1;
                issue_group   <= 3'd0;
                issue_port    <= 2'd0;
                issue_tone    <= 8'd0;
                issue_antenna <= 1'b0;
            end else if (issue_active) begin
                issue_group <= (issue_group == 3'd5) ? 3'd0 : issue_group + 3'd1;
                if (issue_group == 3'd5)
                    issue_port <= issue_port + 2'd1;
                if (issue_tone_end) begin
                    issue_tone <= (issue_tone == LAST_TONE) ? 8'd0 : issue_tone + 8'd1;
                    if (issue_tone == LAST_TONE)
                        issue_antenna <= 1'b1;
                end
                if (issue_last)
                    issue_active <= 1'b0;
            end
        end
    end

    always @(posedge datapath_clock) begin
        token_first <= {token_first[4:0], issue_group == 3'd0};
        token_last  <= {token_last[5:0], issue_group == 3'd5};
        token_high  <= {token_high[1:0], issue_group[0]};
    end

    wire       response_read    = issue_active && !issue_group[0];
    wire [5:0] response_address = AVERAGED_WORD + (issue_antenna ? 6'd12 : 6'd0) + {2'd0, issue_port, 2'd0} - {4'd0, issue_port} + {4'd0, issue_group[2:1]};

    // ------------------------------------------------------------------------
    // Lane operands
    // ------------------------------------------------------------------------
    // Taps 4 to 7 of an averaged word wait a cycle in the upper-half register,
    // because the averaging may take the next read of the port in that cycle.
    reg  [17:0]  operand_re [0:3];
    reg  [17:0]  operand_im [0:3];
    reg  [127:0] upper_taps;
    wire [127:0] response_taps = token_high[2] ? upper_taps : dp_read_data[127:0];

    always @(posedge datapath_clock) begin
        if (token_valid[2] && !token_high[2])
            upper_taps <= dp_read_data[255:128];
        for (i = 0; i < 4; i = i + 1) begin
            if ((state == STATE_CORRELATE) && (frame_count == 4'd2)) begin
                operand_re[i] <= obs_re;
                operand_im[i] <= obs_im;
            end else if (token_valid[2]) begin
                operand_re[i] <= {{2{response_taps[32 * i + 15]}}, response_taps[32 * i +: 16]};
                operand_im[i] <= {{2{response_taps[32 * i + 31]}}, response_taps[32 * i + 16 +: 16]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Twiddle ROMs and MAC lanes
    // ------------------------------------------------------------------------
    wire        response_mode = (state == STATE_RESPOND);
    wire        correlating   = (state == STATE_CORRELATE);
    wire        lane_add      = correlating ? slot_valid : token_valid[5];
    wire [1:0]  lane_base     = correlating ? (slot_clear ? BASE_ZERO : BASE_LOAD) : (token_first[5] ? BASE_ZERO : BASE_SELF);
    wire [47:0] lane0_load    = frame_count[0] ? dp_read_data[47:0] : dp_read_data[239:192];

    wire [11:0] twiddle_cos [0:3];
    wire [11:0] twiddle_sin [0:3];
    wire [23:0] lane_sum_re [0:3];
    wire [23:0] lane_sum_im [0:3];

    cic_twiddle_rom u_rom0 (.clk(datapath_clock), .phase(lane_phase[0]), .twiddle_cos(twiddle_cos[0]), .twiddle_sin(twiddle_sin[0]));
    cic_twiddle_rom u_rom1 (.clk(datapath_clock), .phase(lane_phase[1]), .twiddle_cos(twiddle_cos[1]), .twiddle_sin(twiddle_sin[1]));
    cic_twiddle_rom u_rom2 (.clk(datapath_clock), .phase(lane_phase[2]), .twiddle_cos(twiddle_cos[2]), .twiddle_sin(twiddle_sin[2]));
    cic_twiddle_rom u_rom3 (.clk(datapath_clock), .phase(lane_phase[3]), .twiddle_cos(twiddle_cos[3]), .twiddle_sin(twiddle_sin[3]));

    cic_mac_lane u_lane0 (
        .clk             (datapath_clock),
        .response_mode   (response_mode),
        .operand_re      (operand_re[0]),
        .operand_im      (operand_im[0]),
        .twiddle_re      (twiddle_cos[0]),
        .twiddle_im      (twiddle_sin[0]),
        .accumulate      (lane_add),
        .accumulate_base (lane_base),
        .load_re         (lane0_load[23:0]),
        .load_im         (lane0_load[47:24]),
        .accumulator_re  (lane_sum_re[0]),
        .accumulator_im  (lane_sum_im[0])
    );

    cic_mac_lane u_lane1 (
        .clk             (datapath_clock),
        .response_mode   (response_mode),
        .operand_re      (operand_re[1]),
        .operand_im      (operand_im[1]),
        .twiddle_re      (twiddle_cos[1]),
        .twiddle_im      (twiddle_sin[1]),
        .accumulate      (lane_add && (!correlating || frame_count[0])),
        .accumulate_base (lane_base),
        .load_re         (dp_read_data[71:48]),
        .load_im         (dp_read_data[95:72]),
        .accumulator_re  (lane_sum_re[1]),
        .accumulator_im  (lane_sum_im[1])
    );

    cic_mac_lane u_lane2 (
        .clk             (datapath_clock),
        .response_mode   (response_mode),
        .operand_re      (operand_re[2]),
        .operand_im      (operand_im[2]),
        .twiddle_re      (twiddle_cos[2]),
        .twiddle_im      (twiddle_sin[2]),
        .accumulate      (lane_add && (!correlating || frame_count[0])),
        .accumulate_base (lane_base),
        .load_re         (dp_read_data[119:96]),
        .load_im         (dp_read_data[143:120]),
        .accumulator_re  (lane_sum_re[2]),
        .accumulator_im  (lane_sum_im[2])
    );

    cic_mac_lane u_lane3 (
        .clk             (datapath_clock),
        .response_mode   (response_mode),
        .operand_re      (operand_re[3]),
        .operand_im      (operand_im[3]),
        .twiddle_re      (twiddle_cos[3]),
        .twiddle_im      (twiddle_sin[3]),
        .accumulate      (lane_add && (!correlating || frame_count[0])),
        .accumulate_base (lane_base),
        .load_re         (dp_read_data[167:144]),
        .load_im         (dp_read_data[191:168]),
        .accumulator_re  (lane_sum_re[3]),
        .accumulator_im  (lane_sum_im[3])
    );

    // ------------------------------------------------------------------------
    // Correlation write-back
    // ------------------------------------------------------------------------
    // Lane 0 holds tap 5w+4 at the write, so tap 5w waits in the hold register.
    reg [47:0] hold_tap;

    always @(posedge datapath_clock) begin
        if (correlating && !frame_count[0])
            hold_tap <= {lane_sum_im[0], lane_sum_re[0]};
    end

    wire [255:0] correlation_data = {16'd0,
                                     (frame_count == 4'd5) ? 48'd0 : {lane_sum_im[0], lane_sum_re[0]},
                                     lane_sum_im[3], lane_sum_re[3],
                                     lane_sum_im[2], lane_sum_re[2],
                                     lane_sum_im[1], lane_sum_re[1],
                                     hold_tap};

    // ------------------------------------------------------------------------
    // Tone words
    // ------------------------------------------------------------------------
    reg        combine_valid;
    reg [24:0] pair_low_re;
    reg [24:0] pair_low_im;
    reg [24:0] pair_high_re;
    reg [24:0] pair_high_im;
    reg [1:0]  output_port;
    reg [7:0]  output_tone;
    reg        output_antenna;

    function [15:0] saturate16;
        input [25:0] value;
        begin
            if ((value[25:15] == 11'h000) || (value[25:15] == 11'h7FF))
                saturate16 = value[15:0];
            else
                saturate16 = value[25] ? 16'h8000 : 16'h7FFF;
        end
    endfunction

    wire [25:0] total_re = {pair_low_re[24], pair_low_re} + {pair_high_re[24], pair_high_re};
    wire [25:0] total_im = {pair_low_im[24], pair_low_im} + {pair_high_im[24], pair_high_im};
    wire        port_enabled = cell_enable[output_port[1]];

    always @(posedge datapath_clock) begin
        pair_low_re  <= {lane_sum_re[0][23], lane_sum_re[0]} + {lane_sum_re[1][23], lane_sum_re[1]};
        pair_low_im  <= {lane_sum_im[0][23], lane_sum_im[0]} + {lane_sum_im[1][23], lane_sum_im[1]};
        pair_high_re <= {lane_sum_re[2][23], lane_sum_re[2]} + {lane_sum_re[3][23], lane_sum_re[3]};
        pair_high_im <= {lane_sum_im[2][23], lane_sum_im[2]} + {lane_sum_im[3][23], lane_sum_im[3]};
        for (i = 0; i < 4; i = i + 1)
            if (combine_valid && (output_port == i[1:0]))
                tone_write_data[32*i +: 32] <= port_enabled ? {saturate16(total_im), saturate16(total_re)} : 32'd0;
    end

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            combine_valid      <= 1'b0;
            output_port        <= 2'd0;
            output_tone        <= 8'd0;
            output_antenna     <= 1'b0;
            tone_write_valid   <= 1'b0;
            tone_write_antenna <= 1'b0;
            tone_write_address <= 8'd0;
        end else begin
            combine_valid    <= token_valid[6] && token_last[6];
            tone_write_valid <= combine_valid && (output_port == 2'd3);
            if (combine_valid) begin
                output_port <= output_port + 2'd1;
                if (output_port == 2'd3) begin
                    tone_write_antenna <= output_antenna;
                    tone_write_address <= output_tone;
                    output_tone        <= (output_tone == LAST_TONE) ? 8'd0 : output_tone + 8'd1;
                    if (output_tone == LAST_TONE)
                        output_antenna <= 1'b1;
                end
            end
        end
    end

    assign last_tone_written = tone_write_valid && tone_write_antenna && (tone_write_address == LAST_TONE);

    // ------------------------------------------------------------------------
    // Averaging schedule
    // ------------------------------------------------------------------------
    // A stream takes a frame of 24 steps. Tap t is scaled in step 5+t and
    // blended in step 8+t, and averaged word w is written in step 17+8w.
    // Streams 0 to 3 run at one step a cycle before the responses. Streams 4
    // to 7 then run at one step every other cycle beside the responses, with
    // every access of their own in the odd response cycles, so the port never
    // serves two requests at once.
    reg       average_active;
    reg       average_burst;
    reg [4:0] average_position;
    reg [2:0] average_frame;

    wire average_port_cycle = average_active && (!average_burst || issue_group[0]);
    wire average_last       = (average_frame == 3'd4) && (average_position == 5'd9);

    assign average_step      = average_active && (!average_burst || !issue_group[0]);
    assign average_burst_end = average_step && average_last && !average_burst;

    always @(posedge clk) begin
        if (reset || pair_abort || pair_start) begin
            average_active   <= 1'b0;
            average_burst    <= 1'b0;
            average_position <= 5'd0;
            average_frame    <= 3'd0;
        end else if ((state == STATE_CORRELATE) && response_requested && correlation_drained) begin
            average_active   <= 1'b1;
            average_burst    <= 1'b0;
            average_position <= 5'd0;
            average_frame    <= 3'd0;
        end else if (average_step) begin
            if (average_last) begin
                average_active   <= !average_burst;
                average_burst    <= 1'b1;
                average_position <= 5'd0;
                average_frame    <= 3'd0;
            end else if (average_position == 5'd23) begin
                average_position <= 5'd0;
                average_frame    <= average_frame + 3'd1;
            end else begin
                average_position <= average_position + 5'd1;
            end
        end
    end

    // Port accesses of the averaging, by position in the frame
    reg       average_read_sum;
    reg       average_read_old;
    reg       average_write;
    reg [2:0] average_word;
    reg       average_earlier;

    always @(*) begin
        average_read_sum = 1'b0;
        average_read_old = 1'b0;
        average_write    = 1'b0;
        average_word     = 3'd0;
        average_earlier  = 1'b0;
        case (average_position)
            5'd1:  begin average_write = 1'b1; average_word = 3'd1; average_earlier = 1'b1; end
            5'd9:  begin average_write = 1'b1; average_word = 3'd2; average_earlier = 1'b1; end
            5'd17: begin average_write = 1'b1; average_word = 3'd0; end
            default: ;
        endcase
        if (!average_burst) begin
            case (average_position)
                5'd0:  begin average_read_sum = 1'b1; average_word = 3'd0; end
                5'd4:  begin average_read_old = 1'b1; average_word = 3'd0; end
                5'd6:  begin average_read_sum = 1'b1; average_word = 3'd1; end
                5'd11: begin average_read_sum = 1'b1; average_word = 3'd2; end
                5'd12: begin average_read_old = 1'b1; average_word = 3'd1; end
                5'd16: begin average_read_sum = 1'b1; average_word = 3'd3; end
                5'd20: begin average_read_old = 1'b1; average_word = 3'd2; end
                5'd21: begin average_read_sum = 1'b1; average_word = 3'd4; end
                default: ;
            endcase
        end else begin
            case (average_position)
                5'd3:  begin average_read_sum = 1'b1; average_word = 3'd0; end
                5'd6:  begin average_read_old = 1'b1; average_word = 3'd0; end
                5'd8:  begin average_read_sum = 1'b1; average_word = 3'd1; end
                5'd13: begin average_read_sum = 1'b1; average_word = 3'd2; end
                5'd14: begin average_read_old = 1'b1; average_word = 3'd1; end
                5'd18: begin average_read_sum = 1'b1; average_word = 3'd3; end
                5'd22: begin average_read_old = 1'b1; average_word = 3'd2; end
                5'd23: begin average_read_sum = 1'b1; average_word = 3'd4; end
                default: ;
            endcase
        end
    end

    wire       average_frame_open = average_earlier ? (average_frame != 3'd0) : (average_frame != 3'd4);
    wire [1:0] average_frame_used = average_earlier ? average_frame[1:0] - 2'd1 : average_frame[1:0];
    wire [2:0] average_stream     = {average_burst, average_frame_used};
    wire       average_request    = average_port_cycle && average_frame_open && (average_read_sum || average_read_old || average_write);
    wire [5:0] average_address    = average_read_sum ? {3'd0, average_stream} * 6'd5 + {3'd0, average_word}
                                                     : AVERAGED_WORD + {3'd0, average_stream} * 6'd3 + {3'd0, average_word};

    wire capture_sums = (average_position == 5'd0) || (average_position == 5'd4) || (average_position == 5'd9) ||
                        (average_position == 5'd14) || (average_position == 5'd19);
    wire capture_old  = (average_position == 5'd7) || (average_position == 5'd15) || (average_position == 5'd23);

    // ------------------------------------------------------------------------
    // Averaging datapath
    // ------------------------------------------------------------------------
    // Only bits 23:8 of a running sum reach U = rnd(R, 9).
    reg [159:0] average_sums;
    reg [255:0] average_history;
    reg [31:0]  scaled_first;
    reg [31:0]  scaled_second;
    reg [31:0]  scaled_third;
    reg [17:0]  blend_step_re;
    reg [17:0]  blend_step_im;
    reg [15:0]  blend_base_re;
    reg [15:0]  blend_base_im;
    reg [255:0] average_result;

    wire [15:0] scaled_next_re = {average_sums[15], average_sums[15:1]} + {15'd0, average_sums[0]};
    wire [15:0] scaled_next_im = {average_sums[31], average_sums[31:17]} + {15'd0, average_sums[16]};

    wire        take_scaled = first_average || (avg_shift == 3'd0);
    wire [2:0]  blend_shift = take_scaled ? 3'd0 : avg_shift;
    wire [17:0] half_step   = take_scaled ? 18'd0 : (18'd1 << (avg_shift - 3'd1));

    wire [17:0] scaled_re = {{2{scaled_third[15]}}, scaled_third[15:0]};
    wire [17:0] scaled_im = {{2{scaled_third[31]}}, scaled_third[31:16]};
    wire [17:0] old_re    = {{2{average_history[15]}}, average_history[15:0]};
    wire [17:0] old_im    = {{2{average_history[31]}}, average_history[31:16]};

    // The blend stays within the range of U and A_old, so bits above 15 of
    // the shifted step only carry its sign.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [17:0] shifted_re = $signed(blend_step_re) >>> blend_shift;
    wire [17:0] shifted_im = $signed(blend_step_im) >>> blend_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0] blended_re = blend_base_re + shifted_re[15:0];
    wire [15:0] blended_im = blend_base_im + shifted_im[15:0];

    always @(posedge average_clock) begin
        if (capture_sums) begin
            for (i = 0; i < 5; i = i + 1) begin
                average_sums[32 * i +: 16]      <= dp_read_data[48 * i + 8 +: 16];
                average_sums[32 * i + 16 +: 16] <= dp_read_data[48 * i + 32 +: 16];
            end
        end else begin
            average_sums <= {32'd0, average_sums[159:32]};
        end

        if (capture_old)
            average_history <= dp_read_data;
        else
            average_history <= {32'd0, average_history[255:32]};

        scaled_first  <= {scaled_next_im, scaled_next_re};
        scaled_second <= scaled_first;
        scaled_third  <= scaled_second;

        blend_step_re <= take_scaled ? scaled_re : scaled_re - old_re + half_step;
        blend_step_im <= take_scaled ? scaled_im : scaled_im - old_im + half_step;
        blend_base_re <= take_scaled ? 16'd0 : average_history[15:0];
        blend_base_im <= take_scaled ? 16'd0 : average_history[31:16];

        average_result <= {blended_im, blended_re, average_result[255:32]};
    end

    // ------------------------------------------------------------------------
    // Delay-profile port
    // ------------------------------------------------------------------------
    always @(*) begin
        dp_request_valid   = 1'b0;
        dp_request_write   = 1'b0;
        dp_request_address = 6'd0;
        dp_request_data    = correlation_data;
        if (correlation_read || correlation_write) begin
            dp_request_valid   = 1'b1;
            dp_request_write   = correlation_write;
            dp_request_address = correlation_address;
        end else if (average_request) begin
            dp_request_valid   = 1'b1;
            dp_request_write   = average_write;
            dp_request_address = average_address;
            dp_request_data    = average_result;
        end else if (response_read) begin
            dp_request_valid   = 1'b1;
            dp_request_address = response_address;
        end
    end

endmodule

`default_nettype wire
