// ============================================================================
// grant_count.sv
// Ring grant refusals and tone RAM gaps of a bench run
// ============================================================================

`timescale 1ns / 1ps

module grant_count (
  input wire        core_clk,
  input wire        drain_read_valid,
  input wire        drain_read_grant,
  input wire        drain_first,
  input wire        cancel_read_valid,
  input wire        cancel_read_grant,
  input wire        write_valid,
  input wire        write_grant,
  input wire        tone_write_valid,
  input wire        tone_read_valid,
  input wire        sum_take,
  input wire [1:0]  sum_position
);

  int cycle;
  int drain_refused, drain_first_refused, drain_wait, drain_longest;
  int cancel_refused, cancel_wait, cancel_longest;
  int write_refused, write_wait, write_longest;
  int last_response, first_read_gap = -1, passes;
  bit response_seen;
  int second_sum, word_spread_least = -1, word_spread_most = -1;

  // Refusals and the longest run of refused cycles of each requester
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (drain_read_valid && !drain_read_grant) begin
      drain_refused++;
      drain_wait++;
      drain_longest = drain_wait > drain_longest ? drain_wait : drain_longest;
      if (drain_first) drain_first_refused++;
    end else drain_wait = 0;

    if (cancel_read_valid && !cancel_read_grant) begin
      cancel_refused++;
      cancel_wait++;
      cancel_longest = cancel_wait > cancel_longest ? cancel_wait : cancel_longest;
    end else cancel_wait = 0;

    if (write_valid && !write_grant) begin
      write_refused++;
      write_wait++;
      write_longest = write_wait > write_longest ? write_wait : write_longest;
    end else write_wait = 0;
  end

  // Cycles from the last response write to the resampler's first tone read
  always @(posedge core_clk) begin
    if (tone_write_valid) begin
      last_response = cycle;
      response_seen = 1;
    end
    if (tone_read_valid && response_seen) begin
      response_seen = 0;
      passes++;
      if (first_read_gap < 0 || cycle - last_response < first_read_gap) first_read_gap = cycle - last_response;
    end
  end

  // Cycles from the sum of a word's second bin to that of its fourth
  always @(posedge core_clk) begin
    if (sum_take && sum_position == 2'd1) second_sum = cycle;
    if (sum_take && sum_position == 2'd3) begin
      if (word_spread_least < 0 || cycle - second_sum < word_spread_least) word_spread_least = cycle - second_sum;
      if (cycle - second_sum > word_spread_most) word_spread_most = cycle - second_sum;
    end
  end

  final begin
    $display("grant_count: drain refused %0d (first read of a symbol %0d, longest wait %0d)", drain_refused,
             drain_first_refused, drain_longest);
    $display("grant_count: canceller read refused %0d (longest wait %0d)", cancel_refused, cancel_longest);
    $display("grant_count: input writer refused %0d (longest wait %0d)", write_refused, write_longest);
    $display("grant_count: first tone read %0d cycles after the last response write, %0d responses", first_read_gap,
             passes);
    $display("grant_count: sums of bins 1 and 3 of a word %0d to %0d cycles apart", word_spread_least,
             word_spread_most);
  end

endmodule

bind charoite_cic_tb grant_count u_grant_count (
  .core_clk          (core_clk),
  .drain_read_valid  (dut.drain_read_valid),
  .drain_read_grant  (dut.drain_read_grant),
  .drain_first       (dut.u_stream_out.read_index == 0),
  .cancel_read_valid (dut.cancel_read_valid),
  .cancel_read_grant (dut.cancel_read_grant),
  .write_valid       (dut.write_valid),
  .write_grant       (dut.write_grant),
  .tone_write_valid  (dut.tone_write_valid),
  .tone_read_valid   (dut.tone_read_valid),
  .sum_take          (dut.sum_valid & dut.sum_ready),
  .sum_position      (dut.sum_bin[1:0])
);
