// ============================================================================
// model_tb.sv
// Unit testbench of the 256x256 SRAM wrapper and model
// ============================================================================

`timescale 1ns / 1ps

module model_tb;

  localparam int  WORDS       = 256;
  localparam int  IDLE_CYCLES = 16;
  localparam real PERIOD_NS   = 1.0;

  logic         clk;
  logic         reset;
  logic         request_valid;
  logic         request_write;
  logic [7:0]   request_address;
  logic [255:0] write_data;
  logic [255:0] read_data;

  cic_sram_256x256 u_sram (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .write_data      (write_data),
    .read_data       (read_data)
  );

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  longint cycle;

  initial begin
    clk   = 1'b0;
    cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      cycle++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Inputs change an eighth of a cycle after the edge, so the wrapper never
  // samples a value written in the same time step.
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD_NS / 8.0);
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed;
  int failed;

  function automatic void check(input bit condition, input string name, input string detail);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 12)
        $display("ERROR model: %s: %s at cycle %0d", name, detail, cycle);
    end
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [255:0] stored [WORDS];
  bit           known  [WORDS];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[32*part +: 32] = $urandom();
    return word;
  endfunction

  // Presents one request for a cycle and returns at the start of the next.
  task automatic request(input bit write, input logic [7:0] address, input logic [255:0] data);
    request_valid   = 1'b1;
    request_write   = write;
    request_address = address;
    write_data      = data;
    next_cycle();
    request_valid   = 1'b0;
    if (write) begin
      stored[address] = data;
      known[address]  = 1'b1;
    end
  endtask

  task automatic write_word(input logic [7:0] address, input logic [255:0] data);
    request(1'b1, address, data);
  endtask

  // The read is presented in cycle 0. read_data must keep the previous
  // read's word in cycles 1 and 2 and show the new one in cycle 3.
  task automatic read_word(input logic [7:0] address, input string name, output logic [255:0] data);
    logic [255:0] held;

    held = read_data;
    request(1'b0, address, random_word());
    check(read_data === held, name, $sformatf("row %0d, read_data changed in cycle 1", address));
    next_cycle();
    check(read_data === held, name, $sformatf("row %0d, read_data changed in cycle 2", address));
    next_cycle();
    data = read_data;
  endtask

  task automatic read_and_compare(input logic [7:0] address, input string name);
    logic [255:0] data;

    read_word(address, name, data);
    check(data === stored[address], name,
          $sformatf("row %0d read %064h in cycle 3, expected %064h", address, data, stored[address]));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_replace();
    logic [255:0] first;
    logic [255:0] second;
    logic [255:0] data;

    first  = '1;
    second = {64{4'b1010}} ^ {random_word() & {32{8'h0F}}};
    write_word(8'h5A, first);
    read_word(8'h5A, "write stored", data);
    check(data === first, "write stored", $sformatf("row 90 read %064h", data));
    write_word(8'h5A, second);
    read_word(8'h5A, "write replaces", data);
    check(data === second, "write replaces",
          $sformatf("row 90 read %064h after writing %064h over all ones", data, second));
  endtask

  // Neighbouring reads differ, so a word that came early would be seen.
  task automatic test_every_row();
    for (int row = 0; row < WORDS; row++)
      write_word(row[7:0], random_word());
    for (int row = 0; row < WORDS; row++)
      read_and_compare(row[7:0], "latency");
  endtask

  task automatic test_back_to_back();
    logic [7:0] rows [3];

    rows = '{8'd3, 8'd200, 8'd77};
    foreach (rows[index]) begin
      request(1'b0, rows[index], '0);
    end
    check(read_data === stored[rows[0]], "back to back", "first of three reads not in cycle 3");
    next_cycle();
    check(read_data === stored[rows[1]], "back to back", "second of three reads not in cycle 4");
    next_cycle();
    check(read_data === stored[rows[2]], "back to back", "third of three reads not in cycle 5");
  endtask

  task automatic test_write_then_read();
    write_word(8'd9, random_word());
    read_and_compare(8'd9, "read after write");
  endtask

  task automatic test_write_keeps_read_data();
    logic [255:0] held;

    read_and_compare(8'd40, "write keeps read_data");
    held = read_data;
    write_word(8'd41, ~stored[8'd41]);
    for (int count = 0; count < 4; count++) begin
      check(read_data === held, "write keeps read_data", "read_data changed after a write");
      next_cycle();
    end
    read_and_compare(8'd41, "write keeps read_data");
  endtask

  // request_valid low with a write, an address and data on the other
  // inputs in every cycle
  task automatic test_idle();
    logic [255:0] held;
    logic [7:0]   addresses [IDLE_CYCLES];
    bit           same;

    read_and_compare(8'd128, "idle");
    held = read_data;
    for (int count = 0; count < IDLE_CYCLES; count++) begin
      addresses[count] = $urandom();
      request_valid    = 1'b0;
      request_write    = 1'b1;
      request_address  = addresses[count];
      write_data       = random_word();
      next_cycle();
      check(read_data === held, "idle", $sformatf("read_data changed in idle cycle %0d", count));
    end
    repeat (3) begin
      next_cycle();
      check(read_data === held, "idle", "read_data changed after the idle cycles");
    end

    same = 1'b1;
    for (int row = 0; row < WORDS; row++)
      if (known[row] && u_sram.u_macro.memory[row] !== stored[row])
        same = 1'b0;
    check(same, "idle", "memory changed in idle cycles");
    foreach (addresses[count])
      read_and_compare(addresses[count], "idle");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    passed          = 0;
    failed          = 0;
    reset           = 1'b1;
    request_valid   = 1'b0;
    request_write   = 1'b0;
    request_address = '0;
    write_data      = '0;
    foreach (known[row])
      known[row] = 1'b0;
    void'($urandom(1));

    repeat (4) next_cycle();
    reset = 1'b0;
    repeat (2) next_cycle();

    test_replace();
    test_every_row();
    test_back_to_back();
    test_write_then_read();
    test_write_keeps_read_data();
    test_idle();

    $display("model: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("model test failed");
    $finish;
  end

endmodule
