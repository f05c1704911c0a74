// ============================================================================
// resampler_tb.sv
// Unit testbench of the resampler and its kernel table
// ============================================================================

`timescale 1ns / 1ps

module resampler_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  parameter int LANES = 4;

  localparam int BINS        = 612;
  localparam int TONES       = 200;
  localparam int SUMS        = 4 * BINS;
  localparam int RUN_LIMIT   = 60000;
  localparam int ERROR_LIMIT = 8;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset;
  logic         scan_en = 1'b0;

  logic [8:0]   cell0_id;
  logic [8:0]   cell1_id;
  logic [15:0]  rot_step;
  logic [4:0]   freq_offset;
  logic         lte_symbol4;
  logic [799:0] pilot_bits;

  logic         kernel_write;
  logic [5:0]   kernel_write_address;
  logic [23:0]  kernel_write_data;
  logic         kernel_copy;
  logic [5:0]   kernel_read_address;
  logic [23:0]  kernel_read_data;

  logic         resample_start;
  logic         resample_done;
  logic         busy;

  logic         tone_read_valid;
  logic         tone_read_antenna;
  logic [7:0]   tone_read_address;
  logic [127:0] tone_read_data;

  logic         sum_valid;
  logic         sum_ready;
  logic         sum_half;
  logic         sum_antenna;
  logic [9:0]   sum_bin;
  logic [23:0]  sum_re;
  logic [23:0]  sum_im;

  logic         tone_write_valid;
  logic [7:0]   tone_write_address;
  logic [127:0] tone0_write_data;
  logic [127:0] tone1_write_data;
  logic [127:0] tone0_read_data;
  logic [127:0] tone1_read_data;
  logic [2:0]   tone_read_select;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design and tone RAMs
  // ==========================================================================

  cic_resampler #(
    .RESAMPLE_LANES (LANES)
  ) u_resampler (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cell0_id             (cell0_id),
    .cell1_id             (cell1_id),
    .rot_step             (rot_step),
    .freq_offset          (freq_offset),
    .lte_symbol4          (lte_symbol4),
    .pilot_bits           (pilot_bits),
    .kernel_write         (kernel_write),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .kernel_copy          (kernel_copy),
    .kernel_read_address  (kernel_read_address),
    .kernel_read_data     (kernel_read_data),
    .resample_start       (resample_start),
    .resample_done        (resample_done),
    .busy                 (busy),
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

  // Both RAMs are written together; reads go to the antenna of the request.
  cic_sram_256x128 u_tone_ant0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (tone_write_valid | (tone_read_valid & ~tone_read_antenna)),
    .request_write   (tone_write_valid),
    .request_address (tone_write_valid ? tone_write_address : tone_read_address),
    .write_data      (tone0_write_data),
    .read_data       (tone0_read_data)
  );

  cic_sram_256x128 u_tone_ant1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (tone_write_valid | (tone_read_valid & tone_read_antenna)),
    .request_write   (tone_write_valid),
    .request_address (tone_write_valid ? tone_write_address : tone_read_address),
    .write_data      (tone1_write_data),
    .read_data       (tone1_read_data)
  );

  always @(posedge clk) begin
    tone_read_select <= {tone_read_select[1:0], tone_read_antenna};
  end

  assign tone_read_data = tone_read_select[2] ? tone1_read_data : tone0_read_data;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        folder;
  logic [31:0]  case_count [0:0];
  logic [31:0]  config_words [0:4];
  logic [799:0] pilot_words [0:0];
  logic [23:0]  kernel_words [0:63];
  logic [127:0] tone_words0 [0:TONES-1];
  logic [127:0] tone_words1 [0:TONES-1];
  logic [47:0]  expected [0:SUMS-1];

  function automatic string case_file(int number, string name);
    return $sformatf("%s/case%0d_%s.hex", folder, number, name);
  endfunction

  task automatic load_case(int number);
    $readmemh(case_file(number, "config"), config_words);
    $readmemh(case_file(number, "pilots"), pilot_words);
    $readmemh(case_file(number, "kernel"), kernel_words);
    $readmemh(case_file(number, "tone_ant0"), tone_words0);
    $readmemh(case_file(number, "tone_ant1"), tone_words1);
    $readmemh(case_file(number, "expected"), expected);
    if ($isunknown(expected[SUMS-1]) || $isunknown(tone_words1[TONES-1]))
      $fatal(1, "resampler: incomplete vectors for case %0d", number);
    cell0_id    = config_words[0][8:0];
    cell1_id    = config_words[1][8:0];
    rot_step    = config_words[2][15:0];
    freq_offset = config_words[3][4:0];
    lte_symbol4 = config_words[4][0];
    pilot_bits  = pilot_words[0];
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int errors;

  task automatic report(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("resampler: %s", text);
  endtask

  // Inputs change and outputs are read a little after the clock edge, so
  // no input moves on the edge that the gated registers sample.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  task automatic write_tones();
    for (int m = 0; m < TONES; m++) begin
      tone_write_valid   = 1'b1;
      tone_write_address = 8'(m);
      tone0_write_data   = tone_words0[m];
      tone1_write_data   = tone_words1[m];
      step();
    end
    tone_write_valid = 1'b0;
    step();
  endtask

  // Writes the pending copy with gaps and reads every word back.
  task automatic write_kernel(logic [23:0] mask);
    for (int word = 0; word < 64; word++) begin
      kernel_write         = 1'b1;
      kernel_write_address = 6'(word);
      kernel_write_data    = kernel_words[word] ^ mask;
      step();
      kernel_write = 1'b0;
      repeat ($urandom_range(0, 2)) step();
    end
    check_kernel(mask, 1'b0);
  endtask

  task automatic check_kernel(logic [23:0] mask, bit zero);
    logic [23:0] wanted;
    for (int word = 0; word < 64; word++) begin
      kernel_read_address = 6'(word);
      step();
      wanted = zero ? 24'd0 : kernel_words[word] ^ mask;
      if (kernel_read_data !== wanted)
        report($sformatf("kernel word %0d reads %06x, expected %06x", word, kernel_read_data, wanted));
    end
  endtask

  task automatic copy_kernel();
    kernel_copy = 1'b1;
    step();
    kernel_copy = 1'b0;
    step();
  endtask

  task automatic apply_reset();
    reset = 1'b1;
    repeat (2) step();
    reset = 1'b0;
    step();
  endtask

  // Runs the four passes and checks every sum in order. With stall set the
  // sum stream is held off at random; stop_after > 0 resets the unit after
  // that many sums instead of finishing.
  task automatic run_case(int number, bit stall, bit zero, int stop_after, output int cycles);
    int taken;
    int done_count;
    int pass_start [0:3];
    logic [47:0] wanted;
    logic [47:0] seen;
    taken      = 0;
    done_count = 0;
    cycles     = 0;
    resample_start = 1'b1;
    step();
    resample_start = 1'b0;
    while (done_count == 0 || busy) begin
      step();
      cycles++;
      sum_ready = stall ? ($urandom_range(0, 3) != 0) : 1'b1;
      if (cycles > RUN_LIMIT) begin
        report($sformatf("case %0d: no resample_done after %0d cycles", number, RUN_LIMIT));
        break;
      end
      if (tone_read_valid && tone_read_address >= 8'(TONES))
        report($sformatf("case %0d: tone read of word %0d", number, tone_read_address));
      if (sum_valid && sum_ready) begin
        if (taken >= SUMS) begin
          report($sformatf("case %0d: sum after the last pass", number));
        end else begin
          if (taken % BINS == 0)
            pass_start[taken / BINS] = cycles;
          wanted = zero ? 48'd0 : expected[taken];
          seen   = {sum_im, sum_re};
          if (sum_half !== 1'((taken / BINS) >> 1) || sum_antenna !== 1'((taken / BINS) & 1) ||
              sum_bin !== 10'(taken % BINS))
            report($sformatf("case %0d: sum %0d tagged half %0d antenna %0d bin %0d", number, taken,
                             sum_half, sum_antenna, sum_bin));
          else if (seen !== wanted)
            report($sformatf("case %0d: half %0d antenna %0d bin %0d is (%0d, %0d), expected (%0d, %0d)",
                             number, sum_half, sum_antenna, sum_bin,
                             $signed(seen[23:0]), $signed(seen[47:24]),
                             $signed(wanted[23:0]), $signed(wanted[47:24])));
        end
        taken++;
      end
      if (resample_done) begin
        done_count++;
        if (taken != SUMS)
          report($sformatf("case %0d: resample_done after %0d sums", number, taken));
      end
      if (!busy && done_count == 0)
        report($sformatf("case %0d: busy fell before resample_done", number));
      if (stop_after > 0 && taken >= stop_after) begin
        apply_reset();
        if (sum_valid || busy)
          report($sformatf("case %0d: still active after a reset", number));
        return;
      end
    end
    sum_ready = 1'b1;
    if (done_count != 1)
      report($sformatf("case %0d: %0d resample_done pulses", number, done_count));
    repeat (20) begin
      step();
      if (sum_valid || tone_read_valid || resample_done)
        report($sformatf("case %0d: activity after resample_done", number));
    end
    if (!stall && taken == SUMS)
      $display("resampler: case %0d passes start at cycles %0d %0d %0d %0d, done at %0d",
               number, pass_start[0], pass_start[1], pass_start[2], pass_start[3], cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int cases;
    int passed;
    int failed;
    int cycles;
    int errors_before;
    int worst;

    reset                = 1'b1;
    kernel_write         = 1'b0;
    kernel_write_address = 6'd0;
    kernel_write_data    = 24'd0;
    kernel_copy          = 1'b0;
    kernel_read_address  = 6'd0;
    resample_start       = 1'b0;
    sum_ready            = 1'b1;
    tone_write_valid     = 1'b0;
    tone_write_address   = 8'd0;
    tone0_write_data     = 128'd0;
    tone1_write_data     = 128'd0;
    cell0_id             = 9'd0;
    cell1_id             = 9'd0;
    rot_step             = 16'd0;
    freq_offset          = 5'd0;
    lte_symbol4          = 1'b0;
    pilot_bits           = 800'd0;
    errors               = 0;
    passed               = 0;
    failed               = 0;
    worst                = 0;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "resampler: no +vectors=FOLDER");
    $readmemh({folder, "/cases.hex"}, case_count);
    if ($isunknown(case_count[0]) || case_count[0] == 0)
      $fatal(1, "resampler: no cases in %s", folder);
    cases = int'(case_count[0]);
    repeat (4) step();
    reset = 1'b0;
    step();

    // Reset state of the table, then a run cut short by a reset, then a
    // run on the cleared active copy, which must give zero sums.
    errors_before = errors;
    check_kernel(24'd0, 1'b1);
    load_case(0);
    write_tones();
    write_kernel(24'd0);
    copy_kernel();
    run_case(0, 1'b1, 1'b0, 900, cycles);
    check_kernel(24'd0, 1'b1);
    run_case(0, 1'b0, 1'b1, 0, cycles);
    if (errors == errors_before) passed++; else failed++;
    $display("resampler: reset sequence %s", errors == errors_before ? "passed" : "FAILED");

    // Every case, once with a free sum stream and once stalled. The pending
    // copy is overwritten after the copy, which the sums must not see.
    for (int number = 0; number < cases; number++) begin
      errors_before = errors;
      load_case(number);
      write_tones();
      write_kernel(24'd0);
      copy_kernel();
      write_kernel(24'hffffff);
      run_case(number, 1'b0, 1'b0, 0, cycles);
      if (cycles > worst) worst = cycles;
      run_case(number, 1'b1, 1'b0, 0, cycles);
      check_kernel(24'hffffff, 1'b0);
      if (errors == errors_before) passed++; else failed++;
      $display("resampler: case %0d %s", number, errors == errors_before ? "passed" : "FAILED");
    end

    $display("resampler: %0d lanes, at most %0d cycles for the four passes", LANES, worst);
    $display("resampler: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "resampler: FAIL");
    $finish;
  end

endmodule
