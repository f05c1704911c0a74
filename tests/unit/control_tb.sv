// ============================================================================
// control_tb.sv
// Control, stream and reset bench of the top level
// ============================================================================

`timescale 1ns / 1ps

module control_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BINS        = 612;
  localparam int DRAIN_LIMIT = 32000;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] CONTROL     = 12'h000;
  localparam logic [11:0] CELL_ID     = 12'h004;
  localparam logic [11:0] PAIR_SYMBOL = 12'h008;
  localparam logic [11:0] TAP_STEP    = 12'h00C;
  localparam logic [11:0] ROT_STEP    = 12'h010;
  localparam logic [11:0] FREQ_OFFSET = 12'h014;
  localparam logic [11:0] COMMIT      = 12'h018;
  localparam logic [11:0] STATUS      = 12'h01C;
  localparam logic [11:0] KERNEL      = 12'h400;

  // ==========================================================================
  // Clocks, one process so that the rising edges coincide
  // ==========================================================================

  logic   core_clk = 1'b0;
  logic   axi_clk  = 1'b0;
  longint cycle    = 0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      axi_clk  = ~axi_clk;
      cycle    = cycle + 1;
      #0.5;
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n    = 1'b0;
  logic        axi_rst_n     = 1'b0;
  logic        in_valid      = 1'b0;
  logic        in_ready;
  logic [63:0] in_data       = '0;
  logic [3:0]  in_symbol     = '0;
  logic [9:0]  in_bin        = '0;
  logic        out_valid;
  logic        out_ready     = 1'b1;
  logic [63:0] out_data;
  logic [3:0]  out_symbol;
  logic [9:0]  out_bin;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        strobe_frame  = 1'b0;
  logic        strobe_slot   = 1'b0;
  logic [15:0] scan_out;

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
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Everything is driven and sampled at falling edges of core_clk, away from
  // the design's own edges. A falling edge of axi_clk is a rising edge of
  // core_clk, so the AXI side steps to the core_clk falling edge after each
  // rising edge of axi_clk.
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    while (!(address_done && data_done)) begin
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      axi_step();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) axi_step();
    response = s_axi_bresp;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    while (!s_axi_arready) axi_step();
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b1;
    while (!s_axi_rvalid) axi_step();
    data     = s_axi_rdata;
    response = s_axi_rresp;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== expected)
      fail($sformatf("write %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected_data,
                            input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (data !== expected_data || response !== expected)
      fail($sformatf("read %h: %h/%0d, expected %h/%0d", address, data, response, expected_data, expected));
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [79:0] expected[$];
  int          gap_percent   = 0;
  int          stall_percent = 0;
  longint      last_input_cycle;
  longint      last_output_cycle;

  function automatic logic [63:0] sample(input int symbol, input int bin_index, input int seed);
    logic [31:0] hash;
    logic [63:0] lanes;
    for (int lane = 0; lane < 4; lane++) begin
      hash = symbol * 7919 + bin_index * 104729 + lane * 15485863 + seed * 32452843;
      hash = hash ^ (hash >> 11);
      hash = hash * 32'h9E37_79B1;
      hash = hash ^ (hash >> 15);
      lanes[16*lane +: 16] = hash[15:0];
    end
    return lanes;
  endfunction

  task automatic send_bin(input int symbol, input int bin_index, input logic [63:0] data);
    while ($urandom_range(99) < gap_percent) begin
      in_valid = 1'b0;
      @(negedge core_clk);
    end
    in_valid  = 1'b1;
    in_symbol = symbol[3:0];
    in_bin    = bin_index[9:0];
    in_data   = data;
    while (!in_ready) @(negedge core_clk);
    last_input_cycle = cycle + 1;
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  // A symbol that is stored leaves unchanged: either it passes through, or
  // it is cancelled with the reset kernel, whose estimate is zero.
  task automatic send_symbol(input int symbol, input int seed, input bit stored);
    for (int bin_index = 0; bin_index < BINS; bin_index++) begin
      send_bin(symbol, bin_index, sample(symbol, bin_index, seed));
      if (stored)
        expected.push_back({2'b00, symbol[3:0], bin_index[9:0], sample(symbol, bin_index, seed)});
    end
  endtask

  task automatic send_broken(input int symbol, input int seed, input int length);
    for (int bin_index = 0; bin_index < length; bin_index++)
      send_bin(symbol, bin_index, sample(symbol, bin_index, seed));
    send_bin(symbol, length + 1, 64'd0);
  endtask

  // +corrupt_output flips one bit of the first expected bin, so that the
  // runner can see the bench fail.
  bit corrupt_output;
  bit corrupted = 0;

  initial corrupt_output = $test$plusargs("corrupt_output");

  always @(negedge core_clk) begin
    logic [79:0] seen;
    out_ready = ($urandom_range(99) >= stall_percent);
    if (core_rst_n && out_valid && out_ready) begin
      seen = {2'b00, out_symbol, out_bin, out_data};
      if (corrupt_output && !corrupted && expected.size() != 0) begin
        expected[0][0] = ~expected[0][0];
        corrupted      = 1;
      end
      if (expected.size() == 0)
        fail($sformatf("unexpected output %h", seen));
      else if (expected[0] !== seen)
        fail($sformatf("output %h, expected %h", seen, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
      last_output_cycle = cycle + 1;
    end
  end

  // Control outputs are known from the first edge after the reset
  bit reset_seen = 0;

  always @(negedge core_clk) begin
    if (reset_seen &&
        $isunknown({in_ready, out_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                    s_axi_rvalid}))
      fail("control output unknown after reset");
    if (!core_rst_n && !axi_rst_n)
      reset_seen = 1;
  end

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d output bins missing", expected.size()));
  endtask

  // ==========================================================================
  // Strobes
  // ==========================================================================

  task automatic pulse_slot();
    axi_step();
    strobe_slot = 1'b1;
    axi_step();
    strobe_slot = 1'b0;
    repeat (10) @(negedge core_clk);
  endtask

  // strobe_frame is sampled on one axi_clk edge and bin 0 of symbol 0 is
  // accepted the given number of core_clk edges later.
  task automatic frame_then_symbol0(input int delay, input int seed);
    @(posedge axi_clk);
    @(negedge core_clk);
    @(negedge core_clk);
    strobe_frame = 1'b1;
    @(negedge core_clk);
    @(negedge core_clk);
    strobe_frame = 1'b0;
    repeat (delay - 2) @(negedge core_clk);
    if (!in_ready)
      fail("input not ready for the timed bin 0");
    in_valid  = 1'b1;
    in_symbol = 4'd0;
    in_bin    = 10'd0;
    in_data   = sample(0, 0, seed);
    @(negedge core_clk);
    in_valid = 1'b0;
    expected.push_back({2'b00, 4'd0, 10'd0, sample(0, 0, seed)});
    for (int bin_index = 1; bin_index < BINS; bin_index++) begin
      send_bin(0, bin_index, sample(0, bin_index, seed));
      expected.push_back({2'b00, 4'd0, bin_index[9:0], sample(0, bin_index, seed)});
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  event   core_reset_start;
  event   axi_reset_start;
  bit     core_reset_over = 0;
  bit     axi_reset_over  = 0;

  // The core reset falls just after a write has been taken.
  initial begin
    @(core_reset_start);
    do @(negedge core_clk); while (!(s_axi_awvalid && s_axi_awready));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    @(negedge core_clk);
    if (in_ready || out_valid)
      fail("stream handshake high after the edge that sampled core_rst_n low");
    @(posedge axi_clk);
    @(negedge core_clk);
    if (s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI ready high after the edge that sampled core_rst_n low");
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    if (!in_ready)
      fail("in_ready low after the first edge that sampled core_rst_n high");
    core_reset_over = 1;
  end

  initial begin
    @(axi_reset_start);
    repeat (100) @(negedge core_clk);
    axi_rst_n = 1'b0;
    @(posedge axi_clk);
    @(negedge core_clk);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail("AXI handshake high after the edge that sampled axi_rst_n low");
    repeat (2) @(negedge axi_clk);
    axi_rst_n = 1'b1;
    @(negedge axi_clk);
    if (!(s_axi_awready && s_axi_wready && s_axi_arready))
      fail("AXI ready low after the first edge that sampled both resets high");
    check_read(PAIR_SYMBOL, 32'h0000_0800, OKAY);
    axi_reset_over = 1;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0] flight_response;
  longint     drain_cycles;

  initial begin
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    @(negedge core_clk);
    if (!in_ready)
      fail("in_ready low after the first edge that sampled core_rst_n high");

    // Register map
    check_read(CONTROL, 32'h0000_0020, OKAY);
    check_read(CELL_ID, 32'h0000_0000, OKAY);
    check_read(PAIR_SYMBOL, 32'h0000_0800, OKAY);
    check_read(TAP_STEP, 32'h0000_0148, OKAY);
    check_read(ROT_STEP, 32'h0000_8901, OKAY);
    check_read(FREQ_OFFSET, 32'h0000_000B, OKAY);
    check_read(COMMIT, 32'h0000_0000, OKAY);
    check_read(STATUS, 32'h0000_0000, OKAY);
    check_write(CELL_ID, 32'hFFA5_0123, 4'hF, OKAY);
    check_read(CELL_ID, 32'h01A5_0123, OKAY);
    check_write(PAIR_SYMBOL, 32'h0000_0F0D, 4'hF, OKAY);
    check_read(PAIR_SYMBOL, 32'h0000_0C0C, OKAY);
    check_write(FREQ_OFFSET, 32'h0000_0017, 4'hF, OKAY);
    check_read(FREQ_OFFSET, 32'h0000_0016, OKAY);
    check_write(CONTROL, 32'hFFFF_FF8F, 4'hF, OKAY);
    check_read(CONTROL, 32'h0000_0003, OKAY);
    check_write(CELL_ID, 32'h0000_0000, 4'h7, SLVERR);
    check_read(CELL_ID, 32'h01A5_0123, OKAY);
    check_write(12'h020, 32'h1, 4'hF, SLVERR);
    check_read(12'h020, 32'h0, SLVERR);
    check_read(12'h500, 32'h0, SLVERR);
    check_write(KERNEL + 12'h0FC, 32'hFABC_FDEF, 4'hF, OKAY);
    check_read(KERNEL + 12'h0FC, 32'h0ABC_0DEF, OKAY);
    check_read(KERNEL, 32'h0000_0000, OKAY);
    check_write(KERNEL + 12'h0FC, 32'h0000_0000, 4'hF, OKAY);
    check_write(CELL_ID, 32'h00E7_0065, 4'hF, OKAY);
    check_write(PAIR_SYMBOL, 32'h0000_0800, 4'hF, OKAY);
    check_write(FREQ_OFFSET, 32'h0000_000B, 4'hF, OKAY);
    check_write(CONTROL, 32'h0000_0020, 4'hF, OKAY);

    // Pass-through with stalls on both streams
    gap_percent   = 20;
    stall_percent = 20;
    send_bin(5, 300, 64'd1);
    send_symbol(3, 1, 1);
    send_symbol(4, 1, 1);
    wait_drained(5000);

    // Tag errors: a break inside a symbol and a bin 0 in the middle
    send_broken(6, 2, 100);
    send_symbol(7, 2, 1);
    for (int bin_index = 0; bin_index < 300; bin_index++)
      send_bin(8, bin_index, sample(8, bin_index, 2));
    send_bin(8, 0, 64'd0);
    send_symbol(9, 2, 1);
    wait_drained(5000);
    check_read(STATUS, 32'h0000_0008, OKAY);
    check_write(STATUS, 32'h0000_0008, 4'hF, OKAY);
    check_read(STATUS, 32'h0000_0000, OKAY);

    // Both cells and a commit, which waits for a pair start
    check_write(CONTROL, 32'h0000_0023, 4'hF, OKAY);
    check_write(COMMIT, 32'h0000_0001, 4'hF, OKAY);
    check_read(STATUS, 32'h0000_0001, OKAY);
    check_write(CONTROL, 32'h0000_0021, 4'hF, SLVERR);
    check_write(KERNEL, 32'h0000_0001, 4'hF, SLVERR);
    check_write(COMMIT, 32'h0000_0001, 4'hF, OKAY);
    check_write(STATUS, 32'h0000_000C, 4'hF, OKAY);
    send_symbol(3, 3, 1);
    wait_drained(5000);
    check_read(COMMIT, 32'h0000_0001, OKAY);

    // strobe_frame eight cycles ahead marks this symbol 0, and the pair
    // 0 and 1 is cancelled at full input rate
    gap_percent   = 0;
    stall_percent = 0;
    frame_then_symbol0(8, 4);
    check_read(STATUS, 32'h0000_0002, OKAY);
    send_symbol(1, 4, 1);
    wait_drained(200000);
    drain_cycles = last_output_cycle - last_input_cycle;
    $display("pair drained %0d cycles after its last input bin", drain_cycles);
    if (drain_cycles > DRAIN_LIMIT)
      fail($sformatf("pair drained %0d cycles after its last bin", drain_cycles));
    check_read(CONTROL, 32'h0000_0023, OKAY);

    // Symbols 2 to 13, then strobe_frame one cycle late: the count goes on
    for (int symbol = 2; symbol < 14; symbol++)
      send_symbol(symbol, 5, 1);
    wait_drained(200000);
    frame_then_symbol0(7, 6);
    send_symbol(1, 6, 1);
    wait_drained(200000);
    check_read(STATUS, 32'h0000_0106, OKAY);
    check_write(STATUS, 32'h0000_0004, 4'hF, OKAY);
    pulse_slot();
    send_symbol(0, 7, 1);
    send_symbol(1, 7, 1);
    wait_drained(200000);
    check_read(STATUS, 32'h0000_0002, OKAY);

    // Pairs that break: the second half ends early, then does not follow
    gap_percent   = 10;
    stall_percent = 10;
    send_symbol(8, 8, 1);
    send_broken(9, 8, 300);
    send_symbol(10, 8, 1);
    send_symbol(8, 9, 1);
    send_symbol(12, 9, 1);
    send_symbol(8, 10, 1);
    send_symbol(9, 10, 1);
    wait_drained(200000);

    // Core reset inside a symbol, with a write across it
    for (int bin_index = 0; bin_index < 300; bin_index++)
      send_bin(5, bin_index, sample(5, bin_index, 11));
    -> core_reset_start;
    axi_write(TAP_STEP, 32'h0000_1234, 4'hF, flight_response);
    if (flight_response !== OKAY && flight_response !== SLVERR)
      fail("write across the core reset");
    wait (core_reset_over);
    check_read(TAP_STEP, 32'h0000_0148, OKAY);
    check_read(CONTROL, 32'h0000_0020, OKAY);
    check_read(STATUS, 32'h0000_0000, OKAY);
    for (int bin_index = 300; bin_index < BINS; bin_index++)
      send_bin(5, bin_index, sample(5, bin_index, 11));
    send_symbol(6, 11, 1);
    wait_drained(5000);

    // AXI reset alone while bins flow
    -> axi_reset_start;
    send_symbol(7, 12, 1);
    wait (axi_reset_over);
    wait_drained(5000);
    check_read(TAP_STEP, 32'h0000_0148, OKAY);

    repeat (20) @(negedge core_clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
