// ============================================================================
// ring_monitor.sv
// Ring refusals and flag sets of a directed run
// ============================================================================

`timescale 1ns / 1ps

// RING_TWO_BANKS selects the derivative's internal names (release 1.6).
module ring_monitor;

  wire       clk           = directed_tb.dut.core_clk;
  wire       reset         = directed_tb.dut.reset;
  wire       drain_valid   = directed_tb.dut.drain_read_valid;
  wire       drain_grant   = directed_tb.dut.drain_read_grant;
  wire       cancel_valid  = directed_tb.dut.cancel_read_valid;
  wire       cancel_grant  = directed_tb.dut.cancel_read_grant;
  wire       write_valid   = directed_tb.dut.write_valid;
  wire       write_grant   = directed_tb.dut.write_grant;
  wire       drain_start   = directed_tb.dut.drain_start;
  wire [8:0] read_index    = directed_tb.dut.u_stream_out.read_index;
  wire [2:0] entry_count   = directed_tb.dut.u_stream_out.entry_count;
  wire       output_pop    = directed_tb.dut.u_stream_out.pop;
  wire [2:0] count_next    = directed_tb.dut.u_stream_in.count_next;
  wire       in_ready      = directed_tb.dut.u_stream_in.in_ready;
  wire       saturated     = directed_tb.dut.u_regs.cancel_saturated;

  // Flags of the canceller's next read: last word, second half, antenna 1
`ifdef RING_TWO_BANKS
  wire [2:0] issue_flags = directed_tb.dut.u_canceller.issue_entry[156:154];
`else
  wire [1:0] issue       = directed_tb.dut.u_canceller.queue_issue;
  wire [2:0] issue_flags = directed_tb.dut.u_canceller.queue_entries[85 * issue + 82 +: 3];
`endif

  wire last_word = (issue_flags == 3'b111);

  // Signals are sampled at the falling edge after edge N. A request is
  // reported with edge N + 1, which takes it and whose trace line shows it,
  // and a change of state with edge N.
  function automatic string where(input int step);
    return $sformatf("pass %0d cycle %0d", directed_tb.pass_number, directed_tb.core_cycle + step);
  endfunction

  // --------------------------------------------------------------------------
  // Refusals
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    if (!reset) begin
      if (drain_valid && !drain_grant && read_index == 9'd0)
        $display("monitor: %s first read refused entries %0d out_valid %0d", where(1), entry_count,
                 directed_tb.dut.out_valid);
      if (cancel_valid && last_word)
        $display("monitor: %s last read %s", where(1), cancel_grant ? "granted" : "refused");
      if (write_valid && !write_grant)
        $display("monitor: %s writer refused queue %0d in_ready %0d", where(1), count_next, in_ready);
`ifdef RING_TWO_BANKS
      if (directed_tb.dut.u_canceller.ring_valid && directed_tb.dut.u_canceller.clip != 4'd0)
        $display("monitor: %s clip positions %b", where(0), directed_tb.dut.u_canceller.clip);
`endif
    end
  end

  reg saturated_before;

  always @(negedge clk) begin
    saturated_before <= saturated;
    if (!reset && saturated && !saturated_before)
      $display("monitor: %s flag set", where(0));
  end

`ifndef RING_TWO_BANKS
  // --------------------------------------------------------------------------
  // Release 1.6's drain pace, run beside release 1.5's reads
  // --------------------------------------------------------------------------
  // The derivative counts release 1.5's pair reads as if every one were
  // granted. A refused read lets this copy run ahead of the reads.
  reg       pace_busy;
  reg [8:0] pace_index;
  reg [2:0] pace_count;

  wire pace_step = pace_busy & (pace_count != 3'd4);

  always @(negedge clk) begin
    if (reset) begin
      pace_busy  <= 1'b0;
      pace_index <= 9'd0;
      pace_count <= 3'd0;
    end else begin
      if (drain_start) begin
        pace_busy  <= 1'b1;
        pace_index <= 9'd0;
      end else if (pace_step) begin
        pace_busy  <= (pace_index != 9'd305);
        pace_index <= pace_index + 9'd1;
      end
      pace_count <= pace_count + {2'd0, pace_step} - {2'd0, output_pop};
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (pace_step && drain_valid && !drain_grant)
        $display("monitor: %s pace ahead of read %0d", where(1), read_index);
    end
  end
`endif

endmodule
