// ============================================================================
// gate_check.sv
// Clock gate checks bound into the top level
// ============================================================================

`timescale 1ns / 1ps

package gate_totals;

  localparam int DATAPATH = 0;
  localparam int MACRO    = 1;

  int passed;
  int failed;
  int open_cycles   [2];
  int closed_cycles [2];
  int reset_cycles  [2];
  int gates         [2];

endpackage

// ============================================================================
// One gate
// ============================================================================
// The gate must pass exactly one rising edge in every cycle whose enable is
// high and none in any other. The datapath gate's enable is busy or reset.
// A macro gate's enable is the request registered with reset low, which the
// checker registers on its own.

module gate_check #(
  parameter int KIND = gate_totals::DATAPATH
) (
  input wire clk,
  input wire reset,
  input wire request,
  input wire scan_en,
  input wire gated_clock
);

  import gate_totals::*;

  localparam int ERROR_LIMIT = 4;

  logic registered_request;
  logic checked_enable;
  logic checked_reset;
  int   edges;
  int   cycle;

  initial begin
    edges          = 0;
    cycle          = 0;
    checked_enable = 1'bx;
    gates[KIND]    = gates[KIND] + 1;
  end

  always @(posedge clk) begin
    registered_request <= reset ? 1'b0 : request;
    cycle = cycle + 1;
  end

  always @(posedge gated_clock)
    edges = edges + 1;

  // Busy, reset and the registered request change only at rising edges, so
  // the value at the falling edge is the one the gate latches for the next.
  always @(negedge clk) begin
    if (!$isunknown(checked_enable)) begin
      if (edges == int'(checked_enable)) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed <= ERROR_LIMIT)
          $display("ERROR %m: %0d gated edges with enable %b, reset %b at cycle %0d", edges,
                   checked_enable, checked_reset, cycle);
      end
      if (checked_enable)
        open_cycles[KIND] = open_cycles[KIND] + 1;
      else
        closed_cycles[KIND] = closed_cycles[KIND] + 1;
      if (checked_reset)
        reset_cycles[KIND] = reset_cycles[KIND] + 1;
    end

    checked_enable = (KIND == MACRO ? registered_request : request | reset) | scan_en;
    checked_reset  = reset;
    edges          = 0;
  end

endmodule

// ============================================================================
// Totals
// ============================================================================
// Every kind of gate must have been seen both open and closed, or the run
// counts as failed.

module gate_report;

  import gate_totals::*;

  final begin
    $display("gate_check: datapath gate, %0d busy or reset cycles (%0d in reset), %0d idle cycles",
             open_cycles[DATAPATH], reset_cycles[DATAPATH], closed_cycles[DATAPATH]);
    $display("gate_check: %0d macro gates, %0d request cycles, %0d closed cycles",
             gates[MACRO], open_cycles[MACRO], closed_cycles[MACRO]);
    foreach (gates[kind])
      if (gates[kind] == 0 || open_cycles[kind] == 0 || closed_cycles[kind] == 0)
        failed = failed + 1;
    if (reset_cycles[DATAPATH] == 0)
      failed = failed + 1;
    if (failed != 0)
      $error("gate_check failed");
    $display("gate_check: %0d passed, %0d failed", passed, failed);
  end

endmodule

bind cic_resampler gate_check #(.KIND(gate_totals::DATAPATH)) u_datapath_gate_check (
  .clk         (clk),
  .reset       (reset),
  .request     (busy),
  .scan_en     (scan_en),
  .gated_clock (datapath_clock)
);

bind cic_sram_256x128 gate_check #(.KIND(gate_totals::MACRO)) u_macro_gate_check (
  .clk         (clk),
  .reset       (reset),
  .request     (request_valid),
  .scan_en     (scan_en),
  .gated_clock (u_macro.clk)
);

bind cic_sram_64x256 gate_check #(.KIND(gate_totals::MACRO)) u_macro_gate_check (
  .clk         (clk),
  .reset       (reset),
  .request     (request_valid),
  .scan_en     (scan_en),
  .gated_clock (u_macro.clk)
);

bind charoite_cic_tb gate_report u_gate_report ();
