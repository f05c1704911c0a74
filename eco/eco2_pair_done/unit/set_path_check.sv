// ============================================================================
// set_path_check.sv
// Pair-done set path assertions bound into the testbench
// ============================================================================

`timescale 1ns / 1ps

module set_path_check #(
  parameter int SETS        = 2,
  parameter int DEPTH       = 1 << 17,
  parameter int CASE_LIMIT  = 64,
  parameter int TAIL_LIMIT  = 1024,
  parameter int REPORTED    = 8
) (
  input wire       core_clk,
  input wire       core_rst_n,
  input wire       out_valid,
  input wire       out_ready,
  input wire [3:0] out_symbol,
  input wire [9:0] out_bin,
  input wire       tail_sent,
  input wire       pair_done,
  input int        output_set,
  input int        output_count
);

  localparam logic [9:0] LAST_BIN = 10'd611;

  // ==========================================================================
  // Cases and their cancelled pairs
  // ==========================================================================

  string       case_name   [CASE_LIMIT];
  int          case_lines  [CASE_LIMIT];
  logic [79:0] case_sum    [CASE_LIMIT];
  int          case_first  [CASE_LIMIT];
  int          case_tails  [CASE_LIMIT];
  int          tail_line   [TAIL_LIMIT];
  int          cases;
  int          tails;

  int          set_case    [SETS];
  bit          set_tail    [SETS][DEPTH];
  bit          identified;

  task automatic read_tails();
    string       path;
    string       name;
    int          file;
    int          fields;
    int          lines;
    logic [79:0] sum;
    int          count;
    int          line;

    if (!$value$plusargs("set_path_tails=%s", path))
      $fatal(1, "set_path_check: no +set_path_tails= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "set_path_check: cannot open %s", path);
    cases = 0;
    tails = 0;
    forever begin
      fields = $fscanf(file, "%s %d %h %d", name, lines, sum, count);
      if (fields == -1)
        break;
      if (fields != 4 || cases == CASE_LIMIT || count < 0 || tails + count > TAIL_LIMIT)
        $fatal(1, "set_path_check: %s is malformed after %0d cases", path, cases);
      case_name[cases]  = name;
      case_lines[cases] = lines;
      case_sum[cases]   = sum;
      case_first[cases] = tails;
      case_tails[cases] = count;
      for (int index = 0; index < count; index++) begin
        if ($fscanf(file, "%d", line) != 1 || line < 0 || line >= lines)
          $fatal(1, "set_path_check: bad line of case %s in %s", name, path);
        tail_line[tails] = line;
        tails++;
      end
      cases++;
    end
    $fclose(file);
    if (cases == 0)
      $fatal(1, "set_path_check: no case in %s", path);
  endtask

  // A set loaded from a case file is matched to its case by line count and
  // checksum. An empty set is unused or filled by the register run with
  // symbols that pass through, so it has no cancelled pair. A chained run
  // loads each case into set 0 just before its reset. The old marks are
  // therefore cleared and the sets matched again at every edge that samples
  // core_rst_n low after one that sampled it high. A core reset within a case
  // finds the same cases and leaves the marks as they were.
  task automatic identify_sets();
    logic [79:0] sum;
    int          lines;
    int          found;

    foreach (set_case[set]) begin
      if (set_case[set] >= 0)
        for (int index = 0; index < case_tails[set_case[set]]; index++)
          set_tail[set][tail_line[case_first[set_case[set]] + index]] = 1'b0;

      lines = charoite_cic_tb.expected_count[set];
      found = -1;
      if (lines > 0) begin
        sum = '0;
        for (int line = 0; line < lines; line++)
          sum = sum * 80'd31 + charoite_cic_tb.expected[set][line];
        for (int index = 0; index < cases && found < 0; index++)
          if (case_lines[index] == lines && case_sum[index] == sum)
            found = index;
        if (found < 0)
          report_failure($sformatf("set %0d (%0d lines) matches no case of the tail file", set, lines));
      end

      if (found >= 0)
        for (int index = 0; index < case_tails[found]; index++)
          set_tail[set][tail_line[case_first[found] + index]] = 1'b1;
      if (found >= 0 && (!identified || found != set_case[set]))
        $display("set_path_check: set %0d is case %s, %0d cancelled pairs, from core cycle %0d", set,
                 case_name[found], case_tails[found], charoite_cic_tb.core_cycle);
      else if (lines == 0 && (!identified || set_case[set] >= 0))
        $display("set_path_check: set %0d filled by the bench, no cancelled pair", set);
      set_case[set] = found;
    end
  endtask

  // ==========================================================================
  // Failures
  // ==========================================================================

  int failures;

  function automatic void report_failure(input string text);
    failures++;
    if (failures <= REPORTED)
      $display("ERROR set_path_check: %s at core cycle %0d", text, charoite_cic_tb.core_cycle);
  endfunction

  // ==========================================================================
  // Arming
  // ==========================================================================
  // pair_done and pair_sent start unknown. The checks start once the core
  // reset has been sampled at two edges, which clears pair_done.

  int reset_edges;
  bit armed;

  initial begin
    failures    = 0;
    reset_edges = 0;
    armed       = 1'b0;
    identified  = 1'b0;
    foreach (set_case[set])
      set_case[set] = -1;
    read_tails();
  end

  always @(posedge core_clk)
    if (core_rst_n !== 1'b1 && reset_edges < 2)
      reset_edges++;

  always @(negedge core_clk)
    if (reset_edges == 2)
      armed = 1'b1;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // Edge k completes the transfer. pair_done is updated at edge k + 1, and
  // edge k + 2 samples the updated value. A core reset sampled at edge k
  // resets the registers at edge k + 1 and takes the set's place.

  default clocking checked @(posedge core_clk); endclocking
  default disable iff (!armed);

  tail_is_last_bin: assert property (tail_sent |-> out_valid && out_ready && out_bin == LAST_BIN)
    else report_failure($sformatf("tail_sent with out_valid %b, out_ready %b, out_bin %0d",
                                  $sampled(out_valid), $sampled(out_ready), $sampled(out_bin)));

  set_after_tail: assert property (tail_sent && core_rst_n |-> ##2 pair_done === 1'b1)
    else report_failure("pair_done not set one cycle after tail_sent");

  rise_after_tail: assert property ($rose(pair_done) |-> $past(tail_sent && core_rst_n, 2))
    else report_failure("pair_done rose without tail_sent one cycle before its edge");

  clear_after_reset: assert property (!core_rst_n |-> ##2 pair_done === 1'b0)
    else report_failure("pair_done not clear one cycle after a core reset edge");

  known: assert property (!$isunknown({tail_sent, pair_done}))
    else report_failure("tail_sent or pair_done unknown");

  // ==========================================================================
  // Cancelled second halves and counts
  // ==========================================================================
  // The bench counts a transfer at the tick after its edge, so at the edge
  // output_count is the transfer's line in set output_set.

  int transfers;
  int last_bins;
  int tails_due;
  int tails_sent;
  int sets_from_clear;
  int sets_while_set;
  int cut_by_reset;
  int resets_while_set;

  logic [1:0] tail_history;
  logic [1:0] reset_history;
  logic       done_before;

  initial begin
    transfers        = 0;
    last_bins        = 0;
    tails_due        = 0;
    tails_sent       = 0;
    sets_from_clear  = 0;
    sets_while_set   = 0;
    cut_by_reset     = 0;
    resets_while_set = 0;
    tail_history     = 2'b00;
    reset_history    = 2'b11;
    done_before      = 1'b0;
  end

  always @(posedge core_clk) begin
    bit transfer;
    bit due;
    int set;
    int line;

    if (!identified || ($sampled(core_rst_n) !== 1'b1 && reset_history[0] === 1'b1)) begin
      identify_sets();
      identified = 1'b1;
    end

    if (armed) begin
      transfer = ($sampled(out_valid) === 1'b1) && ($sampled(out_ready) === 1'b1);
      set      = $sampled(output_set);
      line     = $sampled(output_count);
      due      = 1'b0;
      if (transfer) begin
        transfers++;
        if ($sampled(out_bin) == LAST_BIN)
          last_bins++;
        if (set < 0 || set >= SETS || line < 0 || line >= DEPTH)
          report_failure($sformatf("transfer counted as line %0d of set %0d", line, set));
        else
          due = set_tail[set][line];
        if (due)
          tails_due++;
      end
      if ($sampled(tail_sent) === 1'b1)
        tails_sent++;
      if (due && $sampled(tail_sent) !== 1'b1)
        report_failure($sformatf({"line %0d of set %0d (symbol %0d bin %0d), the last bin of a cancelled pair,",
                                  " left without tail_sent"}, line, set, $sampled(out_symbol), $sampled(out_bin)));
      if (!due && $sampled(tail_sent) === 1'b1)
        report_failure($sformatf({"tail_sent at line %0d of set %0d (symbol %0d bin %0d),",
                                  " not the last bin of a cancelled pair"}, line, set, $sampled(out_symbol),
                                 $sampled(out_bin)));

      if ($sampled(core_rst_n) !== 1'b1 && reset_history[0] === 1'b1 && $sampled(pair_done) === 1'b1)
        resets_while_set++;

      // Outcome of tail_sent two edges back
      if (tail_history[1] === 1'b1) begin
        if (reset_history[1] !== 1'b1)
          cut_by_reset++;
        else if (done_before === 1'b1)
          sets_while_set++;
        else
          sets_from_clear++;
      end
    end

    tail_history  = {tail_history[0], $sampled(tail_sent)};
    reset_history = {reset_history[0], $sampled(core_rst_n)};
    done_before   = $sampled(pair_done);
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final begin
    if (!armed)
      report_failure("no core reset seen, nothing checked");
    $display("set_path_check: %0d transfers, %0d of bin 611, %0d last bins of cancelled pairs, %0d tail_sent",
             transfers, last_bins, tails_due, tails_sent);
    $display("set_path_check: %0d sets from clear, %0d while set, %0d cut by a core reset, %0d resets of a set flag",
             sets_from_clear, sets_while_set, cut_by_reset, resets_while_set);
    $display("set_path_check: %0d failures", failures);
    if (failures != 0)
      $error("set_path_check failed");
    $display("set_path_check: %s", failures == 0 ? "PASS" : "FAIL");
  end

endmodule

bind charoite_cic_tb set_path_check u_set_path_check (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .out_valid    (out_valid),
  .out_ready    (out_ready),
  .out_symbol   (out_symbol),
  .out_bin      (out_bin),
  .tail_sent    (dut.u_stream_out.tail_sent),
  .pair_done    (dut.u_regs.pair_done),
  .output_set   (output_set),
  .output_count (output_count)
);
