// ============================================================================
// cic_regs.v
// AXI4-Lite slave, configuration copies and status
// ============================================================================
`default_nettype none

module cic_regs (
    input  wire        axi_clk,
    input  wire        axi_rst_n,
    input  wire        clk,
    input  wire        reset,
    input  wire        core_rst_n,

    // AXI4-Lite slave
    // The byte lanes of the address and the unused top of the data are
    // ignored.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    // Strobes
    input  wire        strobe_frame,
    input  wire        strobe_slot,
    output reg         frame_strobe,
    output reg         slot_strobe,

    // Active configuration
    output reg  [1:0]  cell_enable,
    output reg  [8:0]  cell0_id,
    output reg  [8:0]  cell1_id,
    output reg  [3:0]  pair0_symbol,
    output reg  [3:0]  pair1_symbol,
    output reg  [15:0] tap_step,
    output reg  [15:0] rot_step,
    output reg  [4:0]  freq_offset,
    output reg  [2:0]  avg_shift,

    // Pending configuration and copy
    output reg  [1:0]  pending_cell_enable,
    output reg  [3:0]  pending_pair0_symbol,
    output reg  [3:0]  pending_pair1_symbol,
    output reg         commit_pending,
    input  wire        config_copy,

    // Kernel table
    output reg         kernel_write,
    output reg  [5:0]  kernel_write_address,
    output reg  [23:0] kernel_write_data,
    output wire        kernel_copy,
    output wire [5:0]  kernel_read_address,
    input  wire [23:0] kernel_read_data,

    // Status
    input  wire        framed,
    input  wire [4:0]  slot_number,
    input  wire        tag_error_set,
    input  wire        strobe_missed_set
);

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [9:0] WORD_CONTROL     = 10'h000;
    localparam [9:0] WORD_CELL_ID     = 10'h001;
    localparam [9:0] WORD_PAIR_SYMBOL = 10'h002;
    localparam [9:0] WORD_TAP_STEP    = 10'h003;
    localparam [9:0] WORD_ROT_STEP    = 10'h004;
    localparam [9:0] WORD_FREQ_OFFSET = 10'h005;
    localparam [9:0] WORD_COMMIT      = 10'h006;
    localparam [9:0] WORD_STATUS      = 10'h007;

    // ========================================================================
    // axi_clk side
    // ========================================================================

    // Reset pin registers
    reg        axi_reset;
    reg        axi_core_reset;

    always @(posedge axi_clk) begin
        axi_reset      <= ~axi_rst_n;
        axi_core_reset <= ~core_rst_n;
    end

    // Strobe samples
    reg        frame_sample;
    reg        slot_sample;

    always @(posedge axi_clk) begin
        if (axi_core_reset) begin
            frame_sample <= 1'b0;
            slot_sample  <= 1'b0;
        end else begin
            frame_sample <= strobe_frame;
            slot_sample  <= strobe_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Slave state
    // ------------------------------------------------------------------------

    reg        aw_held;
    reg        w_held;
    reg        ar_held;
    reg [11:2] aw_address;
    reg [11:2] ar_address;
    reg [27:0] w_data;
    reg        w_full;
    reg        write_cancel;
    reg        read_cancel;
    reg        busy;
    reg        busy_write;

    // Request to the core side, kept across an AXI reset so that a write
    // already passed on still completes there.
    reg        request_toggle;
    reg        request_write;
    reg [11:2] request_address;
    reg [27:0] request_value;
    reg        request_full;

    reg        ack_toggle;
    reg        core_error;
    reg [31:0] core_data;

    wire aw_take   = s_axi_awvalid & s_axi_awready;
    wire w_take    = s_axi_wvalid & s_axi_wready;
    wire ar_take   = s_axi_arvalid & s_axi_arready;
    wire acked     = (request_toggle == ack_toggle);
    wire core_free = ~busy & acked & ~axi_core_reset;

    // The write is served first when a write and a read are both held.
    wire write_held   = aw_held & w_held;
    wire issue_write  = write_held & ~write_cancel & ~s_axi_bvalid & core_free;
    wire refuse_write = write_held & write_cancel & ~s_axi_bvalid;
    wire read_turn    = ar_held & ~aw_held & ~w_held & ~s_axi_rvalid;
    wire issue_read   = read_turn & ~read_cancel & core_free;
    wire refuse_read  = read_turn & read_cancel;
    wire issue        = issue_write | issue_read;

    // A core reset answers the request in flight with SLVERR.
    wire respond       = busy & (axi_core_reset | acked);
    wire respond_error = axi_core_reset | core_error;

    wire aw_held_next = ~axi_reset & ((aw_held & ~issue_write & ~refuse_write) | aw_take);
    wire w_held_next  = ~axi_reset & ((w_held & ~issue_write & ~refuse_write) | w_take);
    wire ar_held_next = ~axi_reset & ((ar_held & ~issue_read & ~refuse_read) | ar_take);

    always @(posedge axi_clk) begin
        s_axi_awready <= axi_rst_n & core_rst_n & ~aw_held_next;
        s_axi_wready  <= axi_rst_n & core_rst_n & ~w_held_next;
        s_axi_arready <= axi_rst_n & core_rst_n & ~ar_held_next;
    end

    always @(posedge axi_clk) begin
        if (axi_reset) begin
            aw_held      <= 1'b0;
            w_held       <= 1'b0;
            ar_held      <= 1'b0;
            write_cancel <= 1'b0;
            read_cancel  <= 1'b0;
            busy         <= 1'b0;
            busy_write   <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held  <= w_held_next;
            ar_held <= ar_held_next;

            if (issue_write | refuse_write)
                write_cancel <= 1'b0;
            else if (axi_core_reset & (aw_held | w_held))
                write_cancel <= 1'b1;

            if (issue_read | refuse_read)
                read_cancel <= 1'b0;
            else if (axi_core_reset & ar_held)
                read_cancel <= 1'b1;

            if (issue) begin
                busy       <= 1'b1;
                busy_write <= issue_write;
            end else if (respond) begin
                busy       <= 1'b0;
            end
        end
    end

    always @(posedge axi_clk) begin
        if (aw_take)
            aw_address <= s_axi_awaddr[11:2];
        if (ar_take)
            ar_address <= s_axi_araddr[11:2];
        if (w_take) begin
            w_data <= s_axi_wdata[27:0];
            w_full <= &s_axi_wstrb;
        end
    end

    always @(posedge axi_clk) begin
        if (axi_core_reset)
            request_toggle <= 1'b0;
        else if (issue)
            request_toggle <= ~request_toggle;
    end

    always @(posedge axi_clk) begin
        if (issue) begin
            request_write   <= issue_write;
            request_address <= issue_write ? aw_address : ar_address;
            request_value   <= w_data;
            request_full    <= w_full;
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    always @(posedge axi_clk) begin
        if (!axi_rst_n || axi_reset) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
        end else if (respond & busy_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= respond_error ? SLVERR : OKAY;
        end else if (refuse_write) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= SLVERR;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_rst_n || axi_reset) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= 32'd0;
        end else if (respond & ~busy_write) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= respond_error ? SLVERR : OKAY;
            s_axi_rdata  <= respond_error ? 32'd0 : core_data;
        end else if (refuse_read) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= SLVERR;
            s_axi_rdata  <= 32'd0;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    // ========================================================================
    // core_clk side
    // ========================================================================

    // Strobe pulses, one per axi_clk sample
    reg frame_previous;
    reg slot_previous;

    always @(posedge clk) begin
        if (reset) begin
            frame_previous <= 1'b0;
            slot_previous  <= 1'b0;
            frame_strobe   <= 1'b0;
            slot_strobe    <= 1'b0;
        end else begin
            frame_previous <= frame_sample;
            slot_previous  <= slot_sample;
            frame_strobe   <= frame_sample & ~frame_previous;
            slot_strobe    <= slot_sample & ~slot_previous;
        end
    end

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    // The core takes a request while the toggles differ, and never while
    // either side is in a core reset, so a request is taken exactly once.
    reg        read_phase;
    reg        tag_error;
    reg        strobe_missed;

    reg [8:0]  pending_cell0_id;
    reg [8:0]  pending_cell1_id;
    reg [15:0] pending_tap_step;
    reg [15:0] pending_rot_step;
    reg [4:0]  pending_freq_offset;
    reg [2:0]  pending_avg_shift;

    wire       request_seen  = (request_toggle != ack_toggle) & ~axi_core_reset & ~read_phase;
    wire       kernel_word   = (request_address[11:8] == 4'h4);
    wire       config_word   = (request_address <= WORD_FREQ_OFFSET) | kernel_word;
    wire       listed        = (request_address <= WORD_STATUS) | kernel_word;
    wire       write_refused = ~listed | ~request_full | (config_word & commit_pending);
    wire       write_apply   = request_seen & request_write & ~write_refused;

    assign kernel_read_address = request_address[7:2];
    assign kernel_copy         = config_copy;

    // Read value
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (request_address)
            WORD_CONTROL:     read_value = {25'd0, pending_avg_shift, 2'd0, pending_cell_enable};
            WORD_CELL_ID:     read_value = {7'd0, pending_cell1_id, 7'd0, pending_cell0_id};
            WORD_PAIR_SYMBOL: read_value = {20'd0, pending_pair1_symbol, 4'd0, pending_pair0_symbol};
            WORD_TAP_STEP:    read_value = {16'd0, pending_tap_step};
            WORD_ROT_STEP:    read_value = {16'd0, pending_rot_step};
            WORD_FREQ_OFFSET: read_value = {27'd0, pending_freq_offset};
            WORD_COMMIT:      read_value = {31'd0, commit_pending};
            WORD_STATUS:      read_value = {19'd0, slot_number, 4'd0, tag_error, strobe_missed,
                                            framed, commit_pending};
            default: begin
                if (kernel_word)
                    read_value = {4'd0, kernel_read_data[23:12], 4'd0, kernel_read_data[11:0]};
            end
        endcase
    end

    // Kernel reads take one more cycle for the table's read register.
    always @(posedge clk) begin
        if (reset) begin
            ack_toggle <= 1'b0;
            read_phase <= 1'b0;
            core_error <= 1'b0;
            core_data  <= 32'd0;
        end else if (read_phase) begin
            ack_toggle <= request_toggle;
            read_phase <= 1'b0;
            core_error <= ~listed;
            core_data  <= read_value;
        end else if (request_seen) begin
            if (request_write) begin
                ack_toggle <= request_toggle;
                core_error <= write_refused;
            end else begin
                read_phase <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pending copy
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            pending_cell_enable  <= 2'b00;
            pending_avg_shift    <= 3'd2;
            pending_cell0_id     <= 9'd0;
            pending_cell1_id     <= 9'd0;
            pending_pair0_symbol <= 4'd0;
            pending_pair1_symbol <= 4'd8;
            pending_tap_step     <= 16'd328;
            pending_rot_step     <= 16'd35072;
            pending_freq_offset  <= 5'd11;
        end else if (write_apply) begin
            case (request_address)
                WORD_CONTROL: begin
                    pending_cell_enable <= request_value[1:0];
                    pending_avg_shift   <= request_value[6:4];
                end
                WORD_CELL_ID: begin
                    pending_cell0_id <= request_value[8:0];
                    pending_cell1_id <= request_value[24:16];
                end
                WORD_PAIR_SYMBOL: begin
                    pending_pair0_symbol <= (request_value[3:0] > 4'd12)  ? 4'd12 : request_value[3:0];
                    pending_pair1_symbol <= (request_value[11:8] > 4'd12) ? 4'd12 : request_value[11:8];
                end
                WORD_TAP_STEP: begin
                    pending_tap_step <= request_value[15:0];
                end
                WORD_ROT_STEP: begin
                    pending_rot_step <= request_value[15:0];
                end
                WORD_FREQ_OFFSET: begin
                    pending_freq_offset <= (request_value[4:0] > 5'd22) ? 5'd22 : request_value[4:0];
                end
                default: begin
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (reset)
            kernel_write <= 1'b0;
        else
            kernel_write <= write_apply & kernel_word;
    end

    always @(posedge clk) begin
        if (write_apply) begin
            kernel_write_address <= request_address[7:2];
            kernel_write_data    <= {request_value[27:16], request_value[11:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Commit, active copy and status
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset)
            commit_pending <= 1'b0;
        else if (config_copy)
            commit_pending <= 1'b0;
        else if (write_apply & (request_address == WORD_COMMIT) & request_value[0])
            commit_pending <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset) begin
            cell_enable  <= 2'b00;
            avg_shift    <= 3'd2;
            cell0_id     <= 9'd0;
            cell1_id     <= 9'd0;
            pair0_symbol <= 4'd0;
            pair1_symbol <= 4'd8;
            tap_step     <= 16'd328;
            rot_step     <= 16'd35072;
            freq_offset  <= 5'd11;
        end else if (config_copy) begin
            cell_enable  <= pending_cell_enable;
            avg_shift    <= pending_avg_shift;
            cell0_id     <= pending_cell0_id;
            cell1_id     <= pending_cell1_id;
            pair0_symbol <= pending_pair0_symbol;
            pair1_symbol <= pending_pair1_symbol;
            tap_step     <= pending_tap_step;
            rot_step     <= pending_rot_step;
            freq_offset  <= pending_freq_offset;
        end
    end

    wire status_write = write_apply & (request_address == WORD_STATUS);

    always @(posedge clk) begin
        if (reset) begin
            tag_error     <= 1'b0;
            strobe_missed <= 1'b0;
        end else begin
            if (tag_error_set)
                tag_error <= 1'b1;
            else if (status_write & request_value[3])
                tag_error <= 1'b0;
            if (strobe_missed_set)
                strobe_missed <= 1'b1;
            else if (status_write & request_value[2])
                strobe_missed <= 1'b0;
        end
    end

endmodule

`default_nettype wire
