// ============================================================================
// cic_resampler.v
// Pilot regeneration and kernel resampling into NR bins
// ============================================================================
`default_nettype none

module cic_resampler #(
    parameter RESAMPLE_LANES = 4
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    // Active configuration
    input  wire [8:0]   cell0_id,
    input  wire [8:0]   cell1_id,
    input  wire [15:0]  rot_step,
    input  wire [4:0]   freq_offset,
    input  wire         lte_symbol4,
    input  wire [799:0] pilot_bits,

    // Kernel table
    input  wire         kernel_write,
    input  wire [5:0]   kernel_write_address,
    input  wire [23:0]  kernel_write_data,
    input  wire         kernel_copy,
    input  wire [5:0]   kernel_read_address,
    output reg  [23:0]  kernel_read_data,

    // Control
    input  wire         resample_start,
    output reg          resample_done,
    output reg          busy,

    // Tone RAM reads
    output wire         tone_read_valid,
    output wire         tone_read_antenna,
    output wire [7:0]   tone_read_address,
    input  wire [127:0] tone_read_data,

    // Bin sums
    output wire         sum_valid,
    input  wire         sum_ready,
    output wire         sum_half,
    output wire         sum_antenna,
    output wire [9:0]   sum_bin,
    output wire [23:0]  sum_re,
    output wire [23:0]  sum_im
);

    // ========================================================================
    // Sizes
    // ========================================================================
    // At most 16 lanes fit the four-bit tap index and lane counter.
    localparam integer LANES       = RESAMPLE_LANES;
    localparam integer LAST_START  = (611 / LANES) * LANES;
    localparam integer HIGH_START  = 2 * LANES + 13;
    localparam integer LOW_START   = 2 * LANES - 16;
    localparam integer LIMIT_SPAN  = 2 * LANES;
    localparam integer FIRST_REACH = 1 - LANES;
    localparam integer LANE_LAST   = LANES - 1;

    localparam [9:0]         LAST_GROUP = LAST_START[9:0];
    localparam [9:0]         GROUP_STEP = LANES[9:0];
    localparam signed [11:0] LIMIT_STEP = LIMIT_SPAN[11:0];
    localparam signed [11:0] REACH_HIGH = HIGH_START[11:0];
    localparam signed [11:0] REACH_LOW  = LOW_START[11:0];
    localparam signed [11:0] FIRST_TAP  = FIRST_REACH[11:0];
    localparam [3:0]         LAST_LANE  = LANE_LAST[3:0];

    // ========================================================================
    // Kernel table
    // ========================================================================
    // Reset writes zeros into the pending copy. The active copy is loaded
    // from it on every reset cycle, so it holds zeros from the second one on,
    // and the core reset lasts at least two cycles.
    reg  [1535:0] pending_kernel;
    reg  [1535:0] active_kernel;
    wire          pending_clock;
    wire          active_clock;
    wire [23:0]   pending_data = reset ? 24'd0 : kernel_write_data;
    integer       word;
    integer       entry;

    cic_clock_gate u_gate_pending (
        .clk         (clk),
        .enable      (kernel_write | reset),
        .test_enable (scan_en),
        .gated_clock (pending_clock)
    );

    always @(posedge pending_clock) begin
        for (word = 0; word < 64; word = word + 1)
            if (reset | (kernel_write_address == word[5:0]))
                pending_kernel[24*word +: 24] <= pending_data;
    end

    cic_clock_gate u_gate_active (
        .clk         (clk),
        .enable      (kernel_copy | reset),
        .test_enable (scan_en),
        .gated_clock (active_clock)
    );

    always @(posedge active_clock) begin
        active_kernel <= pending_kernel;
    end

    // Read-back of the pending copy
    reg [23:0] pending_pick;

    always @(*) begin
        pending_pick = 24'd0;
        for (entry = 0; entry < 64; entry = entry + 1)
            pending_pick = pending_pick |
                           (pending_kernel[24*entry +: 24] & {24{kernel_read_address == entry[5:0]}});
    end

    always @(posedge clk) begin
        kernel_read_data <= pending_pick;
    end

    // ========================================================================
    // Cell-port offsets
    // ========================================================================
    // Tone m of cell-port q lies at half-bin 6*m + tone_offset[q] + (m >= 100).
    // The offsets follow the static configuration and settle before the
    // first item.
    function [2:0] modulo6;
        input [8:0] value;
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [8:0] remainder;
        /* verilator lint_on UNUSEDSIGNAL */
        begin
            remainder = value % 9'd6;
            modulo6   = remainder[2:0];
        end
    endfunction

    function [4:0] port_offset;
        input [2:0] shift;
        input       port_swap;
        input [4:0] offset;
        reg   [3:0] turn;
        begin
            turn = {1'b0, shift} + (port_swap ? 4'd3 : 4'd0);
            if (turn >= 4'd6)
                turn = turn - 4'd6;
            port_offset = {1'b0, turn} + offset;
        end
    endfunction

    reg [2:0]  cell0_shift;
    reg [2:0]  cell1_shift;
    reg        symbol4;
    reg [4:0]  frequency_offset;
    reg [19:0] tone_offset;
    reg [4:0]  offset_min;
    reg [4:0]  offset_max;
    reg [39:0] phase_origin;

    always @(posedge clk) begin
        cell0_shift      <= modulo6(cell0_id);
        cell1_shift      <= modulo6(cell1_id);
        symbol4          <= lte_symbol4;
        frequency_offset <= freq_offset;
    end

    // Port shifts swap in symbol 4
    always @(posedge clk) begin
        tone_offset[4:0]   <= port_offset(cell0_shift, symbol4,  frequency_offset);
        tone_offset[9:5]   <= port_offset(cell0_shift, ~symbol4, frequency_offset);
        tone_offset[14:10] <= port_offset(cell1_shift, symbol4,  frequency_offset);
        tone_offset[19:15] <= port_offset(cell1_shift, ~symbol4, frequency_offset);
    end

    reg [4:0] pair0_min;
    reg [4:0] pair0_max;
    reg [4:0] pair1_min;
    reg [4:0] pair1_max;

    always @(*) begin
        pair0_min = (tone_offset[4:0]   < tone_offset[9:5])   ? tone_offset[4:0]   : tone_offset[9:5];
        pair0_max = (tone_offset[4:0]   < tone_offset[9:5])   ? tone_offset[9:5]   : tone_offset[4:0];
        pair1_min = (tone_offset[14:10] < tone_offset[19:15]) ? tone_offset[14:10] : tone_offset[19:15];
        pair1_max = (tone_offset[14:10] < tone_offset[19:15]) ? tone_offset[19:15] : tone_offset[14:10];
    end

    // Offset range and phase origins
    always @(posedge clk) begin
        offset_min          <= (pair0_min < pair1_min) ? pair0_min : pair1_min;
        offset_max          <= (pair0_max > pair1_max) ? pair0_max : pair1_max;
        phase_origin[9:0]   <= 10'd612 - {5'd0, tone_offset[4:0]};
        phase_origin[19:10] <= 10'd612 - {5'd0, tone_offset[9:5]};
        phase_origin[29:20] <= 10'd612 - {5'd0, tone_offset[14:10]};
        phase_origin[39:30] <= 10'd612 - {5'd0, tone_offset[19:15]};
    end

    // ========================================================================
    // Sequencer
    // ========================================================================
    // A group of LANES bins steps through the tones whose kernels reach it,
    // one cell-port a cycle. The tone position 6*m + (m >= 100) is compared
    // with two limits that move by 2*LANES a group:
    //   tone m reaches the group      while position <= reach_high
    //   tone m reaches the next group when  position >= reach_low
    reg                 issuing;
    reg         [1:0]   setup_count;
    reg         [1:0]   pass;
    reg         [9:0]   group_bin;
    reg signed  [11:0]  reach_high;
    reg signed  [11:0]  reach_low;
    reg         [7:0]   tone;
    reg         [10:0]  tone_six;
    reg                 tone_upper;
    reg                 tone_exhausted;
    reg         [1:0]   port;
    reg                 group_open;
    reg         [1:0]   outstanding;
    reg                 next_found;
    reg         [7:0]   next_tone;
    reg         [10:0]  next_six;
    reg                 next_upper;
    reg         [7:0]   following_tone;
    reg         [10:0]  following_six;
    reg                 following_upper;
    reg                 following_last;
    reg                 following_reach;
    wire                pop;

    wire signed [11:0] tone_position      = {1'b0, tone_six[10:1], tone_upper};
    wire signed [11:0] following_position = {1'b0, following_six[10:1], following_upper};
    wire               tone_reaches       = ~tone_exhausted & (tone_position <= reach_high);
    wire               tone_leads_next    = (tone_position >= reach_low);

    wire issue      = issuing & (group_open | (outstanding != 2'd2));
    wire item_null  = ~group_open & ~tone_reaches;
    wire group_end  = issue & (item_null | ((port == 2'd3) & ~following_reach));
    wire pass_end   = group_end & (group_bin == LAST_GROUP);
    wire pass_begin = (setup_count == 2'd1) | (pass_end & (pass != 2'd3));

    // Next tone, a step ahead
    always @(posedge clk) begin
        following_tone  <= tone + 8'd1;
        following_six   <= tone_six + 11'd6;
        following_upper <= tone_upper | (tone == 8'd99);
        following_last  <= (tone == 8'd199);
        following_reach <= ~following_last & (following_position <= reach_high);
    end

    always @(posedge clk) begin
        if (reset) begin
            busy           <= 1'b0;
            issuing        <= 1'b0;
            setup_count    <= 2'd0;
            pass           <= 2'd0;
            group_bin      <= 10'd0;
            reach_high     <= 12'sd0;
            reach_low      <= 12'sd0;
            tone           <= 8'd0;
            tone_six       <= 11'd0;
            tone_upper     <= 1'b0;
            tone_exhausted <= 1'b0;
            port           <= 2'd0;
            group_open     <= 1'b0;
            next_found     <= 1'b0;
            next_tone      <= 8'd0;
            next_six       <= 11'd0;
            next_upper     <= 1'b0;
        end else begin
            if (resample_start & ~busy) begin
                busy        <= 1'b1;
                setup_count <= 2'd3;
                pass        <= 2'd0;
            end else if (setup_count != 2'd0) begin
                setup_count <= setup_count - 2'd1;
            end

            if (resample_done)
                busy <= 1'b0;

            if (setup_count == 2'd1)
                issuing <= 1'b1;
            else if (pass_end & (pass == 2'd3))
                issuing <= 1'b0;

            if (pass_end & (pass != 2'd3))
                pass <= pass + 2'd1;

            if (pass_begin) begin
                group_bin      <= 10'd0;
                reach_high     <= REACH_HIGH - $signed({7'd0, offset_min});
                reach_low      <= REACH_LOW  - $signed({7'd0, offset_max});
                tone           <= 8'd0;
                tone_six       <= 11'd0;
                tone_upper     <= 1'b0;
                tone_exhausted <= 1'b0;
                port           <= 2'd0;
                group_open     <= 1'b0;
                next_found     <= 1'b0;
            end else if (group_end) begin
                group_bin  <= group_bin + GROUP_STEP;
                reach_high <= reach_high + LIMIT_STEP;
                reach_low  <= reach_low + LIMIT_STEP;
                port       <= 2'd0;
                group_open <= 1'b0;
                next_found <= 1'b0;
                if (next_found) begin
                    tone       <= next_tone;
                    tone_six   <= next_six;
                    tone_upper <= next_upper;
                end else if (~item_null) begin
                    tone           <= following_tone;
                    tone_six       <= following_six;
                    tone_upper     <= following_upper;
                    tone_exhausted <= following_last;
                end
            end else if (issue) begin
                port       <= port + 2'd1;
                group_open <= 1'b1;
                if (port == 2'd3) begin
                    tone       <= following_tone;
                    tone_six   <= following_six;
                    tone_upper <= following_upper;
                end
                if (~next_found & tone_leads_next) begin
                    next_found <= 1'b1;
                    next_tone  <= tone;
                    next_six   <= tone_six;
                    next_upper <= tone_upper;
                end
            end
        end
    end

    // Groups in flight
    always @(posedge clk) begin
        if (reset)
            outstanding <= 2'd0;
        else if ((issue & ~group_open) & ~pop)
            outstanding <= outstanding + 2'd1;
        else if (pop & ~(issue & ~group_open))
            outstanding <= outstanding - 2'd1;
    end

    // ========================================================================
    // Tone read and item fields
    // ========================================================================
    // The antenna is held through the pass, because the top picks the read
    // data by the antenna of three cycles before.
    assign tone_read_valid   = issue & ~item_null & (port == 2'd0);
    assign tone_read_antenna = pass[0];
    assign tone_read_address = tone;

    reg [4:0] port_tone_offset;
    reg [9:0] port_phase_origin;

    always @(*) begin
        case (port)
            2'd0:    begin port_tone_offset = tone_offset[4:0];   port_phase_origin = phase_origin[9:0];   end
            2'd1:    begin port_tone_offset = tone_offset[9:5];   port_phase_origin = phase_origin[19:10]; end
            2'd2:    begin port_tone_offset = tone_offset[14:10]; port_phase_origin = phase_origin[29:20]; end
            default: begin port_tone_offset = tone_offset[19:15]; port_phase_origin = phase_origin[39:30]; end
        endcase
    end

    // Pilot bits of the tone, both cells
    reg [3:0] tone_pilots;
    integer   index;

    always @(*) begin
        tone_pilots = 4'd0;
        for (index = 0; index < 200; index = index + 1)
            tone_pilots = tone_pilots | ({pilot_bits[400 + 2*index +: 2], pilot_bits[2*index +: 2]} &
                                         {4{tone == index[7:0]}});
    end

    // ========================================================================
    // Item pipeline
    // ========================================================================
    // Half-bin position, phase factor 612 - h and pilot
    reg         s1_valid;
    reg         s1_null;
    reg         s1_first;
    reg         s1_last;
    reg [1:0]   s1_port;
    reg         s1_half;
    reg [9:0]   s1_group;
    reg [10:0]  s1_half_bin;
    reg [10:0]  s1_phase_factor;
    reg [1:0]   s1_pilot;

    always @(posedge clk) begin
        if (reset)
            s1_valid <= 1'b0;
        else
            s1_valid <= issue;
    end

    always @(posedge clk) begin
        s1_null         <= item_null;
        s1_first        <= ~group_open;
        s1_last         <= group_end;
        s1_port         <= port;
        s1_half         <= pass[1];
        s1_group        <= group_bin;
        s1_half_bin     <= tone_six + {6'd0, port_tone_offset} + {10'd0, tone_upper};
        s1_phase_factor <= {1'b0, port_phase_origin} - tone_six - {10'd0, tone_upper};
        s1_pilot        <= port[1] ? tone_pilots[3:2] : tone_pilots[1:0];
    end

    // Group distance and phase products
    reg         s2_valid;
    reg         s2_null;
    reg         s2_first;
    reg         s2_last;
    reg [1:0]   s2_port;
    reg         s2_half;
    reg         s2_alignment;
    reg [11:0]  s2_distance;
    reg [15:0]  s2_phase_low;
    reg [9:0]   s2_phase_high;
    reg [1:0]   s2_pilot;

    always @(posedge clk) begin
        if (reset)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid;
    end

    always @(posedge clk) begin
        s2_null       <= s1_null;
        s2_first      <= s1_first;
        s2_last       <= s1_last;
        s2_port       <= s1_port;
        s2_half       <= s1_half;
        s2_alignment  <= s1_half_bin[0];
        s2_distance   <= {2'd0, s1_group} + 12'd7 - {2'd0, s1_half_bin[10:1]};
        s2_phase_low  <= {10'd0, s1_phase_factor[5:0]} * rot_step;
        s2_phase_high <= {{5{s1_phase_factor[10]}}, s1_phase_factor[10:6]} * rot_step[9:0];
        s2_pilot      <= s1_pilot;
    end

    // Tap index of lane 0 and twiddle phase
    reg         s3_valid;
    reg         s3_null;
    reg         s3_first;
    reg         s3_last;
    reg [1:0]   s3_port;
    reg         s3_half;
    reg         s3_alignment;
    reg         s3_contribute;
    reg [5:0]   s3_index_base;
    reg [15:0]  s3_phase;
    reg [1:0]   s3_pilot;

    wire signed [11:0] distance = s2_distance;

    always @(posedge clk) begin
        if (reset)
            s3_valid <= 1'b0;
        else
            s3_valid <= s2_valid;
    end

    always @(posedge clk) begin
        s3_null       <= s2_null;
        s3_first      <= s2_first;
        s3_last       <= s2_last;
        s3_port       <= s2_port;
        s3_half       <= s2_half;
        s3_alignment  <= s2_alignment;
        s3_contribute <= ~s2_null & (distance >= FIRST_TAP) & (distance <= 12'sd15);
        s3_index_base <= s2_distance[5:0];
        s3_phase      <= s2_phase_low + {s2_phase_high, 6'd0};
        s3_pilot      <= s2_pilot;
    end

    wire [11:0] twiddle_cos;
    wire [11:0] twiddle_sin;

    cic_twiddle_rom u_twiddle (
        .clk         (clk),
        .phase       (s3_phase),
        .twiddle_cos (twiddle_cos),
        .twiddle_sin (twiddle_sin)
    );

    reg [31:0] port_response;

    always @(*) begin
        case (s3_port)
            2'd0:    port_response = tone_read_data[31:0];
            2'd1:    port_response = tone_read_data[63:32];
            2'd2:    port_response = tone_read_data[95:64];
            default: port_response = tone_read_data[127:96];
        endcase
    end

    // Item fields to the lanes
    // {index_base, contribute, alignment, half, port, last, first, null}
    localparam FIELDS = 14;

    wire [FIELDS-1:0] s3_fields = {s3_index_base, s3_contribute, s3_alignment, s3_half,
                                   s3_port, s3_last, s3_first, s3_null};
    reg  [6*FIELDS-1:0] field_pipe;
    reg  [5:0]          valid_pipe;

    always @(posedge clk) begin
        field_pipe <= {field_pipe[5*FIELDS-1:0], s3_fields};
    end

    always @(posedge clk) begin
        if (reset)
            valid_pipe <= 6'd0;
        else
            valid_pipe <= {valid_pipe[4:0], s3_valid};
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [FIELDS-1:0] s6_fields = field_pipe[2*FIELDS +: FIELDS];
    wire [FIELDS-1:0] s8_fields = field_pipe[4*FIELDS +: FIELDS];
    wire [FIELDS-1:0] s9_fields = field_pipe[5*FIELDS +: FIELDS];
    /* verilator lint_on UNUSEDSIGNAL */
    wire              s6_half   = s6_fields[5];
    wire              s8_valid  = valid_pipe[4];
    wire              s8_null   = s8_fields[0];
    wire [1:0]        s8_port   = s8_fields[4:3];

    // ========================================================================
    // Regeneration
    // ========================================================================
    // G0 = sat(H * p, 16) with p = (1 - 2*b0) + j(1 - 2*b1)
    reg signed [15:0] response_re;
    reg signed [15:0] response_im;
    reg        [1:0]  response_pilot;

    always @(posedge clk) begin
        response_re    <= port_response[15:0];
        response_im    <= port_response[31:16];
        response_pilot <= s3_pilot;
    end

    // Two limits of the same sign add to 65536, so the sums are 18 bits.
    wire signed [17:0] response_re_wide = {{2{response_re[15]}}, response_re};
    wire signed [17:0] response_im_wide = {{2{response_im[15]}}, response_im};

    reg signed [17:0] regenerate_sum_re;
    reg signed [17:0] regenerate_sum_im;

    always @(posedge clk) begin
        regenerate_sum_re <= (response_pilot[0] ? -response_re_wide : response_re_wide) +
                      (response_pilot[1] ? response_im_wide : -response_im_wide);
        regenerate_sum_im <= (response_pilot[1] ? -response_re_wide : response_re_wide) +
                      (response_pilot[0] ? -response_im_wide : response_im_wide);
    end

    function [15:0] saturate18;
        input [17:0] value;
        begin
            if (value[17:15] != {3{value[17]}})
                saturate18 = value[17] ? 16'h8000 : 16'h7fff;
            else
                saturate18 = value[15:0];
        end
    endfunction

    reg signed [15:0] regenerated_re;
    reg signed [15:0] regenerated_im;

    always @(posedge clk) begin
        regenerated_re <= saturate18(regenerate_sum_re);
        regenerated_im <= saturate18(regenerate_sum_im);
    end

    // ========================================================================
    // Rotation of the first half
    // ========================================================================
    // G = sat(rnd(G0 * T, 11), 16). The second half passes through the same
    // multiplier with T = 2048, which returns G0 unchanged.
    wire signed [12:0] rotation_re = s6_half ? 13'sd2048 : {twiddle_cos[11], twiddle_cos};
    wire signed [12:0] rotation_im = s6_half ? 13'sd0    : {twiddle_sin[11], twiddle_sin};
    wire signed [6:0]  rotation_re_high = rotation_re[12:6];
    wire signed [6:0]  rotation_im_high = rotation_im[12:6];
    wire signed [6:0]  rotation_re_low  = {1'b0, rotation_re[5:0]};
    wire signed [6:0]  rotation_im_low  = {1'b0, rotation_im[5:0]};

    reg signed [23:0] rotate_re_high;
    reg signed [23:0] rotate_im_high;
    reg signed [23:0] rotate_re_low;
    reg signed [23:0] rotate_im_low;

    always @(posedge clk) begin
        rotate_re_high <= regenerated_re * rotation_re_high - regenerated_im * rotation_im_high;
        rotate_im_high <= regenerated_re * rotation_im_high + regenerated_im * rotation_re_high;
        rotate_re_low  <= regenerated_re * rotation_re_low  - regenerated_im * rotation_im_low;
        rotate_im_low  <= regenerated_re * rotation_im_low  + regenerated_im * rotation_re_low;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire [29:0] rotate_total_re = {rotate_re_high, 6'd0} + {{6{rotate_re_low[23]}}, rotate_re_low} + 30'd1024;
    wire [29:0] rotate_total_im = {rotate_im_high, 6'd0} + {{6{rotate_im_low[23]}}, rotate_im_low} + 30'd1024;
    /* verilator lint_on UNUSEDSIGNAL */

    reg [18:0] rotated_re;
    reg [18:0] rotated_im;

    always @(posedge clk) begin
        rotated_re <= rotate_total_re[29:11];
        rotated_im <= rotate_total_im[29:11];
    end

    function [15:0] saturate19;
        input [18:0] value;
        begin
            if (value[18:15] != {4{value[18]}})
                saturate19 = value[18] ? 16'h8000 : 16'h7fff;
            else
                saturate19 = value[15:0];
        end
    endfunction

    // ========================================================================
    // Tone window
    // ========================================================================
    // Slot q takes the pilot of cell-port q one cycle before the lanes read
    // it, and holds it until the same cell-port of the next tone.
    reg [127:0] tone_window;

    always @(posedge clk) begin
        if (s8_valid & ~s8_null) begin
            case (s8_port)
                2'd0:    tone_window[31:0]   <= {saturate19(rotated_im), saturate19(rotated_re)};
                2'd1:    tone_window[63:32]  <= {saturate19(rotated_im), saturate19(rotated_re)};
                2'd2:    tone_window[95:64]  <= {saturate19(rotated_im), saturate19(rotated_re)};
                default: tone_window[127:96] <= {saturate19(rotated_im), saturate19(rotated_re)};
            endcase
        end
    end

    // ========================================================================
    // Lanes
    // ========================================================================
    wire       lane_valid      = valid_pipe[5];
    wire       lane_first      = s9_fields[1];
    wire       lane_last       = s9_fields[2];
    wire [1:0] lane_port       = s9_fields[4:3];
    wire [1:0] lane_kernel     = {s9_fields[5], s9_fields[6]};
    wire       lane_contribute = s9_fields[7];
    wire [5:0] lane_index_base = s9_fields[13:8];

    // Kernel K[j][g] of the item, 16 taps
    reg [383:0] kernel_row;

    always @(*) begin
        case (lane_kernel)
            2'd0:    kernel_row = active_kernel[383:0];
            2'd1:    kernel_row = active_kernel[767:384];
            2'd2:    kernel_row = active_kernel[1151:768];
            default: kernel_row = active_kernel[1535:1152];
        endcase
    end

    wire [24*LANES-1:0] lane_sums_re;
    wire [24*LANES-1:0] lane_sums_im;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            cic_resample_lane #(
                .LANE (lane)
            ) u_lane (
                .clk             (clk),
                .reset           (reset),
                .item_valid      (lane_valid),
                .item_first      (lane_first),
                .item_contribute (lane_contribute),
                .item_port       (lane_port),
                .item_index_base (lane_index_base),
                .tone_window     (tone_window),
                .kernel_row      (kernel_row),
                .accumulator_re  (lane_sums_re[24*lane +: 24]),
                .accumulator_im  (lane_sums_im[24*lane +: 24])
            );
        end
    endgenerate

    // Group end at the accumulators
    reg [3:0] finish_pipe;

    always @(posedge clk) begin
        if (reset)
            finish_pipe <= 4'd0;
        else
            finish_pipe <= {finish_pipe[2:0], lane_valid & lane_last};
    end

    wire capture = finish_pipe[3];

    // ========================================================================
    // Result entries
    // ========================================================================
    reg [1:0]          result_valid;
    reg                write_entry;
    reg                read_entry;
    reg [24*LANES-1:0] result0_re;
    reg [24*LANES-1:0] result0_im;
    reg [24*LANES-1:0] result1_re;
    reg [24*LANES-1:0] result1_im;
    wire               result0_clock;
    wire               result1_clock;

    cic_clock_gate u_gate_result0 (
        .clk         (clk),
        .enable      (capture & ~write_entry),
        .test_enable (scan_en),
        .gated_clock (result0_clock)
    );

    cic_clock_gate u_gate_result1 (
        .clk         (clk),
        .enable      (capture & write_entry),
        .test_enable (scan_en),
        .gated_clock (result1_clock)
    );

    always @(posedge result0_clock) begin
        result0_re <= lane_sums_re;
        result0_im <= lane_sums_im;
    end

    always @(posedge result1_clock) begin
        result1_re <= lane_sums_re;
        result1_im <= lane_sums_im;
    end

    // ========================================================================
    // Sum stream
    // ========================================================================
    reg  [1:0] out_pass;
    reg  [9:0] out_bin;
    reg  [3:0] out_lane;

    wire       take          = sum_valid & sum_ready;
    wire       out_group_end = (out_lane == LAST_LANE) | (out_bin == 10'd611);
    assign     pop           = take & out_group_end;

    always @(posedge clk) begin
        if (reset) begin
            result_valid  <= 2'd0;
            write_entry   <= 1'b0;
            read_entry    <= 1'b0;
            out_pass      <= 2'd0;
            out_bin       <= 10'd0;
            out_lane      <= 4'd0;
            resample_done <= 1'b0;
        end else begin
            if (capture)
                write_entry <= ~write_entry;
            if (pop)
                read_entry <= ~read_entry;

            if (capture & ~write_entry)
                result_valid[0] <= 1'b1;
            else if (pop & ~read_entry)
                result_valid[0] <= 1'b0;

            if (capture & write_entry)
                result_valid[1] <= 1'b1;
            else if (pop & read_entry)
                result_valid[1] <= 1'b0;

            if (take) begin
                out_lane <= out_group_end ? 4'd0 : out_lane + 4'd1;
                out_bin  <= (out_bin == 10'd611) ? 10'd0 : out_bin + 10'd1;
                if (out_bin == 10'd611)
                    out_pass <= out_pass + 2'd1;
            end

            resample_done <= take & (out_bin == 10'd611) & (out_pass == 2'd3);
        end
    end

    wire [24*LANES-1:0] read_re = read_entry ? result1_re : result0_re;
    wire [24*LANES-1:0] read_im = read_entry ? result1_im : result0_im;

    reg [23:0] sum_pick_re;
    reg [23:0] sum_pick_im;
    integer    slot;

    always @(*) begin
        sum_pick_re = 24'd0;
        sum_pick_im = 24'd0;
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            sum_pick_re = sum_pick_re | (read_re[24*slot +: 24] & {24{out_lane == slot[3:0]}});
            sum_pick_im = sum_pick_im | (read_im[24*slot +: 24] & {24{out_lane == slot[3:0]}});
        end
    end

    assign sum_valid   = read_entry ? result_valid[1] : result_valid[0];
    assign sum_half    = out_pass[1];
    assign sum_antenna = out_pass[0];
    assign sum_bin     = out_bin;
    assign sum_re      = sum_pick_re;
    assign sum_im      = sum_pick_im;

endmodule

`default_nettype wire
