// ============================================================================
// sram_gate_tb.sv
// Unit testbench of the 256x128 wrapper's gated macro clock
// ============================================================================

`timescale 1ns / 1ps

module sram_gate_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int WORDS       = 256;
  localparam int POOL        = 48;
  localparam int ACCESSES    = 4000;
  localparam int LONG_IDLE   = 20000;
  localparam int SCAN_CYCLES = 300;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 4;

  localparam int GAPS[6] = '{1, 2, 3, 17, 500, 4000};

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset;
  logic         scan_en;
  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_address;
  logic [127:0] write_data;
  logic [127:0] read_data;

  always #0.5 clk = ~clk;

  cic_sram_256x128 dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .write_data      (write_data),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Expectations
  // ==========================================================================
  // A request sampled with reset low clocks the macro at the next edge, and a
  // read returns at the edge after that unless reset is sampled high there.
  // The arrays are indexed by the edge number.

  logic [127:0] memory       [WORDS];
  bit           memory_known [WORDS];

  bit           taken        [CYCLE_LIMIT];
  bit           taken_write  [CYCLE_LIMIT];
  bit           reset_at     [CYCLE_LIMIT];
  bit           scan_at      [CYCLE_LIMIT];
  bit           read_known   [CYCLE_LIMIT];
  logic [127:0] read_expected[CYCLE_LIMIT];

  int           edge_number;
  int           macro_edges;
  int           seen_edges;
  int           passed;
  int           failed;
  int           requests;
  int           reads_checked;
  int           closed_cycles;
  int           scan_cycles;
  int           checked_edges;
  logic [127:0] held_data;
  bit           held_known;

  always @(posedge dut.u_macro.clk)
    macro_edges = macro_edges + 1;

  // Each kind of check prints its own first errors.
  typedef enum int {CLOCK, DATA, HOLD} check_kind;
  int errors[3];

  task automatic check(input check_kind kind, input bit good, input string text);
    if (good) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      errors[kind] = errors[kind] + 1;
      if (errors[kind] <= ERROR_LIMIT)
        $display("ERROR %s at edge %0d", text, edge_number);
    end
  endtask

  // Sampling
  // Runs an eighth of a cycle before each rising edge. The inputs seen here
  // are those the coming edge samples, and the outputs are those of the edge
  // before it.
  task automatic sample();
    int  edges;
    int  request;
    bit  expected_edge;

    edges       = macro_edges - seen_edges;
    seen_edges  = macro_edges;
    edge_number = edge_number + 1;

    // Macro clock of the edge before
    if (edge_number >= 3) begin
      expected_edge = scan_at[edge_number - 1] | taken[edge_number - 2];
      check(CLOCK, edges == int'(expected_edge),
            $sformatf("macro clock: %0d edges, %0d expected", edges, int'(expected_edge)));
      checked_edges = checked_edges + edges;
      if (!expected_edge)
        closed_cycles = closed_cycles + 1;
      if (scan_at[edge_number - 1])
        scan_cycles = scan_cycles + 1;
    end

    // Read data of the edge before
    request = edge_number - 3;
    if (request >= 1 && taken[request] && !taken_write[request] && !reset_at[request + 1]) begin
      if (read_known[request]) begin
        check(DATA, read_data === read_expected[request],
              $sformatf("read of edge %0d gave %h, expected %h", request, read_data, read_expected[request]));
        reads_checked = reads_checked + 1;
      end
      held_data  = read_data;
      held_known = read_known[request];
    end else if (edge_number >= 2 && scan_at[edge_number - 1]) begin
      held_known = 1'b0;
    end else if (held_known) begin
      check(HOLD, read_data === held_data, "read data changed without a read");
    end

    // Request of the coming edge
    if (edge_number >= CYCLE_LIMIT - 4) begin
      $display("ERROR cycle limit reached");
      failed = failed + 1;
      finish_run();
    end
    reset_at[edge_number]    = reset;
    scan_at[edge_number]     = scan_en;
    taken[edge_number]       = request_valid & ~reset;
    taken_write[edge_number] = request_write;
    if (taken[edge_number]) begin
      requests = requests + 1;
      if (request_write) begin
        memory[request_address]       = write_data;
        memory_known[request_address] = 1'b1;
      end else begin
        read_expected[edge_number] = memory[request_address];
        read_known[edge_number]    = memory_known[request_address];
      end
    end
  endtask

  initial begin
    #0.375;
    forever begin
      sample();
      #1.0;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Inputs change an eighth of a cycle after a rising edge.

  task automatic next_edge();
    @(posedge clk);
    #0.125;
  endtask

  task automatic idle(input int cycles);
    request_valid   = 1'b0;
    request_write   = 1'bx;
    request_address = 8'hxx;
    repeat (cycles) next_edge();
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [127:0] data);
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    write_data      = data;
    next_edge();
    request_valid = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [7:0] pool_address();
    return 8'(($urandom % POOL) * 5 + 3);
  endfunction

  // No request is taken in a scan cycle, so the edges must add up.
  task automatic finish_run();
    check(CLOCK, checked_edges == requests + scan_cycles,
          $sformatf("%0d macro edges for %0d requests and %0d scan cycles", checked_edges, requests, scan_cycles));
    if (requests < ACCESSES || reads_checked < ACCESSES / 4 || scan_cycles < SCAN_CYCLES ||
        closed_cycles < LONG_IDLE)
      failed = failed + 1;
    $display("sram_gate: %0d macro edges, %0d requests, %0d reads checked, %0d closed cycles, %0d scan cycles",
             checked_edges, requests, reads_checked, closed_cycles, scan_cycles);
    if (failed != 0)
      $error("sram_gate failed");
    $display("sram_gate: %0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    int           gap;
    logic [7:0]   address;

    edge_number   = 0;
    macro_edges   = 0;
    seen_edges    = 0;
    passed        = 0;
    failed        = 0;
    requests      = 0;
    reads_checked = 0;
    closed_cycles = 0;
    scan_cycles   = 0;
    checked_edges = 0;
    held_known    = 1'b0;
    scan_en       = 1'b0;
    write_data    = '0;
    reset         = 1'b1;
    idle(0);
    repeat (4) next_edge();
    reset = 1'b0;
    idle(3);

    // Fill of the pool
    for (int index = 0; index < POOL; index++)
      access(1'b1, 8'(index * 5 + 3), random_word());

    // Random accesses and gaps
    for (int index = 0; index < ACCESSES; index++) begin
      access($urandom % 3 == 0, pool_address(), random_word());
      case ($urandom % 4)
        0, 1:    gap = 0;
        2:       gap = 1 + $urandom % 3;
        default: gap = 4 + $urandom % 60;
      endcase
      idle(gap);
    end

    // First access after a long gated interval
    idle(LONG_IDLE);
    access(1'b0, pool_address(), '0);
    idle(4);

    // Read after a write across gated intervals
    foreach (GAPS[index]) begin
      gap     = GAPS[index];
      address = pool_address();
      access(1'b1, address, random_word());
      idle(gap);
      access(1'b0, address, '0);
      idle(gap);
    end

    // Core reset in mid-access: at the request's edge, at the macro's edge,
    // at the read register's edge, and long with requests offered
    for (int delay = 0; delay < 3; delay++) begin
      for (int write = 1; write >= 0; write--) begin
        address         = pool_address();
        request_valid   = 1'b1;
        request_write   = write[0];
        request_address = address;
        write_data      = random_word();
        if (delay == 0)
          reset = 1'b1;
        next_edge();
        request_valid = 1'b0;
        if (delay > 0) begin
          repeat (delay - 1) next_edge();
          reset = 1'b1;
        end
        next_edge();
        reset = 1'b0;
        idle(5);
        access(1'b0, address, '0);
        idle(5);
      end
    end
    reset = 1'b1;
    for (int index = 0; index < 20; index++)
      access($urandom % 2, pool_address(), random_word());
    reset = 1'b0;
    idle(5);
    for (int index = 0; index < POOL; index++)
      access(1'b0, 8'(index * 5 + 3), '0);
    idle(5);

    // Scan enable forces the macro clock on
    scan_en = 1'b1;
    idle(SCAN_CYCLES);
    scan_en = 1'b0;
    idle(5);
    for (int index = 0; index < POOL; index++)
      access(1'b0, 8'(index * 5 + 3), '0);
    idle(10);

    finish_run();
  end

endmodule
