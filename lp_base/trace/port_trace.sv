// ============================================================================
// port_trace.sv
// Port recorder bound into the top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module port_trace;

  // Ports of dut
  wire        core_clk      = charoite_cic_tb.dut.core_clk;
  wire        core_rst_n    = charoite_cic_tb.dut.core_rst_n;
  wire        axi_clk       = charoite_cic_tb.dut.axi_clk;
  wire        axi_rst_n     = charoite_cic_tb.dut.axi_rst_n;
  wire        in_valid      = charoite_cic_tb.dut.in_valid;
  wire        in_ready      = charoite_cic_tb.dut.in_ready;
  wire [63:0] in_data       = charoite_cic_tb.dut.in_data;
  wire [3:0]  in_symbol     = charoite_cic_tb.dut.in_symbol;
  wire [9:0]  in_bin        = charoite_cic_tb.dut.in_bin;
  wire        out_valid     = charoite_cic_tb.dut.out_valid;
  wire        out_ready     = charoite_cic_tb.dut.out_ready;
  wire [63:0] out_data      = charoite_cic_tb.dut.out_data;
  wire [3:0]  out_symbol    = charoite_cic_tb.dut.out_symbol;
  wire [9:0]  out_bin       = charoite_cic_tb.dut.out_bin;
  wire        s_axi_awvalid = charoite_cic_tb.dut.s_axi_awvalid;
  wire        s_axi_awready = charoite_cic_tb.dut.s_axi_awready;
  wire [11:0] s_axi_awaddr  = charoite_cic_tb.dut.s_axi_awaddr;
  wire        s_axi_wvalid  = charoite_cic_tb.dut.s_axi_wvalid;
  wire        s_axi_wready  = charoite_cic_tb.dut.s_axi_wready;
  wire [31:0] s_axi_wdata   = charoite_cic_tb.dut.s_axi_wdata;
  wire [3:0]  s_axi_wstrb   = charoite_cic_tb.dut.s_axi_wstrb;
  wire        s_axi_bvalid  = charoite_cic_tb.dut.s_axi_bvalid;
  wire        s_axi_bready  = charoite_cic_tb.dut.s_axi_bready;
  wire [1:0]  s_axi_bresp   = charoite_cic_tb.dut.s_axi_bresp;
  wire        s_axi_arvalid = charoite_cic_tb.dut.s_axi_arvalid;
  wire        s_axi_arready = charoite_cic_tb.dut.s_axi_arready;
  wire [11:0] s_axi_araddr  = charoite_cic_tb.dut.s_axi_araddr;
  wire        s_axi_rvalid  = charoite_cic_tb.dut.s_axi_rvalid;
  wire        s_axi_rready  = charoite_cic_tb.dut.s_axi_rready;
  wire [31:0] s_axi_rdata   = charoite_cic_tb.dut.s_axi_rdata;
  wire [1:0]  s_axi_rresp   = charoite_cic_tb.dut.s_axi_rresp;
  wire        strobe_frame  = charoite_cic_tb.dut.strobe_frame;
  wire        strobe_slot   = charoite_cic_tb.dut.strobe_slot;
  wire        scan_en       = charoite_cic_tb.dut.scan_en;
  wire [15:0] scan_in       = charoite_cic_tb.dut.scan_in;
  wire [15:0] scan_out      = charoite_cic_tb.dut.scan_out;

  real    period_ns;
  string  file_name;
  int     file;
  longint edge_number;

  // Sampling
  // The ports are read an eighth of a cycle before each rising edge of
  // core_clk. The bench drives its inputs an eighth of a cycle after the edge
  // and the resets at the falling edge, so every port has settled there.
  task automatic sample(input longint number);
    $fwrite(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h", number,
            core_clk, core_rst_n, axi_clk, axi_rst_n, in_valid, in_ready, in_data, in_symbol, in_bin,
            out_valid, out_ready, out_data, out_symbol, out_bin);
    $fwrite(file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
            s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata,
            s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready,
            s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);
    $fwrite(file, " %h %h %h %h %h\n", strobe_frame, strobe_slot, scan_en, scan_in, scan_out);
  endtask

  // Trace file
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("port_trace=%s", file_name))
      file_name = "ports.trace";
    file = $fopen(file_name, "w");
    if (file == 0) begin
      $display("port_trace: cannot open %s", file_name);
      $fatal(1);
    end
    $fdisplay(file, {"cycle core_clk core_rst_n axi_clk axi_rst_n in_valid in_ready in_data in_symbol in_bin",
                     " out_valid out_ready out_data out_symbol out_bin",
                     " s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb",
                     " s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr",
                     " s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp",
                     " strobe_frame strobe_slot scan_en scan_in scan_out"});
    edge_number = 0;
  end

  // Edges
  always @(posedge core_clk)
    edge_number = edge_number + 1;

  // The first rising edge comes half a cycle after the start.
  initial begin
    #(period_ns * 3.0 / 8.0);
    sample(1);
    forever begin
      @(posedge core_clk);
      #(period_ns * 7.0 / 8.0);
      sample(edge_number + 1);
    end
  end

  // Closing line, written only when the run ends through $finish
  final begin
    $fdisplay(file, "end %0d", edge_number);
    $fclose(file);
  end

endmodule

bind charoite_cic_tb port_trace u_port_trace ();
