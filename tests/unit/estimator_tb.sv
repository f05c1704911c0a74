// ============================================================================
// estimator_tb.sv
// Unit testbench of the estimator and the CRS generator
// ============================================================================

`timescale 1ns / 1ps

module estimator_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BINS         = 612;
  localparam int PAIR_BINS    = 2 * BINS;
  localparam int WAIT_LIMIT   = 40000;
  localparam int PILOT_LIMIT  = 600;
  localparam int ERROR_LIMIT  = 8;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         clk = 1'b0;
  logic         reset;
  logic         scan_en = 1'b0;

  logic [1:0]   cell_enable;
  logic [8:0]   cell0_id;
  logic [8:0]   cell1_id;
  logic [15:0]  tap_step;
  logic [15:0]  rot_step;
  logic [4:0]   freq_offset;
  logic [2:0]   avg_shift;
  logic [4:0]   slot;

  logic [799:0] pilot_bits;
  logic         pilots_ready;

  logic         pair_start;
  logic         pair_lte_symbol4;
  logic         pair_first_average;
  logic         pair_abort;

  logic         bin_valid;
  logic         bin_half;
  logic [9:0]   bin_index;
  logic [63:0]  bin_data;
  logic         bin_ready;

  logic         response_start;
  logic         response_done;
  logic         busy;

  logic         tone_write_valid;
  logic         tone_write_antenna;
  logic [7:0]   tone_write_address;
  logic [127:0] tone_write_data;

  logic         dp_request_valid;
  logic         dp_request_write;
  logic [5:0]   dp_request_address;
  logic [255:0] dp_request_data;
  logic [255:0] dp_read_data;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  cic_crs_gen u_crs_gen (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (pair_start),
    .cell0_id     (cell0_id),
    .cell1_id     (cell1_id),
    .slot         (slot),
    .lte_symbol4  (pair_lte_symbol4),
    .pilots_ready (pilots_ready),
    .pilot_bits   (pilot_bits)
  );

  cic_estimator u_estimator (
    .clk                (clk),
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
    .busy               (busy),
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

  cic_sram_64x256 u_delay_profile (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (dp_request_valid),
    .request_write   (dp_request_write),
    .request_address (dp_request_address),
    .write_data      (dp_request_data),
    .read_data       (dp_read_data)
  );

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [127:0] tone_memory [2][256];
  int           tone_count  [2][256];
  logic         response_window = 1'b0;
  int           errors = 0;

  always @(posedge clk) begin
    if (tone_write_valid) begin
      tone_memory[tone_write_antenna][tone_write_address] <= tone_write_data;
      tone_count[tone_write_antenna][tone_write_address]  <= tone_count[tone_write_antenna][tone_write_address] + 1;
      if (!response_window)
        report("tone write outside the response phase");
    end
    if (dp_request_valid && !busy)
      report("delay-profile request while idle");
  end

  function automatic void report(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string        folder;
  logic [31:0]  pair_count [1];
  logic [31:0]  settings   [11];
  logic [63:0]  bin_words  [PAIR_BINS];
  logic [799:0] pilots     [1];
  logic [127:0] tones      [400];
  logic [255:0] profile    [64];

  // A missing file would leave the previous pair's values in place.
  function automatic string vector_file(string name);
    int handle = $fopen(name, "r");
    if (handle == 0)
      $fatal(1, "estimator: cannot read %s", name);
    $fclose(handle);
    return name;
  endfunction

  task automatic load_pair(int number);
    string path = $sformatf("%s/pair%0d", folder, number);
    $readmemh(vector_file({path, "/settings.hex"}), settings);
    $readmemh(vector_file({path, "/bins.hex"}), bin_words);
    $readmemh(vector_file({path, "/pilots.hex"}), pilots);
    $readmemh(vector_file({path, "/tones.hex"}), tones);
    $readmemh(vector_file({path, "/delay_profile.hex"}), profile);
  endtask

  // ==========================================================================
  // One pair
  // ==========================================================================

  task automatic run_pair(int number);
    int first_errors = errors;
    int abort_after;
    int cycles;
    int pilot_cycles;
    int correlation_cycles;
    int response_cycles;

    load_pair(number);
    abort_after = settings[10];

    for (int a = 0; a < 2; a++)
      for (int m = 0; m < 256; m++)
        tone_count[a][m] = 0;

    // Settings and start
    @(negedge clk);
    cell_enable        = settings[0][1:0];
    cell0_id           = settings[1][8:0];
    cell1_id           = settings[2][8:0];
    tap_step           = settings[3][15:0];
    rot_step           = settings[4][15:0];
    freq_offset        = settings[5][4:0];
    avg_shift          = settings[6][2:0];
    slot               = settings[7][4:0];
    pair_lte_symbol4   = settings[8][0];
    pair_first_average = settings[9][0];
    pair_start         = 1'b1;
    @(negedge clk);
    pair_start         = 1'b0;
    pair_first_average = 1'b0;

    // Pilots
    cycles = 0;
    while (!pilots_ready) begin
      @(negedge clk);
      cycles++;
      if (cycles > PILOT_LIMIT) begin
        report("pilots not ready in time");
        break;
      end
    end
    pilot_cycles = cycles + 1;
    if (pilot_bits !== pilots[0])
      report($sformatf("pair %0d: pilot table differs", number));

    // Bins, with random gaps
    correlation_cycles = 0;
    for (int b = 0; b < PAIR_BINS; b++) begin
      if (abort_after != 0 && b == abort_after)
        break;
      if ($urandom_range(3) == 0) begin
        bin_valid = 1'b0;
        repeat ($urandom_range(2)) begin
          @(negedge clk);
          correlation_cycles++;
        end
      end
      bin_valid = 1'b1;
      bin_half  = (b >= BINS);
      bin_index = 10'(b % BINS);
      bin_data  = bin_words[b];
      cycles = 0;
      while (!bin_ready) begin
        @(negedge clk);
        correlation_cycles++;
        cycles++;
        if (cycles > WAIT_LIMIT) begin
          report("bin not taken");
          $fatal(1, "estimator: stopped");
        end
      end
      @(negedge clk);
      correlation_cycles++;
    end
    bin_valid = 1'b0;

    if (abort_after != 0) begin
      pair_abort = 1'b1;
      @(negedge clk);
      pair_abort = 1'b0;
      if (busy || bin_ready)
        report("still busy after the abort");
      repeat (200) @(negedge clk);
      for (int a = 0; a < 2; a++)
        for (int m = 0; m < 256; m++)
          if (tone_count[a][m] != 0)
            report("tone write after the abort");
      $display("pair %0d: aborted after %0d bins", number, abort_after);
      return;
    end

    // Responses, requested early or late
    repeat ($urandom_range(40)) @(negedge clk);
    if ($test$plusargs("dump"))
      $writememh($sformatf("%s/pair%0d/correlated.hex", folder, number), u_delay_profile.u_macro.memory);
    response_window = 1'b1;
    response_start  = 1'b1;
    @(negedge clk);
    response_start  = 1'b0;
    response_cycles = 1;
    while (!response_done) begin
      @(negedge clk);
      response_cycles++;
      if (response_cycles > WAIT_LIMIT) begin
        report("response phase did not end");
        $fatal(1, "estimator: stopped");
      end
    end
    @(negedge clk);
    response_window = 1'b0;
    if (busy)
      report("busy after response_done");

    // Tone words
    for (int a = 0; a < 2; a++) begin
      for (int m = 0; m < 200; m++) begin
        if (tone_count[a][m] != 1)
          report($sformatf("pair %0d: tone word %0d of antenna %0d written %0d times", number, m, a, tone_count[a][m]));
        else if (tone_memory[a][m] !== tones[200 * a + m])
          report($sformatf("pair %0d: antenna %0d tone %0d is %h, expected %h",
                           number, a, m, tone_memory[a][m], tones[200 * a + m]));
      end
    end

    // Delay-profile words
    if ($test$plusargs("dump"))
      $writememh($sformatf("%s/pair%0d/averaged.hex", folder, number), u_delay_profile.u_macro.memory);
    for (int w = 0; w < 64; w++)
      if (u_delay_profile.u_macro.memory[w] !== profile[w])
        report($sformatf("pair %0d: delay-profile word %0d is %h, expected %h",
                         number, w, u_delay_profile.u_macro.memory[w], profile[w]));

    $display("pair %0d: pilots in %0d cycles, %0d correlation cycles, %0d response cycles, %0d errors",
             number, pilot_cycles, correlation_cycles, response_cycles, errors - first_errors);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int seed;
    int passed;
    int failed;
    int errors_before;

    passed = 0;
    failed = 0;

    if (!$value$plusargs("vectors=%s", folder))
      $fatal(1, "estimator: no +vectors=FOLDER");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    reset              = 1'b1;
    pair_start         = 1'b0;
    pair_abort         = 1'b0;
    pair_lte_symbol4   = 1'b0;
    pair_first_average = 1'b0;
    bin_valid          = 1'b0;
    bin_half           = 1'b0;
    bin_index          = 10'd0;
    bin_data           = 64'd0;
    response_start     = 1'b0;
    cell_enable        = 2'd0;
    cell0_id           = 9'd0;
    cell1_id           = 9'd0;
    tap_step           = 16'd0;
    rot_step           = 16'd0;
    freq_offset        = 5'd0;
    avg_shift          = 3'd0;
    slot               = 5'd0;

    // Garbage in the delay profile, which a pair must never read before it writes
    for (int w = 0; w < 64; w++)
      u_delay_profile.u_macro.memory[w] = {8{$urandom()}};

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    $readmemh(vector_file({folder, "/pairs.hex"}), pair_count);
    if ($isunknown(pair_count[0]) || pair_count[0] == 0)
      $fatal(1, "estimator: no pairs in %s", folder);
    for (int p = 0; p < pair_count[0]; p++) begin
      errors_before = errors;
      run_pair(p);
      if (errors == errors_before)
        passed++;
      else
        failed++;
      repeat ($urandom_range(20)) @(negedge clk);
    end

    $display("estimator: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "estimator: FAIL");
    $finish;
  end

endmodule
