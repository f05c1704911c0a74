// ============================================================================
// pair_done_tb.sv
// Unit testbench of the pair-done flag in the register slave
// ============================================================================

`timescale 1ns / 1ps

module pair_done_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] STATUS = 12'h01C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int TAG_ERROR = 3;
  localparam int SATURATED = 4;
  localparam int PAIR_DONE = 5;

  localparam logic [31:0] STICKY = 32'h0000_0038;

  // Pulse edges tried, counted from the second edge after a write or read
  // is presented
  localparam int WINDOW = 24;

  // ==========================================================================
  // Clocks, one process so that the rising edges coincide
  // ==========================================================================

  logic   clk     = 1'b0;
  logic   axi_clk = 1'b0;
  longint cycle   = 0;

  initial begin
    forever begin
      #0.5;
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      cycle   = cycle + 1;
      #0.5;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n     = 1'b0;
  logic        axi_rst_n      = 1'b0;
  logic        reset          = 1'b1;
  logic        s_axi_awvalid  = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr   = '0;
  logic        s_axi_wvalid   = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata    = '0;
  logic [3:0]  s_axi_wstrb    = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready   = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid  = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr   = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready   = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        tag_error_set  = 1'b0;
  logic        cancel_clipped = 1'b0;
  logic        pair_sent      = 1'b0;

  logic        frame_strobe;
  logic        slot_strobe;
  logic [1:0]  cell_enable;
  logic [8:0]  cell0_id;
  logic [8:0]  cell1_id;
  logic [3:0]  pair0_symbol;
  logic [3:0]  pair1_symbol;
  logic [15:0] tap_step;
  logic [15:0] rot_step;
  logic [4:0]  freq_offset;
  logic [2:0]  avg_shift;
  logic [1:0]  pending_cell_enable;
  logic [3:0]  pending_pair0_symbol;
  logic [3:0]  pending_pair1_symbol;
  logic        commit_pending;
  logic        kernel_write;
  logic [5:0]  kernel_write_address;
  logic [23:0] kernel_write_data;
  logic        kernel_copy;
  logic [5:0]  kernel_read_address;

  // core reset register of the top level
  always @(posedge clk)
    reset <= ~core_rst_n;

  cic_regs u_regs (
    .axi_clk              (axi_clk),
    .axi_rst_n            (axi_rst_n),
    .clk                  (clk),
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
    .strobe_frame         (1'b0),
    .strobe_slot          (1'b0),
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
    .config_copy          (1'b0),
    .kernel_write         (kernel_write),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .kernel_copy          (kernel_copy),
    .kernel_read_address  (kernel_read_address),
    .kernel_read_data     (24'd0),
    .framed               (1'b0),
    .slot_number          (5'd0),
    .tag_error_set        (tag_error_set),
    .strobe_missed_set    (1'b0),
    .cancel_clipped       (cancel_clipped),
    .pair_sent            (pair_sent)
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

  // Everything is driven and sampled at falling edges of clk. The AXI side
  // steps to the falling edge after each rising edge of axi_clk.
  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge clk);
  endtask

  // ==========================================================================
  // Pulses
  // ==========================================================================

  // The chosen inputs are high for the one clk cycle that ends at edge
  // pulse_edge.
  longint pulse_edge = -1;
  bit     pulse_done;
  bit     pulse_clip;
  bit     pulse_tag;

  always @(negedge clk) begin
    pair_sent      = (cycle + 1 == pulse_edge) && pulse_done;
    cancel_clipped = (cycle + 1 == pulse_edge) && pulse_clip;
    tag_error_set  = (cycle + 1 == pulse_edge) && pulse_tag;
  end

  task automatic pulse(input bit done, input bit clip, input bit tag);
    pulse_done = done;
    pulse_clip = clip;
    pulse_tag  = tag;
    pulse_edge = cycle + 2;
    repeat (3) @(negedge clk);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [31:0] data, input logic [3:0] strobe, output logic [1:0] response);
    bit address_done = 0;
    bit data_done    = 0;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = STATUS;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    while (!(address_done && data_done)) begin
      if (s_axi_awvalid && s_axi_awready) address_done = 1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1;
      axi_step();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
    end
    while (!s_axi_bvalid) axi_step();
    response = s_axi_bresp;
    axi_step();
  endtask

  task automatic write_status(input logic [31:0] data);
    logic [1:0] response;
    axi_write(data, 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("write %h to STATUS answered %b", data, response));
  endtask

  task automatic read_status(output logic [31:0] data);
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = STATUS;
    while (!s_axi_arready) axi_step();
    axi_step();
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid) axi_step();
    data = s_axi_rdata;
    if (s_axi_rresp !== OKAY)
      fail("read of STATUS answered with an error");
    axi_step();
  endtask

  task automatic check_status(input logic [31:0] expected, input string where);
    logic [31:0] data;
    read_status(data);
    if (data !== expected)
      fail($sformatf("%s: STATUS %h, expected %h", where, data, expected));
  endtask

  // ==========================================================================
  // Sweeps against the sticky bits of release 1.1
  // ==========================================================================

  // The inputs of bits 3, 4 and 5 pulse together offset cycles after a
  // clearing write is presented. The three bits must agree for every offset,
  // and the offsets must run from cleared to kept exactly once.
  task automatic sweep_write();
    logic [31:0] data;
    int          turn;
    bit          kept;
    bit          last_kept;
    turn      = -1;
    last_kept = 1'b0;
    for (int offset = 0; offset <= WINDOW; offset++) begin
      write_status(STICKY);
      axi_step();
      pulse_done = 1'b1;
      pulse_clip = 1'b1;
      pulse_tag  = 1'b1;
      pulse_edge = cycle + 2 + offset;
      write_status(STICKY);
      while (cycle <= pulse_edge) @(negedge clk);
      read_status(data);
      kept = data[PAIR_DONE];
      if (data[PAIR_DONE] !== data[SATURATED] || data[PAIR_DONE] !== data[TAG_ERROR] || data[31:6] !== 26'd0 ||
          data[2:0] !== 3'd0)
        fail($sformatf("pulse at edge %0d after a clearing write: STATUS %h, bits 3 to 5 differ", offset + 2, data));
      else if (offset > 0 && last_kept && !kept)
        fail($sformatf("pulse at edge %0d after a clearing write cleared, an earlier one was kept", offset + 2));
      if (kept && !last_kept && turn < 0)
        turn = offset;
      last_kept = kept;
    end
    if (turn <= 0)
      fail("no pulse before the clearing write took effect");
    else if (!last_kept)
      fail("no pulse after the clearing write took effect");
    else
      $display("set and clearing write: kept for pulses from edge %0d after the write was presented, as bits 3 and 4",
               turn + 2);
    write_status(STICKY);
  endtask

  // The same for a read presented before the pulse: bit 5 must be seen by
  // exactly the reads that see bits 3 and 4, and the offsets must run from
  // seen to missed exactly once.
  task automatic sweep_read();
    logic [31:0] data;
    int          seen;
    int          missed;
    seen   = 0;
    missed = 0;
    for (int offset = 0; offset <= WINDOW; offset++) begin
      write_status(STICKY);
      axi_step();
      pulse_done = 1'b1;
      pulse_clip = 1'b1;
      pulse_tag  = 1'b1;
      pulse_edge = cycle + 2 + offset;
      read_status(data);
      if (data[PAIR_DONE] !== data[SATURATED] || data[PAIR_DONE] !== data[TAG_ERROR])
        fail($sformatf("pulse at edge %0d after a read: STATUS %h, bits 3 to 5 differ", offset + 2, data));
      if (data[PAIR_DONE] === 1'b1) begin
        if (missed > 0)
          fail($sformatf("pulse at edge %0d after a read seen, an earlier one missed", offset + 2));
        seen++;
      end else
        missed++;
      while (cycle <= pulse_edge) @(negedge clk);
    end
    if (seen == 0 || missed == 0)
      fail($sformatf("read sweep saw the flag %0d times and missed it %0d times", seen, missed));
    else
      $display("set and read: seen for pulses up to edge %0d after the read was presented, as bits 3 and 4",
               seen + 1);
    write_status(STICKY);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0] response;

  initial begin
    repeat (8) @(negedge clk);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    repeat (8) @(negedge clk);
    check_status(32'h0, "after reset");

    // set, kept by a write with bit 5 clear and by a refused write, cleared
    // by a write with bit 5 set
    pulse(1, 0, 0);
    check_status(32'h20, "after pair_sent");
    axi_step();
    write_status(32'hFFFF_FFDF);
    check_status(32'h20, "after a write with bit 5 clear");
    axi_step();
    axi_write(32'h20, 4'b0111, response);
    if (response !== SLVERR)
      fail($sformatf("STATUS write with a strobe low answered %b", response));
    check_status(32'h20, "after a refused write with bit 5 set");
    axi_step();
    write_status(32'h20);
    check_status(32'h0, "after a write with bit 5 set");

    sweep_write();
    sweep_read();

    // AXI reset alone keeps the flag, set or clear, and a pulse during it
    // still sets it
    pulse(1, 0, 0);
    axi_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check_status(32'h20, "set before an AXI reset");
    write_status(32'h20);
    axi_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check_status(32'h0, "clear before an AXI reset");
    axi_rst_n = 1'b0;
    repeat (2) @(negedge clk);
    pulse(1, 0, 0);
    repeat (2) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check_status(32'h20, "pair_sent during an AXI reset");

    // core reset clears it
    core_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check_status(32'h0, "after a core reset");

    repeat (20) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
