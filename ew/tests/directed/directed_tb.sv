// ============================================================================
// directed_tb.sv
// Directed ring arbitration testbench, one pass per sweep point
// ============================================================================

`timescale 1ns / 1ps

module directed_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CASE_DEPTH     = 1 << 14;
  localparam int EVENT_DEPTH    = 1 << 8;
  localparam int PLAN_DEPTH     = 64;
  localparam int ERROR_LIMIT    = 8;
  localparam int AXI_WAIT_LIMIT = 2000;
  localparam int TAIL_CYCLES    = 700;
  localparam int RESET_CYCLES   = 8;

  localparam logic [79:0] SENTINEL = {80{1'b1}};
  localparam logic [11:0] ADDRESS_STATUS = 12'h01C;
  localparam logic [31:0] FLAG_BITS      = 32'h0000_0030;

  localparam int ACTION_PRESENT = 0;
  localparam int ACTION_RELEASE = 1;
  localparam int ACTION_POLL    = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks come from one process, so every rising edge of axi_clk lies
  // on a rising edge of core_clk. Ports are copied into edge_ variables a
  // quarter cycle before each rising edge and driven an eighth after it.
  logic   core_clk;
  logic   axi_clk;
  longint core_cycle;
  event   core_tick;
  event   axi_tick;

  initial begin
    core_clk   = 1'b0;
    axi_clk    = 1'b0;
    core_cycle = 0;
    forever begin
      #0.25;
      capture_ports();
      #0.25;
      core_cycle = core_cycle + 1;
      core_clk   = 1'b1;
      axi_clk    = ~axi_clk;
      #0.125;
      -> core_tick;
      if (axi_clk)
        -> axi_tick;
      #0.375;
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

  logic        edge_in_ready;
  logic        edge_out_valid;
  logic        edge_out_ready;
  logic [77:0] edge_out_word;
  logic        edge_awready;
  logic        edge_wready;
  logic        edge_bvalid;
  logic [1:0]  edge_bresp;
  logic        edge_arready;
  logic        edge_rvalid;
  logic [31:0] edge_rdata;
  logic [1:0]  edge_rresp;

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

  ring_monitor u_monitor ();

  // ==========================================================================
  // Port trace
  // ==========================================================================

  // A line is written for each edge whose sampled ports differ from those
  // of the edge before, numbered from the first rising edge.
  int           trace_file;
  string        trace_name;
  logic [302:0] trace_ports;
  logic [302:0] trace_last;

  task automatic capture_ports();
    edge_in_ready  = in_ready;
    edge_out_valid = out_valid;
    edge_out_ready = out_ready;
    edge_out_word  = {out_symbol, out_bin, out_data};
    edge_awready   = s_axi_awready;
    edge_wready    = s_axi_wready;
    edge_bvalid    = s_axi_bvalid;
    edge_bresp     = s_axi_bresp;
    edge_arready   = s_axi_arready;
    edge_rvalid    = s_axi_rvalid;
    edge_rdata     = s_axi_rdata;
    edge_rresp     = s_axi_rresp;
    trace_ports = {core_rst_n, axi_rst_n, in_valid, in_ready, in_data, in_symbol, in_bin, out_valid, out_ready,
                   out_data, out_symbol, out_bin, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid,
                   s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid,
                   s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp, strobe_frame,
                   strobe_slot, scan_en, scan_in, scan_out};
    if (trace_file != 0 && trace_ports !== trace_last) begin
      $fwrite(trace_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h", core_cycle + 1, core_rst_n, axi_rst_n, in_valid,
              in_ready, in_data, in_symbol, in_bin, out_valid, out_ready, out_data, out_symbol, out_bin);
      $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h %h %h", s_axi_awvalid, s_axi_awready, s_axi_awaddr,
              s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp,
              s_axi_arvalid);
      $fwrite(trace_file, " %h %h %h %h %h %h %h %h %h %h %h\n", s_axi_arready, s_axi_araddr, s_axi_rvalid,
              s_axi_rready, s_axi_rdata, s_axi_rresp, strobe_frame, strobe_slot, scan_en, scan_in, scan_out);
    end
    trace_last = trace_ports;
  endtask

  initial begin
    trace_file = 0;
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) begin
        $display("DIRECTED FAIL cannot open %s", trace_name);
        $fatal(1);
      end
      $fdisplay(trace_file, {"cycle core_rst_n axi_rst_n in_valid in_ready in_data in_symbol in_bin",
                             " out_valid out_ready out_data out_symbol out_bin s_axi_awvalid s_axi_awready",
                             " s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb s_axi_bvalid",
                             " s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr s_axi_rvalid",
                             " s_axi_rready s_axi_rdata s_axi_rresp strobe_frame strobe_slot scan_en scan_in",
                             " scan_out"});
    end
  end

  final begin
    if (trace_file != 0) begin
      $fdisplay(trace_file, "end %0d", core_cycle);
      $fclose(trace_file);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count;
  int pass_number;

  task automatic fail(input string text);
    $display("DIRECTED FAIL %s at cycle %0d", text, core_cycle);
    $fatal(1);
  endtask

  task automatic report_error(input string text);
    error_count++;
    $display("ERROR pass %0d: %s at cycle %0d", pass_number, text, core_cycle);
    if (error_count >= ERROR_LIMIT)
      fail($sformatf("stopped after %0d errors", error_count));
  endtask

  function automatic string describe(input logic [79:0] line);
    return $sformatf("symbol %0d bin %0d data %016h", line[77:74], line[73:64], line[63:0]);
  endfunction

  // ==========================================================================
  // Case and plan
  // ==========================================================================

  // Even and odd passes take their own data set, so that a lost ring write
  // cannot be hidden by the word of the pass before.
  logic [79:0] load_buffer [CASE_DEPTH];
  logic [79:0] stimulus    [2][CASE_DEPTH];
  logic [79:0] expected    [2][CASE_DEPTH];
  logic [79:0] events      [EVENT_DEPTH];
  int          stimulus_count;
  int          expected_count;
  int          event_count;

  int     pass_count;
  longint pass_cycles;
  int     plan_skew   [PLAN_DEPTH];
  int     plan_offset [PLAN_DEPTH];

  int     action;
  int     anchor_line;
  int     hold_line;
  int     mark_output;
  int     mark_input;
  int     clip_line;
  int     pair_end;

  task automatic load_file(input string path, input int depth, output int count);
    for (int line = 0; line < depth; line++)
      load_buffer[line] = {2'b10, 78'd0};
    $readmemh(path, load_buffer);
    count = -1;
    for (int line = 0; line < depth; line++)
      if (load_buffer[line][79:78] != 2'b00 || $isunknown(load_buffer[line])) begin
        if (load_buffer[line] === SENTINEL)
          count = line;
        break;
      end
    if (count <= 0)
      fail($sformatf("%s is missing, empty, unterminated or malformed", path));
  endtask

  task automatic load_case(input string folder);
    int    count;
    string suffix;
    for (int set = 0; set < 2; set++) begin
      suffix = (set == 0) ? "" : "_odd";
      load_file({folder, "/stimulus", suffix, ".hex"}, CASE_DEPTH, count);
      if (set == 1 && count != stimulus_count)
        fail("the two data sets differ in length");
      for (int line = 0; line < count; line++)
        stimulus[set][line] = load_buffer[line];
      stimulus_count = count;
      load_file({folder, "/expected", suffix, ".hex"}, CASE_DEPTH, count);
      if (set == 1 && count != expected_count)
        fail("the two data sets differ in length");
      for (int line = 0; line < count; line++)
        expected[set][line] = load_buffer[line];
      expected_count = count;
    end
    load_file({folder, "/events.hex"}, EVENT_DEPTH, count);
    for (int line = 0; line < count; line++)
      events[line] = load_buffer[line];
    event_count = count;
  endtask

  // One line a pass: delay of the first bin after the set-up events and
  // offset of the action, in core_clk cycles. The set-up events end on an
  // axi_clk edge, so an odd delay moves the pass against axi_clk. The first
  // line is the calibration pass.
  task automatic load_plan(input string path);
    int file;
    int fields;
    int skew;
    int offset;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open plan %s", path));
    pass_count = 0;
    while (!$feof(file) && pass_count < PLAN_DEPTH) begin
      fields = $fscanf(file, "%d %d\n", skew, offset);
      if (fields != 2)
        break;
      plan_skew[pass_count]   = skew;
      plan_offset[pass_count] = offset;
      pass_count++;
    end
    $fclose(file);
    if (pass_count < 1)
      fail($sformatf("plan %s holds no pass", path));
  endtask

  function automatic int plus_int(input string name, input int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit axi_lock;

  task automatic axi_acquire();
    while (axi_lock)
      @(axi_tick);
    axi_lock = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    @(axi_tick);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr  <= address;
    s_axi_wvalid  <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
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
      if (++waited > AXI_WAIT_LIMIT)
        fail($sformatf("AXI write to %03h not accepted", address));
    end
    waited = 0;
    do begin
      @(axi_tick);
      if (++waited > AXI_WAIT_LIMIT)
        fail("AXI write response missing");
    end while (edge_bvalid !== 1'b1);
    response = edge_bresp;
  endtask

  // Returns the cycle of the edge that completes the address handshake.
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output longint handshake);
    int waited;
    @(axi_tick);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr  <= address;
    waited = 0;
    do begin
      @(axi_tick);
      if (++waited > AXI_WAIT_LIMIT)
        fail($sformatf("AXI read of %03h not accepted", address));
    end while (edge_arready !== 1'b1);
    handshake = core_cycle;
    s_axi_arvalid <= 1'b0;
    waited = 0;
    do begin
      @(axi_tick);
      if (++waited > AXI_WAIT_LIMIT)
        fail("AXI read response missing");
    end while (edge_rvalid !== 1'b1);
    data     = edge_rdata;
    response = edge_rresp;
  endtask

  // ==========================================================================
  // Pass state
  // ==========================================================================

  longint pass_start;
  longint origin_cycle;
  longint action_cycle;
  longint calibration;
  bit     origin_seen;
  bit     pair_taken;
  longint pair_taken_cycle;
  int     output_count;
  int     event_pointer;
  longint output_cycle [CASE_DEPTH];

  function automatic bit sweep_pass();
    return pass_number > 0;
  endfunction

  // Waits until the anchor line has been taken and the action's cycle has
  // come. The calibration pass adds no calibrated distance and never holds
  // out_ready.
  task automatic wait_for_action();
    while (!origin_seen)
      @(core_tick);
    action_cycle = origin_cycle + plan_offset[pass_number];
    if (sweep_pass())
      action_cycle = action_cycle + calibration;
    while (core_cycle < action_cycle)
      @(core_tick);
  endtask

  // ==========================================================================
  // Events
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

  // STATUS bits 4 and 5 depend on timing and are checked by the poll alone.
  task automatic perform_event(input int number);
    logic [79:0] word;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0]  response;
    longint      handshake;
    word = events[number];
    case (word[55:52])
      4'd1: begin
        axi_acquire();
        axi_write(word[43:32], word[31:0], response);
        axi_lock = 1'b0;
        if (response !== word[51:50])
          report_error($sformatf("event %0d: write to %03h answered %b", number, word[43:32], response));
      end
      4'd2: begin
        axi_acquire();
        axi_read(word[43:32], data, response, handshake);
        axi_lock = 1'b0;
        mask = (word[43:32] == ADDRESS_STATUS) ? ~FLAG_BITS : 32'hFFFF_FFFF;
        if (response !== word[51:50] || (data & mask) !== (word[31:0] & mask))
          report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h", number, word[43:32],
                                 data, response, word[31:0]));
      end
      4'd3: pulse_strobe(1'b1);
      4'd4: pulse_strobe(1'b0);
      default: fail($sformatf("event %0d has unknown kind", number));
    endcase
  endtask

  task automatic run_events(input int line);
    while (event_pointer < event_count && int'(events[event_pointer][79:56]) <= line) begin
      perform_event(event_pointer);
      event_pointer++;
    end
  endtask

  // ==========================================================================
  // Input stream
  // ==========================================================================

  task automatic drive_input();
    for (int line = 0; line < stimulus_count; line++) begin
      run_events(line);
      if (line == 0)
        repeat (plan_skew[pass_number]) @(core_tick);
      if (line == hold_line && action == ACTION_PRESENT) begin
        in_valid <= 1'b0;
        wait_for_action();
      end
      in_valid  <= 1'b1;
      in_symbol <= stimulus[pass_number % 2][line][77:74];
      in_bin    <= stimulus[pass_number % 2][line][73:64];
      in_data   <= stimulus[pass_number % 2][line][63:0];
      do
        @(core_tick);
      while (edge_in_ready !== 1'b1);
      if (line == pair_end) begin
        pair_taken_cycle = core_cycle;
        pair_taken       = 1'b1;
      end
      if (line == mark_input && pass_number == 0)
        calibration = core_cycle - origin_cycle;
      if (line == anchor_line) begin
        origin_cycle = core_cycle;
        origin_seen  = 1'b1;
      end
      in_valid <= 1'b0;
    end
    run_events(stimulus_count);
  endtask

  // ==========================================================================
  // Output stream
  // ==========================================================================

  bit  output_held;
  bit  ready_hold;
  logic [77:0] output_held_word;

  always @(core_tick) begin
    out_ready <= !ready_hold;
  end

  task automatic drive_ready();
    ready_hold = (action == ACTION_RELEASE) && sweep_pass();
    if (ready_hold) begin
      wait_for_action();
      ready_hold = 1'b0;
    end
  endtask

  always @(core_tick) begin
    logic [79:0] word;
    if (core_rst_n === 1'b1) begin
      if ($isunknown({edge_in_ready, edge_out_valid}))
        report_error("stream handshake output unknown");
      if (output_held && (edge_out_valid !== 1'b1 || edge_out_word !== output_held_word))
        report_error("output changed while out_ready was low");
      output_held      = (edge_out_valid === 1'b1) && (edge_out_ready === 1'b0);
      output_held_word = edge_out_word;
      if (edge_out_valid === 1'b1 && edge_out_ready === 1'b1) begin
        word = {2'b00, edge_out_word};
        if (output_count >= expected_count)
          report_error($sformatf("output bin %0d beyond the %0d expected: %s", output_count, expected_count,
                                 describe(word)));
        else begin
          if (word !== expected[pass_number % 2][output_count])
            report_error($sformatf("output bin %0d is %s, expected %s", output_count, describe(word),
                                   describe(expected[pass_number % 2][output_count])));
          output_cycle[output_count] = core_cycle;
          if (output_count == mark_output && pass_number == 0)
            calibration = core_cycle - origin_cycle;
        end
        output_count++;
      end
    end
  end

  // ==========================================================================
  // STATUS poll
  // ==========================================================================

  // Back-to-back STATUS reads from the action's cycle until the output is
  // complete. The flag must be clear in a read taken before the clipping
  // pair's last input bin is taken and set in one taken after its first
  // clipped bin has left.
  int polls;
  int polls_set;

  task automatic poll_status();
    logic [31:0] data;
    logic [1:0]  response;
    longint      handshake;
    polls     = 0;
    polls_set = 0;
    if (action != ACTION_POLL)
      return;
    wait_for_action();
    while (output_count < expected_count) begin
      axi_acquire();
      axi_read(ADDRESS_STATUS, data, response, handshake);
      axi_lock = 1'b0;
      polls++;
      polls_set += data[4];
      $display("poll: pass %0d handshake %0d flag %0d", pass_number, handshake, data[4]);
      if (response !== 2'b00)
        report_error($sformatf("STATUS poll answered %b", response));
      if (data[4] !== 1'b0 && pair_end >= 0 && (!pair_taken || handshake < pair_taken_cycle))
        report_error($sformatf("flag set in a read taken at %0d, before the pair's last bin", handshake));
      if (data[4] !== 1'b1 && clip_line >= 0 && clip_line < output_count && handshake > output_cycle[clip_line])
        report_error($sformatf("flag clear in a read taken at %0d, after clipped output bin %0d left at %0d",
                               handshake, clip_line, output_cycle[clip_line]));
    end
    if (clip_line >= 0 && polls_set == 0)
      report_error("no poll saw the flag set");
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  // Every pass opens at a fixed cycle, so a change of timing in one pass
  // cannot move the ports of the next.
  always @(core_tick) begin
    if (core_cycle > longint'(pass_number + 1) * pass_cycles)
      fail($sformatf("pass %0d runs past its %0d cycles", pass_number, pass_cycles));
  end

  task automatic run_pass();
    pass_start = longint'(pass_number) * pass_cycles + 2 * RESET_CYCLES + 4;
    if (core_cycle >= pass_start)
      fail($sformatf("pass %0d cannot start at cycle %0d", pass_number, pass_start));
    while (core_cycle < pass_start - RESET_CYCLES - 2)
      @(core_tick);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(core_tick);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;

    origin_seen   = 1'b0;
    pair_taken    = 1'b0;
    output_count  = 0;
    event_pointer = 0;
    output_held   = 1'b0;
    while (core_cycle < pass_start)
      @(core_tick);

    fork
      drive_input();
      drive_ready();
      poll_status();
    join

    while (output_count < expected_count)
      @(core_tick);
    repeat (TAIL_CYCLES) @(core_tick);
    if (output_count != expected_count)
      report_error($sformatf("%0d output bins, expected %0d", output_count, expected_count));
    $display("pass: %0d start %0d origin %0d action %0d last output %0d polls %0d set %0d", pass_number,
             pass_start, origin_cycle, action_cycle, output_cycle[expected_count - 1], polls, polls_set);
  endtask

  initial begin
    string folder;
    string plan;
    string action_name;

    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    in_valid      = 1'b0;
    in_data       = 64'd0;
    in_symbol     = 4'd0;
    in_bin        = 10'd0;
    out_ready     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = 12'd0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = 32'd0;
    s_axi_wstrb   = 4'd0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 12'd0;
    s_axi_rready  = 1'b1;
    strobe_frame  = 1'b0;
    strobe_slot   = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 16'd0;
    axi_lock      = 1'b0;
    ready_hold    = 1'b1;
    error_count   = 0;
    pass_number   = 0;
    calibration   = 0;

    if (!$value$plusargs("case=%s", folder))
      fail("no +case=");
    if (!$value$plusargs("plan=%s", plan))
      fail("no +plan=");
    if (!$value$plusargs("action=%s", action_name))
      fail("no +action=");
    case (action_name)
      "present": action = ACTION_PRESENT;
      "release": action = ACTION_RELEASE;
      "poll":    action = ACTION_POLL;
      default:   fail($sformatf("unknown action %s", action_name));
    endcase
    pass_cycles  = plus_int("pass_cycles", 100000);
    anchor_line  = plus_int("anchor", 0);
    hold_line    = plus_int("hold", -1);
    mark_output  = plus_int("mark_output", -1);
    mark_input   = plus_int("mark_input", -1);
    clip_line    = plus_int("clip_line", -1);
    pair_end     = plus_int("pair_end", -1);
    load_case(folder);
    load_plan(plan);
    if (anchor_line < 0 || anchor_line >= stimulus_count || mark_input >= stimulus_count ||
        (action == ACTION_PRESENT && hold_line <= anchor_line) || mark_output >= expected_count)
      fail("anchor, hold or mark line outside the case");
    $display("case %s: %0d input bins, %0d output bins, %0d events, %0d passes, action %s", folder,
             stimulus_count, expected_count, event_count, pass_count, action_name);

    for (pass_number = 0; pass_number < pass_count; pass_number++) begin
      run_pass();
      if (pass_number == 0 && (mark_output >= 0 || mark_input >= 0))
        $display("calibration: %0d cycles from the anchor to the mark", calibration);
    end
    while (core_cycle < longint'(pass_count) * pass_cycles)
      @(core_tick);
    if (error_count > 0) begin
      $display("DIRECTED FAIL %0d errors", error_count);
      $fatal(1);
    end
    $display("DIRECTED PASS");
    $finish;
  end

endmodule
