# ============================================================================
# func_1200.sdc
# Functional mode constraints of the 1,200 MHz grade
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name axi_clk  -period 1666 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# The clock pins may arrive 20 ps apart, so crossings carry 20 ps more.
set_clock_uncertainty -from core_clk -to axi_clk -setup 50
set_clock_uncertainty -from axi_clk -to core_clk -setup 50
set_clock_uncertainty -from core_clk -to axi_clk -hold  28
set_clock_uncertainty -from axi_clk -to core_clk -hold  28

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so the scan multiplexers pass D.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
# Each budget keeps release 1.0's share of its clock's period (40 % in and
# 45 % out on core_clk, half of axi_clk), rounded up to a whole ps.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge  [at_mean_arrival axi_clk]

# stream and core reset on core_clk
set stream_inputs  [get_ports {in_valid in_data[*] in_symbol[*] in_bin[*] out_ready core_rst_n}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_symbol[*] out_bin[*]}]
set_input_delay  {*}$core_edge -max 334 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 375 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

# AXI4-Lite, strobes and AXI reset on axi_clk
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready
                            strobe_frame strobe_slot axi_rst_n}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready
                            s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_edge -max 833  $axi_inputs
set_input_delay  {*}$axi_edge -min 0    $axi_inputs
set_output_delay {*}$axi_edge -max 833  $axi_outputs
set_output_delay {*}$axi_edge -min 0    $axi_outputs

# scan chains, each on the clock of its flops
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                  scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 334 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 375 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs
set_input_delay  {*}$axi_edge  -max 833  [get_ports {scan_in[15]}]
set_input_delay  {*}$axi_edge  -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$axi_edge  -max 833  [get_ports {scan_out[15]}]
set_output_delay {*}$axi_edge  -min 0    [get_ports {scan_out[15]}]
