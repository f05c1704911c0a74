// ============================================================================
// charoite_cic.v
// Charoite-CIC top level
// ============================================================================
`default_nettype none

module charoite_cic #(
    parameter RESAMPLE_LANES = 4
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        axi_clk,
    input  wire        axi_rst_n,

    // Input stream
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [63:0] in_data,
    input  wire [3:0]  in_symbol,
    input  wire [9:0]  in_bin,

    // Output stream
    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_data,
    output wire [3:0]  out_symbol,
    output wire [9:0]  out_bin,

    // AXI4-Lite slave
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [11:0] s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [11:0] s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    // Frame timing
    input  wire        strobe_frame,
    input  wire        strobe_slot,

    // Scan, stitched in the layout
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    reg reset;

    always @(posedge core_clk) begin
        reset <= ~core_rst_n;
    end

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------

    // Configuration
    wire [1:0]   cell_enable;
    wire [8:0]   cell0_id;
    wire [8:0]   cell1_id;
    wire [3:0]   pair0_symbol;
    wire [3:0]   pair1_symbol;
    wire [15:0]  tap_step;
    wire [15:0]  rot_step;
    wire [4:0]   freq_offset;
    wire [2:0]   avg_shift;
    wire [1:0]   pending_cell_enable;
    wire [3:0]   pending_pair0_symbol;
    wire [3:0]   pending_pair1_symbol;
    wire         commit_pending;
    wire         config_copy;
    wire         kernel_write;
    wire [5:0]   kernel_write_address;
    wire [23:0]  kernel_write_data;
    wire         kernel_copy;
    wire [5:0]   kernel_read_address;
    wire [23:0]  kernel_read_data;

    // Strobes and status
    wire         frame_strobe;
    wire         slot_strobe;
    wire         framed;
    wire [4:0]   slot_number;
    wire         strobe_missed;

    // Tag check and dispatch
    wire         check_start;
    wire         check_error;
    wire [3:0]   check_symbol;
    wire         start_request;
    wire [3:0]   start_symbol;
    wire         start_commit;
    wire         start_go;
    wire [9:0]   symbol_base;
    wire         symbol_to_estimator;
    wire         symbol_half;
    wire         symbol_complete;
    wire         symbol_error;
    wire         estimator_idle;

    // Pair control
    wire         pair_start;
    wire [4:0]   pair_slot;
    wire         pair_lte_symbol4;
    wire         pair_first_average;
    wire         pair_abort;
    wire         response_start;
    wire         response_done;
    wire         resample_start;
    wire         resample_done;
    wire         resampler_busy;
    wire [9:0]   half0_base;
    wire [9:0]   half1_base;
    wire         half_cancelled;
    wire         cancelled_half;

    // Pilots
    wire         pilots_ready;
    wire [799:0] pilot_bits;

    // Estimator bins
    wire         bin_valid;
    wire         bin_half;
    wire [9:0]   bin_index;
    wire [63:0]  bin_data;
    wire         bin_ready;

    // Tone RAMs
    wire         tone_write_valid;
    wire         tone_write_antenna;
    wire [7:0]   tone_write_address;
    wire [127:0] tone_write_data;
    wire         tone_read_valid;
    wire         tone_read_antenna;
    wire [7:0]   tone_read_address;
    wire [127:0] tone_read_data;
    wire [127:0] tone0_read_data;
    wire [127:0] tone1_read_data;

    // Delay profile
    wire         dp_request_valid;
    wire         dp_request_write;
    wire [5:0]   dp_request_address;
    wire [255:0] dp_request_data;
    wire [255:0] dp_read_data;

    // Bin sums
    wire         sum_valid;
    wire         sum_ready;
    wire         sum_half;
    wire         sum_antenna;
    wire [9:0]   sum_bin;
    wire [23:0]  sum_re;
    wire [23:0]  sum_im;

    // Ring
    wire         write_valid;
    wire [9:0]   write_word;
    wire [127:0] write_data;
    wire         write_grant;
    wire         cancel_write_valid;
    wire [9:0]   cancel_write_word;
    wire [127:0] cancel_write_data;
    wire         cancel_read_valid;
    wire [9:0]   cancel_read_word;
    wire         cancel_read_grant;
    wire         cancel_data_valid;
    wire [127:0] cancel_data;
    wire         drain_read_valid;
    wire [9:0]   drain_read_word;
    wire         drain_read_grant;
    wire         drain_data_valid;
    wire [127:0] drain_data;
    wire         drain_valid;
    wire [9:0]   drain_base;
    wire [3:0]   drain_symbol;
    wire         drain_start;
    wire         drain_busy;
    wire [9:0]   drain_last_word;
    wire [3:0]   bank_valid;
    wire [3:0]   bank_write;
    wire [31:0]  bank_address;
    wire [511:0] bank_write_data;
    wire [511:0] bank_read_data;

    // ------------------------------------------------------------------------
    // Registers and sequencing
    // ------------------------------------------------------------------------

    cic_regs u_regs (
        .axi_clk              (axi_clk),
        .axi_rst_n            (axi_rst_n),
        .clk                  (core_clk),
        .reset                (reset),
        .core_rst_n           (core_rst_n),
        .s_axi_awvalid        (s_axi_awvalid),
        .s_axi_awready        (s_axi_awready),
        .s_axi_awaddr         (s_axi_awaddr),
        .s_axi_wvalid         (s_axi_wvalid),
        .s_axi_wready         (s_axi_wready),
        .s_axi_wdata          (s_axi_wdata),
        .s_axi_wstrb          (s_axi_wstrb),
        .s_axi_bvalid         (s_axi_bvalid),
        .s_axi_bready         (s_axi_bready),
        .s_axi_bresp          (s_axi_bresp),
        .s_axi_arvalid        (s_axi_arvalid),
        .s_axi_arready        (s_axi_arready),
        .s_axi_araddr         (s_axi_araddr),
        .s_axi_rvalid         (s_axi_rvalid),
        .s_axi_rready         (s_axi_rready),
        .s_axi_rdata          (s_axi_rdata),
        .s_axi_rresp          (s_axi_rresp),
        .strobe_frame         (strobe_frame),
        .strobe_slot          (strobe_slot),
        .frame_strobe         (frame_strobe),
        .slot_strobe          (slot_strobe),
        .cell_enable          (cell_enable),
        .cell0_id             (cell0_id),
        .cell1_id             (cell1_id),
        .pair0_symbol         (pair0_symbol),
        .pair1_symbol         (pair1_symbol),
        .tap_step             (tap_step),
        .rot_step             (rot_step),
        .freq_offset          (freq_offset),
        .avg_shift            (avg_shift),
        .pending_cell_enable  (pending_cell_enable),
        .pending_pair0_symbol (pending_pair0_symbol),
        .pending_pair1_symbol (pending_pair1_symbol),
        .commit_pending       (commit_pending),
        .config_copy          (config_copy),
        .kernel_write         (kernel_write),
        .kernel_write_address (kernel_write_address),
        .kernel_write_data    (kernel_write_data),
        .kernel_copy          (kernel_copy),
        .kernel_read_address  (kernel_read_address),
        .kernel_read_data     (kernel_read_data),
        .framed               (framed),
        .slot_number          (slot_number),
        .tag_error_set        (check_error),
        .strobe_missed_set    (strobe_missed)
    );

    cic_sequencer u_sequencer (
        .clk                  (core_clk),
        .reset                (reset),
        .frame_strobe         (frame_strobe),
        .slot_strobe          (slot_strobe),
        .active_cell_enable   (cell_enable),
        .active_pair0_symbol  (pair0_symbol),
        .active_pair1_symbol  (pair1_symbol),
        .pending_cell_enable  (pending_cell_enable),
        .pending_pair0_symbol (pending_pair0_symbol),
        .pending_pair1_symbol (pending_pair1_symbol),
        .commit_pending       (commit_pending),
        .config_copy          (config_copy),
        .check_start          (check_start),
        .check_symbol         (check_symbol),
        .start_request        (start_request),
        .start_symbol         (start_symbol),
        .start_commit         (start_commit),
        .start_go             (start_go),
        .symbol_base          (symbol_base),
        .symbol_to_estimator  (symbol_to_estimator),
        .symbol_half          (symbol_half),
        .symbol_complete      (symbol_complete),
        .symbol_error         (symbol_error),
        .estimator_idle       (estimator_idle),
        .pair_start           (pair_start),
        .pair_slot            (pair_slot),
        .pair_lte_symbol4     (pair_lte_symbol4),
        .pair_first_average   (pair_first_average),
        .pair_abort           (pair_abort),
        .response_start       (response_start),
        .response_done        (response_done),
        .resample_start       (resample_start),
        .resample_done        (resample_done),
        .resampler_busy       (resampler_busy),
        .half0_base           (half0_base),
        .half1_base           (half1_base),
        .half_cancelled       (half_cancelled),
        .cancelled_half       (cancelled_half),
        .drain_valid          (drain_valid),
        .drain_base           (drain_base),
        .drain_symbol         (drain_symbol),
        .drain_start          (drain_start),
        .framed               (framed),
        .slot_number          (slot_number),
        .strobe_missed        (strobe_missed)
    );

    // ------------------------------------------------------------------------
    // Streams and ring
    // ------------------------------------------------------------------------

    cic_stream_in u_stream_in (
        .clk                 (core_clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .core_rst_n          (core_rst_n),
        .in_valid            (in_valid),
        .in_ready            (in_ready),
        .in_data             (in_data),
        .in_symbol           (in_symbol),
        .in_bin              (in_bin),
        .commit_pending      (commit_pending),
        .check_start         (check_start),
        .check_error         (check_error),
        .check_symbol        (check_symbol),
        .start_request       (start_request),
        .start_symbol        (start_symbol),
        .start_commit        (start_commit),
        .start_go            (start_go),
        .symbol_base         (symbol_base),
        .symbol_to_estimator (symbol_to_estimator),
        .symbol_half         (symbol_half),
        .symbol_complete     (symbol_complete),
        .symbol_error        (symbol_error),
        .drain_busy          (drain_busy),
        .drain_next_word     (drain_read_word),
        .drain_last_word     (drain_last_word),
        .write_valid         (write_valid),
        .write_word          (write_word),
        .write_data          (write_data),
        .write_grant         (write_grant),
        .estimator_flush     (pair_abort),
        .bin_valid           (bin_valid),
        .bin_half            (bin_half),
        .bin_index           (bin_index),
        .bin_data            (bin_data),
        .bin_ready           (bin_ready),
        .estimator_idle      (estimator_idle)
    );

    cic_ring u_ring (
        .clk                (core_clk),
        .reset              (reset),
        .cancel_write_valid (cancel_write_valid),
        .cancel_write_word  (cancel_write_word),
        .cancel_write_data  (cancel_write_data),
        .write_valid        (write_valid),
        .write_word         (write_word),
        .write_data         (write_data),
        .write_grant        (write_grant),
        .drain_read_valid   (drain_read_valid),
        .drain_read_word    (drain_read_word),
        .drain_read_grant   (drain_read_grant),
        .drain_data_valid   (drain_data_valid),
        .drain_data         (drain_data),
        .cancel_read_valid  (cancel_read_valid),
        .cancel_read_word   (cancel_read_word),
        .cancel_read_grant  (cancel_read_grant),
        .cancel_data_valid  (cancel_data_valid),
        .cancel_data        (cancel_data),
        .bank_valid         (bank_valid),
        .bank_write         (bank_write),
        .bank_address       (bank_address),
        .bank_write_data    (bank_write_data),
        .bank_read_data     (bank_read_data)
    );

    cic_canceller u_canceller (
        .clk         (core_clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .sum_valid   (sum_valid),
        .sum_ready   (sum_ready),
        .sum_half    (sum_half),
        .sum_antenna (sum_antenna),
        .sum_bin     (sum_bin),
        .sum_re      (sum_re),
        .sum_im      (sum_im),
        .half0_base  (half0_base),
        .half1_base  (half1_base),
        .read_valid  (cancel_read_valid),
        .read_word   (cancel_read_word),
        .read_grant  (cancel_read_grant),
        .data_valid  (cancel_data_valid),
        .data        (cancel_data),
        .write_valid (cancel_write_valid),
        .write_word  (cancel_write_word),
        .write_data  (cancel_write_data),
        .half_done   (half_cancelled),
        .done_half   (cancelled_half)
    );

    cic_stream_out u_stream_out (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .core_rst_n      (core_rst_n),
        .drain_valid     (drain_valid),
        .drain_base      (drain_base),
        .drain_symbol    (drain_symbol),
        .drain_start     (drain_start),
        .drain_busy      (drain_busy),
        .drain_last_word (drain_last_word),
        .read_valid      (drain_read_valid),
        .read_word       (drain_read_word),
        .read_grant      (drain_read_grant),
        .data_valid      (drain_data_valid),
        .data            (drain_data),
        .out_valid       (out_valid),
        .out_ready       (out_ready),
        .out_data        (out_data),
        .out_symbol      (out_symbol),
        .out_bin         (out_bin)
    );

    // ------------------------------------------------------------------------
    // Pilots, estimator and resampler
    // ------------------------------------------------------------------------

    cic_crs_gen u_crs_gen (
        .clk          (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .start        (pair_start),
        .cell0_id     (cell0_id),
        .cell1_id     (cell1_id),
        .slot         (pair_slot),
        .lte_symbol4  (pair_lte_symbol4),
        .pilots_ready (pilots_ready),
        .pilot_bits   (pilot_bits)
    );

    cic_estimator u_estimator (
        .clk                (core_clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .cell_enable        (cell_enable),
        .cell0_id           (cell0_id),
        .cell1_id           (cell1_id),
        .tap_step           (tap_step),
        .rot_step           (rot_step),
        .freq_offset        (freq_offset),
        .avg_shift          (avg_shift),
        .pilot_bits         (pilot_bits),
        .pilots_ready       (pilots_ready),
        .pair_start         (pair_start),
        .pair_lte_symbol4   (pair_lte_symbol4),
        .pair_first_average (pair_first_average),
        .pair_abort         (pair_abort),
        .bin_valid          (bin_valid),
        .bin_half           (bin_half),
        .bin_index          (bin_index),
        .bin_data           (bin_data),
        .bin_ready          (bin_ready),
        .response_start     (response_start),
        .response_done      (response_done),
        /* verilator lint_off PINCONNECTEMPTY */
        .busy               (),
        /* verilator lint_on PINCONNECTEMPTY */
        .tone_write_valid   (tone_write_valid),
        .tone_write_antenna (tone_write_antenna),
        .tone_write_address (tone_write_address),
        .tone_write_data    (tone_write_data),
        .dp_request_valid   (dp_request_valid),
        .dp_request_write   (dp_request_write),
        .dp_request_address (dp_request_address),
        .dp_request_data    (dp_request_data),
        .dp_read_data       (dp_read_data)
    );

    cic_resampler #(
        .RESAMPLE_LANES (RESAMPLE_LANES)
    ) u_resampler (
        .clk                  (core_clk),
        .reset                (reset),
        .scan_en              (scan_en),
        .cell0_id             (cell0_id),
        .cell1_id             (cell1_id),
        .rot_step             (rot_step),
        .freq_offset          (freq_offset),
        .lte_symbol4          (pair_lte_symbol4),
        .pilot_bits           (pilot_bits),
        .kernel_write         (kernel_write),
        .kernel_write_address (kernel_write_address),
        .kernel_write_data    (kernel_write_data),
        .kernel_copy          (kernel_copy),
        .kernel_read_address  (kernel_read_address),
        .kernel_read_data     (kernel_read_data),
        .resample_start       (resample_start),
        .resample_done        (resample_done),
        .busy                 (resampler_busy),
        .tone_read_valid      (tone_read_valid),
        .tone_read_antenna    (tone_read_antenna),
        .tone_read_address    (tone_read_address),
        .tone_read_data       (tone_read_data),
        .sum_valid            (sum_valid),
        .sum_ready            (sum_ready),
        .sum_half             (sum_half),
        .sum_antenna          (sum_antenna),
        .sum_bin              (sum_bin),
        .sum_re               (sum_re),
        .sum_im               (sum_im)
    );

    // ------------------------------------------------------------------------
    // Ring banks
    // ------------------------------------------------------------------------

    cic_sram_256x128 u_ring_bank0 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (bank_valid[0]),
        .request_write   (bank_write[0]),
        .request_address (bank_address[7:0]),
        .write_data      (bank_write_data[127:0]),
        .read_data       (bank_read_data[127:0])
    );

    cic_sram_256x128 u_ring_bank1 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (bank_valid[1]),
        .request_write   (bank_write[1]),
        .request_address (bank_address[15:8]),
        .write_data      (bank_write_data[255:128]),
        .read_data       (bank_read_data[255:128])
    );

    cic_sram_256x128 u_ring_bank2 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (bank_valid[2]),
        .request_write   (bank_write[2]),
        .request_address (bank_address[23:16]),
        .write_data      (bank_write_data[383:256]),
        .read_data       (bank_read_data[383:256])
    );

    cic_sram_256x128 u_ring_bank3 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (bank_valid[3]),
        .request_write   (bank_write[3]),
        .request_address (bank_address[31:24]),
        .write_data      (bank_write_data[511:384]),
        .read_data       (bank_read_data[511:384])
    );

    // ------------------------------------------------------------------------
    // Tone RAMs, written by the estimator and read by the resampler
    // ------------------------------------------------------------------------

    wire tone0_write = tone_write_valid & ~tone_write_antenna;
    wire tone1_write = tone_write_valid & tone_write_antenna;
    wire tone0_read  = tone_read_valid & ~tone_read_antenna;
    wire tone1_read  = tone_read_valid & tone_read_antenna;

    cic_sram_256x128 u_tone_ant0 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (tone0_write | tone0_read),
        .request_write   (tone0_write),
        .request_address (tone0_write ? tone_write_address : tone_read_address),
        .write_data      (tone_write_data),
        .read_data       (tone0_read_data)
    );

    cic_sram_256x128 u_tone_ant1 (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (tone1_write | tone1_read),
        .request_write   (tone1_write),
        .request_address (tone1_write ? tone_write_address : tone_read_address),
        .write_data      (tone_write_data),
        .read_data       (tone1_read_data)
    );

    // Antenna of each read, aligned with its read register
    reg [2:0] tone_read_select;

    always @(posedge core_clk) begin
        tone_read_select <= {tone_read_select[1:0], tone_read_antenna};
    end

    assign tone_read_data = tone_read_select[2] ? tone1_read_data : tone0_read_data;

    // ------------------------------------------------------------------------
    // Delay profile
    // ------------------------------------------------------------------------

    cic_sram_64x256 u_delay_profile (
        .clk             (core_clk),
        .reset           (reset),
        .scan_en         (scan_en),
        .request_valid   (dp_request_valid),
        .request_write   (dp_request_write),
        .request_address (dp_request_address),
        .write_data      (dp_request_data),
        .read_data       (dp_read_data)
    );

endmodule

`default_nettype wire
