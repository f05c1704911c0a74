// ============================================================================
// charoite_cic_tb.sv
// Self-checking top-level testbench of Charoite-CIC
// ============================================================================

`timescale 1ns / 1ps

module charoite_cic_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SETS           = 2;
  localparam int CASE_DEPTH     = 1 << 17;
  localparam int EVENT_DEPTH    = 1 << 12;
  localparam int SEGMENT_DEPTH  = 1 << 10;
  localparam int PAIR_DEPTH     = 1 << 8;
  localparam int BINS           = 612;
  localparam int SYMBOL_PERIOD  = 35700;
  localparam int SHORT_PERIOD   = 700;
  localparam int DRAIN_LIMIT    = 32000;
  localparam int PROGRESS_LIMIT = 80000;
  localparam int AXI_WAIT_LIMIT = 2000;
  localparam int ERROR_LIMIT    = 4;
  localparam int TAIL_CYCLES    = 700;

  localparam logic [79:0] SENTINEL = {80{1'b1}};
  localparam logic [79:0] UNLOADED = {2'b10, 78'd0};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ADDRESS_CONTROL     = 12'h000;
  localparam logic [11:0] ADDRESS_CELL_ID     = 12'h004;
  localparam logic [11:0] ADDRESS_PAIR_SYMBOL = 12'h008;
  localparam logic [11:0] ADDRESS_TAP_STEP    = 12'h00C;
  localparam logic [11:0] ADDRESS_ROT_STEP    = 12'h010;
  localparam logic [11:0] ADDRESS_FREQ_OFFSET = 12'h014;
  localparam logic [11:0] ADDRESS_COMMIT      = 12'h018;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h01C;
  localparam logic [11:0] ADDRESS_KERNEL      = 12'h400;

  localparam logic [31:0] RESET_CONTROL     = 32'h0000_0020;
  localparam logic [31:0] RESET_CELL_ID     = 32'h0000_0000;
  localparam logic [31:0] RESET_PAIR_SYMBOL = 32'h0000_0800;
  localparam logic [31:0] RESET_TAP_STEP    = 32'h0000_0148;
  localparam logic [31:0] RESET_ROT_STEP    = 32'h0000_8900;
  localparam logic [31:0] RESET_FREQ_OFFSET = 32'h0000_000B;

  localparam int STATUS_COMMIT_PENDING = 0;

  localparam int MODE_BURST  = 0;
  localparam int MODE_GAPS   = 1;
  localparam int MODE_TIMED  = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     period_ns;
  logic    core_clk;
  logic    axi_clk;
  longint  core_cycle;
  longint  axi_cycle;

  event    core_tick;
  event    axi_tick;

  // Both clocks come from this one process, so every rising edge of axi_clk
  // lands in the same time step as a rising edge of core_clk. The bench never
  // acts on a clock edge itself, because a simulator may apply its writes
  // before the design samples them. The ports are copied into the edge_
  // variables a quarter cycle before each rising edge, and the bench reads
  // and drives them at a tick an eighth of a cycle after it.
  initial begin
    period_ns  = 1.0;
    core_clk   = 1'b0;
    axi_clk    = 1'b0;
    core_cycle = 0;
    axi_cycle  = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 4.0);
      capture_ports();
      #(period_ns / 4.0);
      core_cycle = core_cycle + 1;
      if (!axi_clk)
        axi_cycle = axi_cycle + 1;
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      #(period_ns / 8.0);
      -> core_tick;
      if (axi_clk)
        -> axi_tick;
      #(period_ns * 3.0 / 8.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n;
  logic        axi_rst_n;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [3:0]  in_symbol;
  logic [9:0]  in_bin;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [3:0]  out_symbol;
  logic [9:0]  out_bin;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        strobe_frame;
  logic        strobe_slot;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // port values at the coming rising edge
  logic        edge_core_rst_n;
  logic        edge_axi_rst_n;
  logic        edge_in_ready;
  logic        edge_out_valid;
  logic        edge_out_ready;
  logic [77:0] edge_out_word;
  logic        edge_awvalid;
  logic        edge_awready;
  logic        edge_wready;
  logic        edge_bvalid;
  logic        edge_bready;
  logic [1:0]  edge_bresp;
  logic        edge_arvalid;
  logic        edge_arready;
  logic        edge_rvalid;
  logic        edge_rready;
  logic [31:0] edge_rdata;
  logic [1:0]  edge_rresp;

  task automatic capture_ports();
    edge_core_rst_n = core_rst_n;
    edge_axi_rst_n  = axi_rst_n;
    edge_in_ready   = in_ready;
    edge_out_valid  = out_valid;
    edge_out_ready  = out_ready;
    edge_out_word   = {out_symbol, out_bin, out_data};
    edge_awvalid    = s_axi_awvalid;
    edge_awready    = s_axi_awready;
    edge_wready     = s_axi_wready;
    edge_bvalid     = s_axi_bvalid;
    edge_bready     = s_axi_bready;
    edge_bresp      = s_axi_bresp;
    edge_arvalid    = s_axi_arvalid;
    edge_arready    = s_axi_arready;
    edge_rvalid     = s_axi_rvalid;
    edge_rready     = s_axi_rready;
    edge_rdata      = s_axi_rdata;
    edge_rresp      = s_axi_rresp;
  endtask

  charoite_cic dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_symbol     (in_symbol),
    .in_bin        (in_bin),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_symbol    (out_symbol),
    .out_bin       (out_bin),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .strobe_frame  (strobe_frame),
    .strobe_slot   (strobe_slot),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test_name;
  int     error_count;
  longint cycle_limit;
  longint last_progress_cycle;
  bit     checks_enabled;

  // case storage, two sets
  logic [79:0] load_buffer     [CASE_DEPTH];
  logic [79:0] stimulus        [SETS][CASE_DEPTH];
  logic [79:0] expected        [SETS][CASE_DEPTH];
  logic [79:0] events          [SETS][EVENT_DEPTH];
  int          stimulus_count  [SETS];
  int          expected_count  [SETS];
  int          event_count     [SETS];
  int          event_pointer   [SETS];

  // symbols and pairs found in a case
  int          segment_count      [SETS];
  int          segment_first      [SETS][SEGMENT_DEPTH];
  logic [3:0]  segment_symbol     [SETS][SEGMENT_DEPTH];
  bit          segment_whole      [SETS][SEGMENT_DEPTH];
  bit          segment_pair_start [SETS][SEGMENT_DEPTH];
  int          segment_role       [SETS][SEGMENT_DEPTH];
  int          segment_output     [SETS][SEGMENT_DEPTH];
  bit          output_map_valid   [SETS];
  int          pair_count         [SETS];
  int          pair_segment       [SETS][PAIR_DEPTH];
  bit          pair_cancelled     [SETS][PAIR_DEPTH];

  // input driver
  int     input_line;
  int     input_accepted_line;
  bit     input_skip_events;
  bit     input_stop_at_symbol;
  longint accept_cycle [CASE_DEPTH];
  logic [31:0] input_random;

  // output monitor
  int     output_mode;
  int     output_set;
  int     output_count;
  int     output_pause;
  longint output_cycle [CASE_DEPTH];
  logic [31:0] output_random;
  bit     output_held;
  logic [77:0] output_held_word;

  // register shadow, pending copy as written
  logic [31:0] shadow_register [8];
  logic [31:0] shadow_kernel   [64];

  // AXI master
  bit     axi_lock;
  int     writes_outstanding;
  int     reads_outstanding;
  bit     write_response_held;
  bit     read_response_held;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  bit     axi_reset_seen;
  bit     axi_slave_reset_seen;
  bit     core_reset_seen;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic fail(input string text);
    $display("BENCH FAIL %s at core cycle %0d", text, core_cycle);
    $error("%s", text);
    $finish;
  endtask

  task automatic report_error(input string text);
    error_count = error_count + 1;
    $display("ERROR %s at core cycle %0d", text, core_cycle);
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("stopped after %0d errors", error_count));
  endtask

  function automatic string describe(input logic [79:0] line);
    return $sformatf("symbol %0d bin %0d data %016h", line[77:74], line[73:64], line[63:0]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator rather than $urandom, so that every simulator draws the
  // same sequence from one seed.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_F491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Register fields
  // ==========================================================================

  function automatic logic [3:0] clamp_pair(input logic [3:0] value);
    return (value > 4'd12) ? 4'd12 : value;
  endfunction

  function automatic logic [31:0] stored_value(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    value = 32'd0;
    if (address >= ADDRESS_KERNEL && address <= 12'h4FC)
      value = data & 32'h0FFF_0FFF;
    else
      case (address)
        ADDRESS_CONTROL:     value = data & 32'h0000_0073;
        ADDRESS_CELL_ID:     value = data & 32'h01FF_01FF;
        ADDRESS_PAIR_SYMBOL: value = {20'd0, clamp_pair(data[11:8]), 4'd0, clamp_pair(data[3:0])};
        ADDRESS_TAP_STEP:    value = data & 32'h0000_FFFF;
        ADDRESS_ROT_STEP:    value = data & 32'h0000_FFFF;
        ADDRESS_FREQ_OFFSET: value = {27'd0, (data[4:0] > 5'd22) ? 5'd22 : data[4:0]};
        default:             value = 32'd0;
      endcase
    return value;
  endfunction

  task automatic shadow_reset();
    shadow_register[0] = RESET_CONTROL;
    shadow_register[1] = RESET_CELL_ID;
    shadow_register[2] = RESET_PAIR_SYMBOL;
    shadow_register[3] = RESET_TAP_STEP;
    shadow_register[4] = RESET_ROT_STEP;
    shadow_register[5] = RESET_FREQ_OFFSET;
    shadow_register[6] = 32'd0;
    shadow_register[7] = 32'd0;
    for (int word = 0; word < 64; word++)
      shadow_kernel[word] = 32'd0;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    if (address >= ADDRESS_KERNEL && address <= 12'h4FC)
      shadow_kernel[address[7:2]] = stored_value(address, data);
    else if (address <= ADDRESS_FREQ_OFFSET)
      shadow_register[address[4:2]] = stored_value(address, data);
  endtask

  function automatic logic [31:0] shadow_read(input logic [11:0] address);
    if (address >= ADDRESS_KERNEL && address <= 12'h4FC)
      return shadow_kernel[address[7:2]];
    return shadow_register[address[4:2]];
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_file(input string path, input int depth, output int count);
    for (int line = 0; line < depth; line++)
      load_buffer[line] = UNLOADED;
    $readmemh(path, load_buffer);
    count = -1;
    for (int line = 0; line < depth; line++)
      if (load_buffer[line][79:78] != 2'b00 || $isunknown(load_buffer[line])) begin
        if (load_buffer[line] === SENTINEL)
          count = line;
        break;
      end
    if (count < 0)
      fail($sformatf("%s is missing, unterminated or malformed", path));
  endtask

  task automatic load_case(input int set, input string name);
    string folder;
    int    count;
    folder = {"tests/cases/", name, "/"};

    load_file({folder, "stimulus.hex"}, CASE_DEPTH, count);
    for (int line = 0; line < count; line++)
      stimulus[set][line] = load_buffer[line];
    stimulus_count[set] = count;

    load_file({folder, "expected.hex"}, CASE_DEPTH, count);
    for (int line = 0; line < count; line++)
      expected[set][line] = load_buffer[line];
    expected_count[set] = count;

    load_file({folder, "events.hex"}, EVENT_DEPTH, count);
    for (int line = 0; line < count; line++)
      events[set][line] = load_buffer[line];
    event_count[set] = count;
    event_pointer[set] = 0;

    for (int line = 1; line < event_count[set]; line++)
      if (events[set][line][79:56] < events[set][line - 1][79:56])
        fail($sformatf("%s events are not in stimulus order", name));
    if (stimulus_count[set] == 0 || expected_count[set] == 0)
      fail($sformatf("case %s is empty", name));
    $display("case %s: %0d input bins, %0d output bins, %0d events",
             name, stimulus_count[set], expected_count[set], event_count[set]);
  endtask

  // ==========================================================================
  // Symbols and pairs of a case
  // ==========================================================================

  // Pair starts follow the pair symbols that the case's own events commit.
  // Whether a pair is cancelled is read from the expected output, which
  // differs from the input in a cancelled pair.
  task automatic analyze_case(input int set);
    logic [3:0] pending_pair0;
    logic [3:0] pending_pair1;
    logic [3:0] active_pair0;
    logic [3:0] active_pair1;
    bit         commit_pending;
    int         pointer;
    int         segment;
    int         ordinal;
    int         first;
    logic [79:0] word;
    logic [3:0] symbol;

    pending_pair0  = 4'd0;
    pending_pair1  = 4'd8;
    active_pair0   = 4'd0;
    active_pair1   = 4'd8;
    commit_pending = 1'b0;
    pointer        = 0;
    ordinal        = 0;
    segment_count[set] = 0;

    for (int line = 0; line < stimulus_count[set]; line++) begin
      while (pointer < event_count[set] && events[set][pointer][79:56] <= line) begin
        word = events[set][pointer];
        if (word[55:52] == 4'd1 && word[51:50] == OKAY) begin
          if (word[43:32] == ADDRESS_PAIR_SYMBOL && !commit_pending) begin
            pending_pair0 = clamp_pair(word[3:0]);
            pending_pair1 = clamp_pair(word[11:8]);
          end
          if (word[43:32] == ADDRESS_COMMIT && word[0])
            commit_pending = 1'b1;
        end
        pointer++;
      end

      if (stimulus[set][line][73:64] == 10'd0) begin
        symbol = stimulus[set][line][77:74];
        if (commit_pending && (symbol == pending_pair0 || symbol == pending_pair1)) begin
          active_pair0   = pending_pair0;
          active_pair1   = pending_pair1;
          commit_pending = 1'b0;
        end
        segment = segment_count[set];
        if (segment >= SEGMENT_DEPTH)
          fail("too many symbols in the case");
        segment_count[set]                = segment + 1;
        segment_first[set][segment]       = line;
        segment_symbol[set][segment]      = symbol;
        segment_pair_start[set][segment]  = (symbol == active_pair0 || symbol == active_pair1);
        segment_role[set][segment]        = 0;
        segment_whole[set][segment]       = (line + BINS <= stimulus_count[set]);
        for (int bin = 0; bin < BINS && segment_whole[set][segment]; bin++)
          if (stimulus[set][line + bin][73:64] != bin[9:0] || stimulus[set][line + bin][77:74] != symbol)
            segment_whole[set][segment] = 1'b0;
        segment_output[set][segment] = segment_whole[set][segment] ? BINS * ordinal : -1;
        if (segment_whole[set][segment])
          ordinal++;
      end
    end

    // whole symbols against the expected output
    output_map_valid[set] = (BINS * ordinal == expected_count[set]);
    for (int index = 0; index < segment_count[set] && output_map_valid[set]; index++)
      if (segment_whole[set][index])
        for (int bin = 0; bin < BINS; bin++)
          if (expected[set][segment_output[set][index] + bin][77:64] !=
              stimulus[set][segment_first[set][index] + bin][77:64])
            output_map_valid[set] = 1'b0;

    // pairs
    pair_count[set] = 0;
    for (int index = 0; index + 1 < segment_count[set]; index++) begin
      first = segment_first[set][index];
      if (segment_pair_start[set][index] && segment_whole[set][index] && segment_role[set][index] != 2 &&
          segment_whole[set][index + 1] && segment_first[set][index + 1] == first + BINS &&
          segment_symbol[set][index + 1] == segment_symbol[set][index] + 4'd1 &&
          pair_count[set] < PAIR_DEPTH) begin
        segment_role[set][index]     = 1;
        segment_role[set][index + 1] = 2;
        pair_segment[set][pair_count[set]]   = index;
        pair_cancelled[set][pair_count[set]] = 1'b0;
        if (output_map_valid[set])
          for (int bin = 0; bin < 2 * BINS; bin++)
            if (expected[set][segment_output[set][index] + bin] != stimulus[set][first + bin])
              pair_cancelled[set][pair_count[set]] = 1'b1;
        pair_count[set] = pair_count[set] + 1;
      end
    end
  endtask

  function automatic int first_cancelled_pair(input int set);
    for (int pair = 0; pair < pair_count[set]; pair++)
      if (pair_cancelled[set][pair])
        return pair;
    return -1;
  endfunction

  // Realistic spacing is kept for both halves of a pair and the symbol after
  // it, which can meet the pair's cancellation and drain. Other symbols follow
  // each other closely to keep the run short.
  function automatic int symbol_gap(input int set, input int segment);
    if (segment_role[set][segment] != 0)
      return SYMBOL_PERIOD;
    if (segment > 0 && segment_role[set][segment - 1] == 2)
      return SYMBOL_PERIOD;
    return SHORT_PERIOD;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_acquire();
    while (axi_lock)
      @(axi_tick);
    axi_lock = 1'b1;
  endtask

  task automatic axi_release();
    axi_lock = 1'b0;
  endtask

  // Waits for the address and data handshakes of a write presented at this
  // tick. The caller must be at an axi_clk tick.
  task automatic axi_write_handshake(input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int waited;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= strobe;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    while (!(address_done && data_done)) begin
      @(axi_tick);
      if (!address_done && edge_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (!data_done && edge_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      if (waited > AXI_WAIT_LIMIT)
        fail($sformatf("AXI write to %03h not accepted", address));
    end
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    do begin
      @(axi_tick);
      waited++;
      if (waited > AXI_WAIT_LIMIT)
        fail("AXI write response missing");
    end while (!(edge_bvalid === 1'b1 && edge_bready === 1'b1));
    response = edge_bresp;
  endtask

  task automatic axi_read_handshake(input logic [11:0] address);
    int waited;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    waited = 0;
    do begin
      @(axi_tick);
      waited++;
      if (waited > AXI_WAIT_LIMIT)
        fail($sformatf("AXI read of %03h not accepted", address));
    end while (edge_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    do begin
      @(axi_tick);
      waited++;
      if (waited > AXI_WAIT_LIMIT)
        fail("AXI read response missing");
    end while (!(edge_rvalid === 1'b1 && edge_rready === 1'b1));
    data     = edge_rdata;
    response = edge_rresp;
  endtask

  // One agent process carries out plain transfers, so the handshake code
  // stands once in the compiled bench rather than at every call.
  bit          agent_request;
  bit          agent_write;
  logic [11:0] agent_address;
  logic [31:0] agent_data;
  logic [3:0]  agent_strobe;
  logic [31:0] agent_read_data;
  logic [1:0]  agent_response;

  initial begin
    agent_request = 1'b0;
    forever begin
      @(axi_tick);
      if (agent_request) begin
        if (agent_write) begin
          axi_write_handshake(agent_address, agent_data, agent_strobe);
          axi_write_response(agent_response);
        end else begin
          axi_read_handshake(agent_address);
          axi_read_response(agent_read_data, agent_response);
        end
        agent_request = 1'b0;
      end
    end
  end

  task automatic axi_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output logic [1:0] response);
    agent_write   = write;
    agent_address = address;
    agent_data    = data;
    agent_strobe  = strobe;
    agent_request = 1'b1;
    while (agent_request)
      @(axi_tick);
    read_data = agent_read_data;
    response  = agent_response;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused;
    axi_transfer(1'b1, address, data, strobe, unused, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_transfer(1'b0, address, 32'd0, 4'hF, data, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      report_error($sformatf("read of %03h answered %b", address, response));
  endtask

  // ==========================================================================
  // Strobes and events
  // ==========================================================================

  task automatic pulse_strobe(input bit frame);
    @(axi_tick);
    if (frame)
      strobe_frame <= 1'b1;
    else
      strobe_slot <= 1'b1;
    @(axi_tick);
    strobe_frame <= 1'b0;
    strobe_slot  <= 1'b0;
    repeat (10) @(core_tick);
  endtask

  task automatic perform_event(input int set, input int number);
    logic [79:0] word;
    logic [3:0]  kind;
    logic [1:0]  expected_response;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  response;
    word              = events[set][number];
    kind              = word[55:52];
    expected_response = word[51:50];
    address           = word[43:32];
    data              = word[31:0];
    case (kind)
      4'd1: begin
        axi_acquire();
        axi_write(address, data, 4'hF, response);
        axi_release();
        if (response !== expected_response)
          report_error($sformatf("event %0d: write %08h to %03h answered %b, expected %b",
                                 number, data, address, response, expected_response));
        if (response === OKAY)
          shadow_write(address, data);
      end
      4'd2: begin
        axi_acquire();
        axi_read(address, read_data, response);
        axi_release();
        if (response !== expected_response || read_data !== data)
          report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
                                 number, address, read_data, response, data, expected_response));
      end
      4'd3: pulse_strobe(1'b1);
      4'd4: pulse_strobe(1'b0);
      default: fail($sformatf("event %0d has unknown kind %0d", number, kind));
    endcase
  endtask

  task automatic run_events(input int set, input int line);
    while (event_pointer[set] < event_count[set] && events[set][event_pointer[set]][79:56] <= line) begin
      perform_event(set, event_pointer[set]);
      event_pointer[set] = event_pointer[set] + 1;
    end
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================

  // Presents lines first to last - 1 of a set, carrying out the events due
  // before each line, and returns at the tick after the edge that accepts the
  // last. Only the input agent below calls it.
  task automatic present_lines(input int set, input int first, input int last, input int mode);
    logic [79:0] word;
    longint      release_cycle;
    int          segment;
    int          gap;
    logic [31:0] draw;

    segment       = -1;
    release_cycle = 0;
    for (int line = first; line < last; line++) begin
      word = stimulus[set][line];
      if (input_stop_at_symbol && word[73:64] == 10'd0)
        return;
      if (!input_skip_events)
        run_events(set, line);

      if (mode == MODE_TIMED && word[73:64] == 10'd0) begin
        if (segment < 0)
          release_cycle = core_cycle;
        else
          release_cycle = release_cycle + symbol_gap(set, segment);
        segment++;
        while (core_cycle < release_cycle)
          @(core_tick);
      end

      if (mode == MODE_GAPS) begin
        input_random = next_random(input_random);
        draw = input_random;
        gap = 0;
        if (draw[8:0] == 9'd0)
          gap = 200 + int'(draw[19:9]);
        else if (draw[2:0] == 3'd0)
          gap = 1 + int'(draw[7:3] & 5'h0F);
        if (gap > 0) begin
          in_valid <= 1'b0;
          repeat (gap) @(core_tick);
        end
      end

      input_line = line;
      in_valid  <= 1'b1;
      in_symbol <= word[77:74];
      in_bin    <= word[73:64];
      in_data   <= word[63:0];
      do
        @(core_tick);
      while (edge_in_ready !== 1'b1);
      accept_cycle[line]  = core_cycle;
      input_accepted_line = line;
      last_progress_cycle = core_cycle;
      in_valid <= 1'b0;
    end
    if (!input_skip_events && last == stimulus_count[set])
      run_events(set, last);
  endtask

  bit drive_request;
  int drive_set;
  int drive_first;
  int drive_last;
  int drive_mode;

  initial begin
    drive_request = 1'b0;
    forever begin
      @(core_tick);
      if (drive_request) begin
        present_lines(drive_set, drive_first, drive_last, drive_mode);
        drive_request = 1'b0;
      end
    end
  end

  task automatic drive_lines(input int set, input int first, input int last, input int mode);
    drive_set     = set;
    drive_first   = first;
    drive_last    = last;
    drive_mode    = mode;
    drive_request = 1'b1;
    while (drive_request)
      @(core_tick);
  endtask

  // Offers one line at this core_clk tick, without the events due before it,
  // and returns at the tick after the edge that takes it.
  task automatic offer_line(input int set, input int line);
    input_line = line;
    in_valid  <= 1'b1;
    in_symbol <= stimulus[set][line][77:74];
    in_bin    <= stimulus[set][line][73:64];
    in_data   <= stimulus[set][line][63:0];
    do
      @(core_tick);
    while (edge_in_ready !== 1'b1);
    accept_cycle[line]  = core_cycle;
    input_accepted_line = line;
    last_progress_cycle = core_cycle;
    in_valid <= 1'b0;
  endtask

  // ==========================================================================
  // Output stream
  // ==========================================================================

  always @(core_tick) begin
    logic [31:0] draw;
    if (output_mode == MODE_GAPS) begin
      if (output_pause > 0) begin
        output_pause = output_pause - 1;
        out_ready <= 1'b0;
      end else begin
        output_random = next_random(output_random);
        draw = output_random;
        if (draw[3:0] == 4'd0) begin
          output_pause = int'(draw[9:4]) % 40;
          out_ready <= 1'b0;
        end else
          out_ready <= 1'b1;
      end
    end else
      out_ready <= 1'b1;
  end

  always @(core_tick) begin
    logic [79:0] word;
    if (checks_enabled) begin
      if ($isunknown({edge_in_ready, edge_out_valid}))
        report_error("stream handshake output unknown");

      if (output_held) begin
        if (edge_out_valid !== 1'b1)
          report_error("out_valid fell without a transfer");
        else if (edge_out_word !== output_held_word)
          report_error("output changed while out_ready was low");
      end
      output_held      = (edge_out_valid === 1'b1) && (edge_out_ready === 1'b0) && (edge_core_rst_n === 1'b1);
      output_held_word = edge_out_word;

      if (edge_out_valid === 1'b1 && edge_out_ready === 1'b1) begin
        word = {2'b00, edge_out_word};
        last_progress_cycle = core_cycle;
        if (output_count >= expected_count[output_set])
          report_error($sformatf("output bin %0d beyond the %0d expected: %s",
                                 output_count, expected_count[output_set], describe(word)));
        else begin
          if (word !== expected[output_set][output_count])
            report_error($sformatf("output bin %0d is %s, expected %s", output_count, describe(word),
                                   describe(expected[output_set][output_count])));
          output_cycle[output_count] = core_cycle;
        end
        output_count = output_count + 1;
      end
    end
  end

  // ==========================================================================
  // Reset behaviour of the handshake outputs
  // ==========================================================================

  always @(core_tick) begin
    if (core_reset_seen) begin
      if (edge_in_ready !== 1'b0)
        report_error("in_ready not low after an edge that sampled core_rst_n low");
      if (edge_out_valid !== 1'b0)
        report_error("out_valid not low after an edge that sampled core_rst_n low");
    end
    core_reset_seen = (edge_core_rst_n !== 1'b1);
  end

  always @(axi_tick) begin
    if (axi_reset_seen) begin
      if (edge_awready !== 1'b0 || edge_wready !== 1'b0 || edge_arready !== 1'b0)
        report_error("AXI ready not low after an edge that sampled a reset low");
    end
    if (axi_slave_reset_seen) begin
      if (edge_bvalid !== 1'b0 || edge_rvalid !== 1'b0)
        report_error("AXI response valid not low after an edge that sampled axi_rst_n low");
    end

    if (checks_enabled) begin
      if ($isunknown({edge_awready, edge_wready, edge_arready, edge_bvalid, edge_rvalid}))
        report_error("AXI handshake output unknown");
      if (edge_bvalid === 1'b1 && $isunknown(edge_bresp))
        report_error("bresp unknown");
      if (edge_rvalid === 1'b1 && $isunknown({edge_rresp, edge_rdata}))
        report_error("rresp or rdata unknown");

      // responses held until taken
      if (write_response_held && (edge_bvalid !== 1'b1 || edge_bresp !== held_bresp))
        report_error("write response changed before it was taken");
      if (read_response_held && (edge_rvalid !== 1'b1 || edge_rresp !== held_rresp || edge_rdata !== held_rdata))
        report_error("read response changed before it was taken");
    end
    write_response_held = (edge_bvalid === 1'b1) && (edge_bready === 1'b0) && (edge_axi_rst_n === 1'b1);
    read_response_held  = (edge_rvalid === 1'b1) && (edge_rready === 1'b0) && (edge_axi_rst_n === 1'b1);
    held_bresp = edge_bresp;
    held_rresp = edge_rresp;
    held_rdata = edge_rdata;

    // responses only for transactions in flight
    if (edge_axi_rst_n !== 1'b1) begin
      writes_outstanding = 0;
      reads_outstanding  = 0;
    end else if (checks_enabled) begin
      if (edge_bvalid === 1'b1 && writes_outstanding == 0)
        report_error("write response without a write");
      if (edge_rvalid === 1'b1 && reads_outstanding == 0)
        report_error("read response without a read");
      if (edge_awvalid && edge_awready === 1'b1) begin
        writes_outstanding  = writes_outstanding + 1;
        last_progress_cycle = core_cycle;
      end
      if (edge_bvalid === 1'b1 && edge_bready)
        writes_outstanding = writes_outstanding - 1;
      if (edge_arvalid && edge_arready === 1'b1) begin
        reads_outstanding   = reads_outstanding + 1;
        last_progress_cycle = core_cycle;
      end
      if (edge_rvalid === 1'b1 && edge_rready)
        reads_outstanding = reads_outstanding - 1;
    end

    axi_reset_seen       = (edge_core_rst_n !== 1'b1) || (edge_axi_rst_n !== 1'b1);
    axi_slave_reset_seen = (edge_axi_rst_n !== 1'b1);
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(core_tick) begin
    if (core_cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
    if (core_cycle - last_progress_cycle > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d output bins)",
                     PROGRESS_LIMIT, output_count, expected_count[output_set]));
  end

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  // Both resets low for eight core_clk cycles. Resets change at falling edges
  // of core_clk, half a cycle away from any sampling edge.
  task automatic reset_block();
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    repeat (8) @(core_tick);
    checks_enabled = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    shadow_reset();
    repeat (4) @(core_tick);
  endtask

  task automatic wait_for_output(input int count);
    while (output_count < count)
      @(core_tick);
  endtask

  task automatic finish_run();
    wait_for_output(expected_count[output_set]);
    repeat (TAIL_CYCLES) @(core_tick);
    if (output_count != expected_count[output_set])
      report_error($sformatf("%0d output bins, expected %0d", output_count, expected_count[output_set]));
    if (error_count > 0)
      fail($sformatf("%0d errors", error_count));
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_case(input int mode, input int ready_mode);
    cycle_limit = 40 * longint'(stimulus_count[0] + expected_count[0]) + 200000;
    output_mode = ready_mode;
    reset_block();
    drive_lines(0, 0, stimulus_count[0], mode);
    finish_run();
  endtask

  // Waits for a falling edge of core_clk ahead of which both streams offer a
  // transfer.
  task automatic wait_for_stream_traffic(input string purpose);
    int waited;
    waited = 0;
    forever begin
      @(negedge core_clk);
      if (in_valid === 1'b1 && in_ready === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1)
        break;
      waited++;
      if (waited > 4000)
        fail($sformatf("no cycle with traffic on both streams for the %s", purpose));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int     pair;
    int     segment;
    int     last_line;
    int     last_output;
    longint drain;
    longint largest;
    int     cancelled;

    if (!output_map_valid[0])
      fail("workload output does not follow its whole input symbols");
    cycle_limit = 0;
    for (int index = 0; index < segment_count[0]; index++)
      cycle_limit = cycle_limit + symbol_gap(0, index);
    cycle_limit = cycle_limit + 400000;
    output_mode = MODE_BURST;
    reset_block();
    drive_lines(0, 0, stimulus_count[0], MODE_TIMED);
    wait_for_output(expected_count[0]);

    largest   = 0;
    cancelled = 0;
    for (pair = 0; pair < pair_count[0]; pair++) begin
      if (!pair_cancelled[0][pair])
        continue;
      segment     = pair_segment[0][pair];
      last_line   = segment_first[0][segment + 1] + BINS - 1;
      last_output = segment_output[0][segment + 1] + BINS - 1;
      drain       = output_cycle[last_output] - accept_cycle[last_line];
      $display("pair at input bin %0d, symbols %0d and %0d: drained %0d cycles after its last input bin",
               segment_first[0][segment], segment_symbol[0][segment], segment_symbol[0][segment + 1], drain);
      if (drain > largest)
        largest = drain;
      cancelled++;
    end
    if (cancelled == 0)
      fail("no cancelled pair in the workload");
    $display("FIGURE pair_drain_cycles %0d", largest);
    if (largest > DRAIN_LIMIT)
      report_error($sformatf("pair drained %0d cycles after its last input bin, limit %0d", largest, DRAIN_LIMIT));
    finish_run();
  endtask

  // ==========================================================================
  // Run: core reset in mid-traffic
  // ==========================================================================

  task automatic run_core_reset();
    int          segment;
    int          reset_line;
    int          offered_line;
    bit          quiet;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [1:0]  late_response;
    logic [31:0] late_data;
    bit          write_done;
    bit          read_done;
    longint      second_edge;
    int          waited;

    cycle_limit = 40 * longint'(stimulus_count[0] + stimulus_count[1] + expected_count[1]) + 200000;

    // bin 300 of a symbol outside any pair that follows another such symbol,
    // with no event due nearby
    reset_line = -1;
    for (segment = 1; segment < segment_count[0] && reset_line < 0; segment++) begin
      quiet = 1'b1;
      for (int number = 0; number < event_count[0]; number++)
        if (events[0][number][79:56] > segment_first[0][segment] + 200 &&
            events[0][number][79:56] <= segment_first[0][segment] + 450)
          quiet = 1'b0;
      if (quiet && segment_whole[0][segment] && segment_whole[0][segment - 1] &&
          segment_role[0][segment] == 0 && segment_role[0][segment - 1] == 0 &&
          segment_first[0][segment] == segment_first[0][segment - 1] + BINS)
        reset_line = segment_first[0][segment] + 300;
    end
    if (reset_line < 0)
      fail("case short has no two adjacent symbols outside a pair");

    output_mode = MODE_BURST;
    reset_block();
    fork
      drive_lines(0, 0, stimulus_count[0], MODE_BURST);
      begin
        while (input_accepted_line < reset_line - 4)
          @(core_tick);

        // write and read of TAP_STEP presented together
        axi_acquire();
        old_value     = shadow_read(ADDRESS_TAP_STEP);
        new_value     = old_value ^ 32'h0000_5A5A;
        write_done    = 1'b0;
        read_done     = 1'b0;
        @(axi_tick);
        s_axi_arvalid <= 1'b1;
        s_axi_araddr  <= ADDRESS_TAP_STEP;
        fork
          begin
            axi_write_handshake(ADDRESS_TAP_STEP, new_value, 4'hF);
            axi_write_response(write_response);
            write_done = 1'b1;
          end
          begin
            waited = 0;
            do begin
              @(axi_tick);
              waited++;
              if (waited > AXI_WAIT_LIMIT)
                fail("read of TAP_STEP not accepted");
            end while (edge_arready !== 1'b1);
            s_axi_arvalid <= 1'b0;
            axi_read_response(read_data, read_response);
            read_done = 1'b1;
          end

          // core reset once both requests are taken, at an edge where both
          // streams transfer
          begin
            do
              @(negedge core_clk);
            while (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid);
            wait_for_stream_traffic("core reset");
            core_rst_n           = 1'b0;
            offered_line         = input_line;
            $display("core reset with input bin %0d (%s) offered", offered_line,
                     describe(stimulus[0][offered_line]));
            input_skip_events    = 1'b1;
            input_stop_at_symbol = 1'b1;
            @(core_tick);
            if (edge_in_ready !== 1'b1 || edge_out_valid !== 1'b1)
              report_error("a handshake output fell before the edge that sampled core_rst_n low");
            @(negedge core_clk);
            if (accept_cycle[offered_line] != core_cycle)
              report_error("bin offered at the edge that sampled core_rst_n low was not taken there");
            output_set   = 1;
            output_count = 0;

            // low for four edges, and until both responses are back
            repeat (3) @(core_tick);
            waited = 0;
            while (!(write_done && read_done) && waited < 64) begin
              @(core_tick);
              waited++;
            end
            @(negedge core_clk);
            core_rst_n = 1'b1;
            @(core_tick);
            @(core_tick);
            second_edge = core_cycle;
            if (edge_in_ready !== 1'b1)
              report_error("in_ready not high at the second edge that sampled core_rst_n high");
            @(negedge core_clk);
            if (accept_cycle[offered_line + 1] != second_edge)
              report_error("first input transfer after the core reset not on the second edge");
          end

          // first AXI access after the reset
          begin
            while (core_rst_n !== 1'b0)
              @(negedge core_clk);
            do
              @(axi_tick);
            while (edge_core_rst_n !== 1'b1 || edge_axi_rst_n !== 1'b1);
            s_axi_arvalid <= 1'b1;
            s_axi_araddr  <= ADDRESS_TAP_STEP;
            @(axi_tick);
            if (edge_awready !== 1'b1 || edge_wready !== 1'b1 || edge_arready !== 1'b1)
              report_error("AXI ready not high at the second edge that sampled both resets high");
            else
              s_axi_arvalid <= 1'b0;
            if (edge_arready !== 1'b1)
              axi_read_handshake(ADDRESS_TAP_STEP);
            while (!read_done)
              @(axi_tick);
            axi_read_response(late_data, late_response);
            if (late_response !== OKAY || late_data !== RESET_TAP_STEP)
              report_error($sformatf("TAP_STEP after the core reset reads %08h %b", late_data, late_response));
          end
        join
        axi_release();

        if (write_response !== OKAY && write_response !== SLVERR)
          report_error($sformatf("write in flight at the core reset answered %b", write_response));
        if (read_response === SLVERR) begin
          if (read_data !== 32'd0)
            report_error("read overtaken by the core reset returned data");
        end else if (read_response !== OKAY ||
                     read_data !== ((write_response === OKAY) ? new_value : old_value))
          report_error($sformatf("read in flight at the core reset gave %08h %b", read_data, read_response));
        $display("core reset: write answered %b, read answered %b with %08h", write_response,
                 read_response, read_data);
      end
    join

    shadow_reset();
    input_skip_events    = 1'b0;
    input_stop_at_symbol = 1'b0;
    drive_lines(1, 0, stimulus_count[1], MODE_BURST);
    finish_run();
  endtask

  // ==========================================================================
  // Run: AXI reset in mid-traffic
  // ==========================================================================

  task automatic axi_reset_pulse();
    @(axi_tick);
    axi_rst_n <= 1'b0;
    repeat (2) @(axi_tick);
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    axi_rst_n <= 1'b1;
    do
      @(axi_tick);
    while (edge_axi_rst_n !== 1'b1 || edge_core_rst_n !== 1'b1);
  endtask

  // Presents a read at the edge after the first one that sampled both resets
  // high and checks that it is taken there.
  task automatic read_after_reset(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    @(axi_tick);
    if (edge_awready !== 1'b1 || edge_wready !== 1'b1 || edge_arready !== 1'b1)
      report_error("AXI ready not high at the second edge that sampled both resets high");
    if (edge_arready === 1'b1)
      s_axi_arvalid <= 1'b0;
    else
      axi_read_handshake(address);
    axi_read_response(data, response);
    if (response !== OKAY)
      report_error($sformatf("read of %03h after the AXI reset answered %b", address, response));
  endtask

  task automatic run_axi_reset();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0]  response;

    cycle_limit = 40 * longint'(stimulus_count[0] + expected_count[0]) + 200000;
    output_mode = MODE_BURST;
    reset_block();
    fork
      drive_lines(0, 0, stimulus_count[0], MODE_BURST);
      begin
        while (input_accepted_line < stimulus_count[0] / 2)
          @(core_tick);
        axi_acquire();

        // write response held by bready
        s_axi_bready <= 1'b0;
        @(axi_tick);
        axi_write_handshake(ADDRESS_STATUS, 32'd0, 4'hF);
        while (edge_bvalid !== 1'b1)
          @(axi_tick);
        repeat (2) @(axi_tick);
        axi_reset_pulse();
        read_after_reset(ADDRESS_CONTROL, value);
        if (value !== shadow_read(ADDRESS_CONTROL))
          report_error($sformatf("CONTROL reads %08h after the AXI reset, expected %08h",
                                 value, shadow_read(ADDRESS_CONTROL)));

        // read response held by rready
        s_axi_rready <= 1'b0;
        @(axi_tick);
        axi_read_handshake(ADDRESS_CELL_ID);
        while (edge_rvalid !== 1'b1)
          @(axi_tick);
        repeat (2) @(axi_tick);
        axi_reset_pulse();
        read_after_reset(ADDRESS_CELL_ID, value);
        if (value !== shadow_read(ADDRESS_CELL_ID))
          report_error($sformatf("CELL_ID reads %08h after the AXI reset, expected %08h",
                                 value, shadow_read(ADDRESS_CELL_ID)));

        // write overtaken by the reset
        read_register(ADDRESS_STATUS, status);
        old_value = shadow_read(ADDRESS_TAP_STEP);
        new_value = old_value ^ 32'h0000_A5A5;
        @(axi_tick);
        axi_write_handshake(ADDRESS_TAP_STEP, new_value, 4'hF);
        axi_rst_n <= 1'b0;
        @(axi_tick);
        @(axi_tick);
        axi_rst_n <= 1'b1;
        do
          @(axi_tick);
        while (edge_axi_rst_n !== 1'b1 || edge_core_rst_n !== 1'b1);
        read_after_reset(ADDRESS_TAP_STEP, value);
        if (value !== old_value && (value !== new_value || status[STATUS_COMMIT_PENDING]))
          report_error($sformatf("TAP_STEP reads %08h after a write overtaken by the AXI reset", value));
        if (value !== old_value) begin
          axi_write(ADDRESS_TAP_STEP, old_value, 4'hF, response);
          if (response !== OKAY)
            report_error("TAP_STEP could not be restored");
        end
        axi_release();
      end
    join
    finish_run();
  endtask

  // ==========================================================================
  // Run: core reset in the middle of a pair's first symbol
  // ==========================================================================

  task automatic run_midsymbol_reset();
    int pair;
    int first;

    cycle_limit = 40 * longint'(stimulus_count[0] + stimulus_count[1] + expected_count[1]) + 200000;
    pair = first_cancelled_pair(0);
    if (pair < 0 && pair_count[0] > 0)
      pair = 0;
    if (pair < 0)
      fail("case short has no pair");
    first = segment_first[0][pair_segment[0][pair]];

    output_mode = MODE_BURST;
    reset_block();
    drive_lines(0, 0, first + 300, MODE_BURST);
    $display("core reset at input bin %0d (%s)", first + 300, describe(stimulus[0][first + 300]));

    // bins 300 to 303 offered once each while the reset is sampled
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int bin = 300; bin < 304; bin++) begin
      in_valid  <= 1'b1;
      in_symbol <= stimulus[0][first + bin][77:74];
      in_bin    <= stimulus[0][first + bin][73:64];
      in_data   <= stimulus[0][first + bin][63:0];
      @(core_tick);
      if (bin == 300) begin
        if (edge_in_ready === 1'b1)
          $display("bin 300 taken at the edge that sampled core_rst_n low");
      end
    end
    in_valid <= 1'b0;
    output_set   = 1;
    output_count = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    shadow_reset();
    drive_lines(1, 0, stimulus_count[1], MODE_BURST);
    finish_run();
  endtask

  // ==========================================================================
  // Run: symbol after a pair held back
  // ==========================================================================

  // With freq_offset at 22 no tone reaches bins 0 to 3, so the canceller reads
  // the first ring word of a resampling pass one cycle before it writes back
  // word 304 of the previous pass, in the same bank. Two odd bins of the
  // symbol after the pair are held back so that their ring writes take that
  // bank in that cycle, at the second and fourth passes, and push the read
  // onto the write-back. The delays count from the edge that takes the pair's
  // last bin and are tuned to the present schedule.
  localparam int HELD_FIRST_BIN    = 9;
  localparam int HELD_FIRST_DELAY  = 14226;
  localparam int HELD_SECOND_BIN   = 13;
  localparam int HELD_SECOND_DELAY = 22829;

  task automatic offer_held_line(input int line, input longint edge_cycle);
    while (core_cycle < edge_cycle - 1)
      @(core_tick);
    offer_line(0, line);
    if (accept_cycle[line] != edge_cycle)
      report_error($sformatf("held bin taken at core cycle %0d, planned for %0d", accept_cycle[line], edge_cycle));
  endtask

  task automatic run_held_symbol();
    int     pair;
    int     segment;
    int     held;
    longint last_accept;

    cycle_limit = 40 * longint'(stimulus_count[0] + expected_count[0]) + 200000;
    pair = first_cancelled_pair(0);
    if (pair < 0)
      fail("case has no cancelled pair");
    segment = pair_segment[0][pair];
    held    = segment_first[0][segment + 1] + BINS;
    if (segment + 2 >= segment_count[0] || segment_first[0][segment + 2] != held || !segment_whole[0][segment + 2])
      fail("case has no whole symbol right after its cancelled pair");

    output_mode = MODE_BURST;
    reset_block();
    drive_lines(0, 0, held + HELD_FIRST_BIN, MODE_BURST);
    last_accept = accept_cycle[held - 1];
    offer_held_line(held + HELD_FIRST_BIN, last_accept + HELD_FIRST_DELAY);
    drive_lines(0, held + HELD_FIRST_BIN + 1, held + HELD_SECOND_BIN, MODE_BURST);
    offer_held_line(held + HELD_SECOND_BIN, last_accept + HELD_SECOND_DELAY);
    drive_lines(0, held + HELD_SECOND_BIN + 1, stimulus_count[0], MODE_BURST);
    finish_run();
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  // The run is a list of steps built up front and carried out by one loop.
  localparam int STEP_DEPTH    = 2048;
  localparam int STEP_WRITE    = 0;
  localparam int STEP_READ     = 1;
  localparam int STEP_SHADOW   = 2;
  localparam int STEP_SYMBOL   = 3;
  localparam int STEP_STROBE   = 4;
  localparam int STEP_TOGETHER = 5;
  localparam int STEP_HELD     = 6;
  localparam int STEP_SPLIT    = 7;
  localparam int STEP_QUEUED   = 8;
  localparam int STEP_TIMED    = 9;

  int          step_count;
  int          step_kind     [STEP_DEPTH];
  logic [11:0] step_address  [STEP_DEPTH];
  logic [31:0] step_data     [STEP_DEPTH];
  logic [3:0]  step_strobe   [STEP_DEPTH];
  logic [1:0]  step_response [STEP_DEPTH];

  function automatic void add_step(input int kind, input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input logic [1:0] response);
    step_kind[step_count]     = kind;
    step_address[step_count]  = address;
    step_data[step_count]     = data;
    step_strobe[step_count]   = strobe;
    step_response[step_count] = response;
    step_count = step_count + 1;
  endfunction

  function automatic void add_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe, input logic [1:0] response);
    add_step(STEP_WRITE, address, data, strobe, response);
  endfunction

  function automatic void add_read(input logic [11:0] address, input logic [31:0] data,
                                   input logic [1:0] response);
    add_step(STEP_READ, address, data, 4'hF, response);
  endfunction

  function automatic void add_shadow(input logic [11:0] address);
    add_step(STEP_SHADOW, address, 32'd0, 4'hF, OKAY);
  endfunction

  // Symbol number, the bin after which bins jump ahead by ten (0 for none),
  // and whether the symbol is expected at the output.
  function automatic void add_symbol(input logic [3:0] symbol, input int jump_after, input bit passes);
    add_step(STEP_SYMBOL, 12'(jump_after), {28'd0, symbol}, 4'hF, {1'b0, passes});
  endfunction

  // Write with the address (address_first 1) or the data leading by lead
  // axi_clk cycles.
  function automatic void add_split(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                                    input int lead);
    add_step(STEP_SPLIT, address, data, 4'(lead), {1'b0, address_first});
  endfunction

  // Symbol 0 whose bin 0 is taken lead cycles after the edge that samples
  // the strobes.
  function automatic void add_timed(input int lead, input bit frame, input bit slot);
    add_step(STEP_TIMED, 12'(lead), {30'd0, slot, frame}, 4'hF, OKAY);
  endfunction

  function automatic void add_status(input bit framed, input bit missed, input bit tag_error, input int slot,
                                     input bit commit_pending);
    add_read(ADDRESS_STATUS, {19'd0, slot[4:0], 4'd0, tag_error, missed, framed, commit_pending}, OKAY);
  endfunction

  function automatic void add_field_patterns(input logic [11:0] address);
    logic [31:0] patterns [6];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = 32'h0C0D_0B17;
    patterns[5] = 32'h3F0E_FEDC;
    for (int index = 0; index < 6; index++) begin
      add_write(address, patterns[index], 4'hF, OKAY);
      add_shadow(address);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      add_write(address, 32'd1 << bit_index, 4'hF, OKAY);
      add_shadow(address);
    end
  endfunction

  function automatic void add_configuration_reads();
    for (int word = 0; word <= 5; word++)
      add_shadow(12'(4 * word));
  endfunction

  function automatic void build_register_steps();
    logic [11:0] unlisted [10];
    logic [3:0]  partial  [5];
    logic [31:0] value;
    step_count = 0;

    // reset values
    add_read(ADDRESS_CONTROL,     RESET_CONTROL,     OKAY);
    add_read(ADDRESS_CELL_ID,     RESET_CELL_ID,     OKAY);
    add_read(ADDRESS_PAIR_SYMBOL, RESET_PAIR_SYMBOL, OKAY);
    add_read(ADDRESS_TAP_STEP,    RESET_TAP_STEP,    OKAY);
    add_read(ADDRESS_ROT_STEP,    RESET_ROT_STEP,    OKAY);
    add_read(ADDRESS_FREQ_OFFSET, RESET_FREQ_OFFSET, OKAY);
    add_read(ADDRESS_COMMIT,      32'd0,             OKAY);
    add_read(ADDRESS_STATUS,      32'd0,             OKAY);
    for (int word = 0; word < 64; word++)
      add_read(ADDRESS_KERNEL + 12'(4 * word), 32'd0, OKAY);

    // every field
    for (int word = 0; word <= 5; word++)
      add_field_patterns(12'(4 * word));

    // clamping at the limits
    for (int pair0 = 10; pair0 < 16; pair0++) begin
      add_write(ADDRESS_PAIR_SYMBOL, {20'd0, 4'(25 - pair0), 4'd0, 4'(pair0)}, 4'hF, OKAY);
      add_shadow(ADDRESS_PAIR_SYMBOL);
    end
    for (int offset = 20; offset < 32; offset++) begin
      add_write(ADDRESS_FREQ_OFFSET, offset, 4'hF, OKAY);
      add_read(ADDRESS_FREQ_OFFSET, (offset > 22) ? 32'd22 : offset, OKAY);
    end

    // kernel words
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 64; word++) begin
        value = 32'h9E37_79B9 * (word + 1);
        add_write(ADDRESS_KERNEL + 12'(4 * word), (pass == 0) ? value : ~value, 4'hF, OKAY);
      end
      for (int word = 0; word < 64; word++)
        add_shadow(ADDRESS_KERNEL + 12'(4 * word));
    end

    // known pending copy
    add_write(ADDRESS_CONTROL,     32'h0000_0050, 4'hF, OKAY);
    add_write(ADDRESS_CELL_ID,     32'h0123_00AB, 4'hF, OKAY);
    add_write(ADDRESS_PAIR_SYMBOL, RESET_PAIR_SYMBOL, 4'hF, OKAY);
    add_write(ADDRESS_TAP_STEP,    32'h0000_1234, 4'hF, OKAY);
    add_write(ADDRESS_ROT_STEP,    32'h0000_4321, 4'hF, OKAY);
    add_write(ADDRESS_FREQ_OFFSET, 32'h0000_0007, 4'hF, OKAY);

    // partial strobes
    partial[0] = 4'b0000;
    partial[1] = 4'b0111;
    partial[2] = 4'b1110;
    partial[3] = 4'b1011;
    partial[4] = 4'b1101;
    for (int index = 0; index < 5; index++) begin
      add_write(ADDRESS_CONTROL, 32'hFFFF_FFFF, partial[index], SLVERR);
      add_write(ADDRESS_CELL_ID, 32'h0000_0000, partial[index], SLVERR);
      add_write(ADDRESS_KERNEL + 12'h014, 32'h0000_0000, partial[index], SLVERR);
      add_write(ADDRESS_COMMIT, 32'hFFFF_FFFF, partial[index], SLVERR);
    end
    add_configuration_reads();
    add_shadow(ADDRESS_KERNEL + 12'h014);
    add_read(ADDRESS_COMMIT, 32'd0, OKAY);

    // unlisted addresses
    unlisted[0] = 12'h020;
    unlisted[1] = 12'h024;
    unlisted[2] = 12'h100;
    unlisted[3] = 12'h204;
    unlisted[4] = 12'h3FC;
    unlisted[5] = 12'h500;
    unlisted[6] = 12'h818;
    unlisted[7] = 12'h800;
    unlisted[8] = 12'hC00;
    unlisted[9] = 12'hFFC;
    for (int index = 0; index < 10; index++) begin
      add_read(unlisted[index], 32'd0, SLVERR);
      add_write(unlisted[index], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    add_configuration_reads();
    add_shadow(ADDRESS_KERNEL);
    add_shadow(ADDRESS_KERNEL + 12'h0FC);
    add_read(ADDRESS_COMMIT, 32'd0, OKAY);

    // one register written and read together, and responses held
    add_step(STEP_TOGETHER, ADDRESS_CELL_ID, 32'h00AB_0123, 4'hF, OKAY);
    add_step(STEP_HELD, ADDRESS_TAP_STEP, 32'h0000_0FED, 4'hF, OKAY);

    // write address and data on different edges, and a write queued behind
    // a held response
    add_split(ADDRESS_ROT_STEP, 32'h0000_2468, 1, 1);
    add_split(ADDRESS_FREQ_OFFSET, 32'h0000_0013, 1, 6);
    add_split(ADDRESS_TAP_STEP, 32'h0000_0ACE, 0, 1);
    add_split(ADDRESS_KERNEL + 12'h0A8, 32'h0123_0456, 0, 6);
    add_step(STEP_QUEUED, ADDRESS_TAP_STEP, 32'h0000_3C5A, 4'hF, OKAY);
    add_configuration_reads();
    add_shadow(ADDRESS_KERNEL + 12'h0A8);

    // framing, slot count and strobe checks on the stream
    add_write(ADDRESS_CONTROL, 32'h0000_0020, 4'hF, OKAY);
    add_status(0, 0, 0, 0, 0);
    add_step(STEP_STROBE, 12'd0, 32'd1, 4'hF, OKAY);
    add_symbol(4'd5, 0, 1);
    add_status(0, 0, 0, 0, 0);
    add_step(STEP_STROBE, 12'd0, 32'd0, 4'hF, OKAY);
    add_symbol(4'd0, 0, 1);
    add_status(1, 0, 0, 0, 0);
    add_symbol(4'd1, 0, 1);
    add_symbol(4'd0, 0, 1);
    add_status(1, 1, 0, 1, 0);
    add_write(ADDRESS_STATUS, 32'hFFFF_FFF3, 4'hF, OKAY);
    add_status(1, 1, 0, 1, 0);
    add_write(ADDRESS_STATUS, 32'h0000_0004, 4'b0111, SLVERR);
    add_status(1, 1, 0, 1, 0);
    add_write(ADDRESS_STATUS, 32'h0000_0004, 4'hF, OKAY);
    add_status(1, 0, 0, 1, 0);
    add_step(STEP_STROBE, 12'd0, 32'd0, 4'hF, OKAY);
    add_symbol(4'd0, 0, 1);
    add_status(1, 0, 0, 2, 0);

    // bins out of order
    add_symbol(4'd3, 9, 0);
    add_status(1, 0, 1, 2, 0);
    add_symbol(4'd4, 0, 1);
    add_write(ADDRESS_STATUS, 32'h0000_0008, 4'hF, OKAY);
    add_status(1, 0, 0, 2, 0);

    // commit and the pending copy
    add_write(ADDRESS_PAIR_SYMBOL, 32'h0000_0C05, 4'hF, OKAY);
    add_write(ADDRESS_COMMIT, 32'hFFFF_FFFE, 4'hF, OKAY);
    add_read(ADDRESS_COMMIT, 32'd0, OKAY);
    add_write(ADDRESS_COMMIT, 32'h0000_0001, 4'hF, OKAY);
    add_read(ADDRESS_COMMIT, 32'd1, OKAY);
    add_status(1, 0, 0, 2, 1);
    for (int word = 0; word <= 5; word++)
      add_write(12'(4 * word), 32'h0000_0011, 4'hF, SLVERR);
    add_write(ADDRESS_KERNEL + 12'h0C0, 32'h0000_0000, 4'hF, SLVERR);
    add_write(ADDRESS_COMMIT, 32'h0000_0001, 4'hF, OKAY);
    add_write(ADDRESS_STATUS, 32'h0000_000C, 4'hF, OKAY);
    add_configuration_reads();
    add_shadow(ADDRESS_KERNEL + 12'h0C0);
    add_symbol(4'd3, 0, 1);
    add_status(1, 0, 0, 2, 1);
    add_symbol(4'd5, 0, 1);
    add_read(ADDRESS_COMMIT, 32'd0, OKAY);
    add_status(1, 0, 0, 2, 0);
    add_write(ADDRESS_CONTROL, 32'h0000_0040, 4'hF, OKAY);
    add_shadow(ADDRESS_CONTROL);

    // strobes sampled 8 cycles before bin 0 mark that symbol 0, and a
    // strobe_frame sampled 7 cycles before marks the next one
    add_timed(8, 0, 1);
    add_status(1, 0, 0, 3, 0);
    add_step(STEP_STROBE, 12'd0, 32'd0, 4'hF, OKAY);
    add_timed(7, 1, 0);
    add_status(1, 0, 0, 4, 0);
    add_timed(8, 0, 1);
    add_status(1, 0, 0, 0, 0);
    add_symbol(4'd1, 0, 1);
    add_timed(8, 1, 1);
    add_status(1, 0, 0, 0, 0);
  endfunction

  // Appends one symbol of random bins to set 0, and to its expected output
  // when it is to pass through.
  task automatic append_symbol(input logic [3:0] symbol, input int jump_after, input bit passes);
    logic [63:0] data;
    int          bin;
    bin = 0;
    while (bin < BINS) begin
      input_random = next_random(input_random);
      data[31:0]   = input_random;
      input_random = next_random(input_random);
      data[63:32]  = input_random;
      stimulus[0][stimulus_count[0]] = {2'b00, symbol, bin[9:0], data};
      stimulus_count[0] = stimulus_count[0] + 1;
      if (passes) begin
        expected[0][expected_count[0]] = {2'b00, symbol, bin[9:0], data};
        expected_count[0] = expected_count[0] + 1;
      end
      bin = (jump_after > 0 && bin == jump_after) ? bin + 11 : bin + 1;
    end
  endtask

  task automatic stream_symbol(input logic [3:0] symbol, input int jump_after, input bit passes);
    int first;
    first = stimulus_count[0];
    append_symbol(symbol, jump_after, passes);
    drive_lines(0, first, stimulus_count[0], MODE_BURST);
  endtask

  // Pulses the strobes for one axi_clk cycle and offers bin 0 of a symbol 0
  // so that the edge lead cycles after the sampling edge takes it.
  task automatic timed_symbol(input int lead, input bit frame, input bit slot);
    int     first;
    longint sample_cycle;
    first = stimulus_count[0];
    append_symbol(4'd0, 0, 1);
    repeat (20) @(core_tick);

    @(axi_tick);
    strobe_frame <= frame;
    strobe_slot  <= slot;
    sample_cycle = core_cycle + 2;
    @(axi_tick);
    strobe_frame <= 1'b0;
    strobe_slot  <= 1'b0;

    while (core_cycle < sample_cycle + lead - 1)
      @(core_tick);
    offer_line(0, first);
    if (accept_cycle[first] != sample_cycle + lead)
      report_error($sformatf("bin 0 taken %0d cycles after the strobe sample, not %0d",
                             accept_cycle[first] - sample_cycle, lead));
    drive_lines(0, first + 1, stimulus_count[0], MODE_BURST);
  endtask

  // Write and read of one register presented at the same edge.
  task automatic write_read_together(input logic [11:0] address, input logic [31:0] data);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    @(axi_tick);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    fork
      begin
        axi_write_handshake(address, data, 4'hF);
        axi_write_response(write_response);
      end
      begin
        do
          @(axi_tick);
        while (edge_arready !== 1'b1);
        s_axi_arvalid <= 1'b0;
        axi_read_response(read_data, read_response);
      end
    join
    if (write_response !== OKAY || read_response !== OKAY || read_data !== stored_value(address, data))
      report_error($sformatf("write and read of %03h together: write %b, read %08h %b",
                             address, write_response, read_data, read_response));
    shadow_write(address, data);
  endtask

  // Write then read of one register, each response held for five cycles.
  task automatic held_responses(input logic [11:0] address, input logic [31:0] data);
    logic [1:0]  response;
    logic [31:0] read_data;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    @(axi_tick);
    axi_write_handshake(address, data, 4'hF);
    repeat (5) @(axi_tick);
    s_axi_bready <= 1'b1;
    axi_write_response(response);
    if (response !== OKAY)
      report_error("held write answered with an error");
    shadow_write(address, data);
    @(axi_tick);
    axi_read_handshake(address);
    repeat (5) @(axi_tick);
    s_axi_rready <= 1'b1;
    axi_read_response(read_data, response);
    if (response !== OKAY || read_data !== shadow_read(address))
      report_error($sformatf("held read of %03h gave %08h %b", address, read_data, response));
  endtask

  // Write whose address and data channels complete on different edges.
  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                             input int lead);
    logic [1:0] response;
    int         waited;
    @(axi_tick);
    for (int channel = 0; channel < 2; channel++) begin
      if (channel == 1)
        repeat (lead) @(axi_tick);
      if (address_first == (channel == 0)) begin
        s_axi_awvalid <= 1'b1;
        s_axi_awaddr  <= address;
      end else begin
        s_axi_wvalid <= 1'b1;
        s_axi_wdata  <= data;
        s_axi_wstrb  <= 4'hF;
      end
      waited = 0;
      do begin
        @(axi_tick);
        waited++;
        if (waited > AXI_WAIT_LIMIT)
          fail($sformatf("split write to %03h not accepted", address));
      end while (address_first == (channel == 0) ? edge_awready !== 1'b1 : edge_wready !== 1'b1);
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
    end
    axi_write_response(response);
    if (response !== OKAY)
      report_error($sformatf("write to %03h with the %s leading by %0d answered %b", address,
                             address_first ? "address" : "data", lead, response));
    shadow_write(address, data);
  endtask

  // A second write taken while the first one's response is held, then both
  // responses in order.
  task automatic queued_writes(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] first_response;
    logic [1:0] second_response;
    s_axi_bready <= 1'b0;
    @(axi_tick);
    axi_write_handshake(address, data, 4'hF);
    while (edge_bvalid !== 1'b1)
      @(axi_tick);
    axi_write_handshake(address + 12'h004, ~data, 4'hF);
    repeat (5) @(axi_tick);
    s_axi_bready <= 1'b1;
    axi_write_response(first_response);
    axi_write_response(second_response);
    if (first_response !== OKAY || second_response !== OKAY)
      report_error($sformatf("queued writes to %03h answered %b and %b", address, first_response, second_response));
    shadow_write(address, data);
    shadow_write(address + 12'h004, ~data);
  endtask

  task automatic run_steps();
    logic [31:0] data;
    logic [31:0] expected_data;
    logic [1:0]  response;
    for (int step = 0; step < step_count; step++)
      case (step_kind[step])
        STEP_WRITE: begin
          axi_write(step_address[step], step_data[step], step_strobe[step], response);
          if (response !== step_response[step])
            report_error($sformatf("step %0d: write %08h to %03h strobe %b answered %b, expected %b", step,
                                   step_data[step], step_address[step], step_strobe[step], response,
                                   step_response[step]));
          if (response === OKAY && step_strobe[step] == 4'hF)
            shadow_write(step_address[step], step_data[step]);
        end
        STEP_READ, STEP_SHADOW: begin
          expected_data = (step_kind[step] == STEP_SHADOW) ? shadow_read(step_address[step]) : step_data[step];
          axi_read(step_address[step], data, response);
          if (response !== step_response[step] || data !== expected_data)
            report_error($sformatf("step %0d: read of %03h gave %08h %b, expected %08h %b", step,
                                   step_address[step], data, response, expected_data, step_response[step]));
        end
        STEP_SYMBOL:   stream_symbol(step_data[step][3:0], int'(step_address[step]), step_response[step][0]);
        STEP_STROBE:   pulse_strobe(step_data[step][0]);
        STEP_TOGETHER: write_read_together(step_address[step], step_data[step]);
        STEP_HELD:     held_responses(step_address[step], step_data[step]);
        STEP_SPLIT:    split_write(step_address[step], step_data[step], step_response[step][0],
                                   int'(step_strobe[step]));
        STEP_QUEUED:   queued_writes(step_address[step], step_data[step]);
        STEP_TIMED:    timed_symbol(int'(step_address[step]), step_data[step][0], step_data[step][1]);
        default:       fail("unknown step");
      endcase
  endtask

  task automatic run_registers();
    stimulus_count[0] = 0;
    expected_count[0] = 0;
    event_count[0]    = 0;
    event_pointer[0]  = 0;
    input_random      = 32'h1357_9BDF;
    cycle_limit       = 400000;
    output_mode       = MODE_BURST;
    build_register_steps();
    reset_block();
    run_steps();
    finish_run();
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  initial begin
    logic [31:0] seed;
    string       case_name [SETS];

    core_rst_n          = 1'b0;
    axi_rst_n           = 1'b0;
    in_valid            = 1'b0;
    in_data             = 64'd0;
    in_symbol           = 4'd0;
    in_bin              = 10'd0;
    out_ready           = 1'b1;
    s_axi_awvalid       = 1'b0;
    s_axi_awaddr        = 12'd0;
    s_axi_wvalid        = 1'b0;
    s_axi_wdata         = 32'd0;
    s_axi_wstrb         = 4'd0;
    s_axi_bready        = 1'b1;
    s_axi_arvalid       = 1'b0;
    s_axi_araddr        = 12'd0;
    s_axi_rready        = 1'b1;
    strobe_frame        = 1'b0;
    strobe_slot         = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 16'd0;

    error_count          = 0;
    cycle_limit          = 400000;
    last_progress_cycle  = 0;
    checks_enabled       = 1'b0;
    input_line           = 0;
    input_accepted_line  = -1;
    input_skip_events    = 1'b0;
    input_stop_at_symbol = 1'b0;
    output_mode          = MODE_BURST;
    output_set           = 0;
    output_count         = 0;
    output_pause         = 0;
    output_held          = 1'b0;
    output_held_word     = 78'd0;
    axi_lock             = 1'b0;
    writes_outstanding   = 0;
    reads_outstanding    = 0;
    write_response_held  = 1'b0;
    read_response_held   = 1'b0;
    axi_reset_seen       = 1'b0;
    axi_slave_reset_seen = 1'b0;
    core_reset_seen      = 1'b0;
    stimulus_count[0]    = 0;
    stimulus_count[1]    = 0;
    expected_count[0]    = 0;
    expected_count[1]    = 0;
    event_count[0]       = 0;
    event_count[1]       = 0;
    event_pointer[0]     = 0;
    event_pointer[1]     = 0;
    shadow_reset();
    case_name[0] = "";
    case_name[1] = "";

    seed = 32'd1;
    void'($value$plusargs("seed=%d", seed));
    input_random  = next_random(seed ^ 32'h6A09_E667);
    output_random = next_random(seed ^ 32'hBB67_AE85);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core_clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    case (test_name)
      "workload":        case_name[0] = "workload";
      "stalls":          case_name[0] = "short";
      "core_reset": begin
        case_name[0] = "short";
        case_name[1] = "cell_ids";
      end
      "axi_reset":       case_name[0] = "short";
      "midsymbol_reset": begin
        case_name[0] = "short";
        case_name[1] = "resume";
      end
      "registers":       case_name[0] = "";
      "reconfig",
      "collide",
      "cell_ids",
      "saturation",
      "unframed":        case_name[0] = test_name;
      default:           fail({"unknown test ", test_name});
    endcase
    for (int set = 0; set < SETS; set++)
      if (case_name[set] != "") begin
        load_case(set, case_name[set]);
        analyze_case(set);
      end

    case (test_name)
      "workload":        run_workload();
      "stalls":          run_case(MODE_GAPS, MODE_GAPS);
      "core_reset":      run_core_reset();
      "axi_reset":       run_axi_reset();
      "midsymbol_reset": run_midsymbol_reset();
      "registers":       run_registers();
      "cell_ids":        run_held_symbol();
      default:           run_case(MODE_BURST, MODE_BURST);
    endcase
  end

endmodule
