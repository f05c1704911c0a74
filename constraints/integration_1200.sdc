# ============================================================================
# integration_1200.sdc
# Functional constraints of the 1,200 MHz grade for the chip
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 833  [get_ports core_clk]
create_clock -name axi_clk  -period 1666 [get_ports axi_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk axi_clk}]

# The chip must deliver the two clock pins within 20 ps of each other, so
# crossings carry 20 ps more.
set_clock_uncertainty -from core_clk -to axi_clk -setup 50
set_clock_uncertainty -from axi_clk -to core_clk -setup 50
set_clock_uncertainty -from core_clk -to axi_clk -hold  28
set_clock_uncertainty -from axi_clk -to core_clk -hold  28

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# No driving cell and no derate are set. The chip's own drivers take their
# place, and its derates apply to the block's arcs as to any cell.
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the clock's mean arrival at the registers. The clocks
# here are ideal, so that arrival is the clock edge itself. With propagated
# clocks the budgets move by the clock pin's latency, which the timing views
# give.

# stream and core reset on core_clk
set_input_delay  -clock core_clk -max 334 [get_ports {in_valid in_data[*] in_symbol[*] in_bin[*] out_ready core_rst_n}]
set_input_delay  -clock core_clk -min 0   [get_ports {in_valid in_data[*] in_symbol[*] in_bin[*] out_ready core_rst_n}]
set_output_delay -clock core_clk -max 375 [get_ports {in_ready out_valid out_data[*] out_symbol[*] out_bin[*]}]
set_output_delay -clock core_clk -min 0   [get_ports {in_ready out_valid out_data[*] out_symbol[*] out_bin[*]}]

# AXI4-Lite, strobes and AXI reset on axi_clk
set_input_delay -clock axi_clk -max 833  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready strobe_frame strobe_slot axi_rst_n}]
set_input_delay -clock axi_clk -min 0    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
    s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready strobe_frame strobe_slot axi_rst_n}]
set_output_delay -clock axi_clk -max 833  [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay -clock axi_clk -min 0    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
    s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# scan chains, bit 15 on axi_clk and the rest on core_clk
set_input_delay  -clock core_clk -max 334  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay  -clock core_clk -min 0    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock core_clk -max 375  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_output_delay -clock core_clk -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay  -clock axi_clk  -max 833  [get_ports {scan_in[15]}]
set_input_delay  -clock axi_clk  -min 0    [get_ports {scan_in[15]}]
set_output_delay -clock axi_clk  -max 833  [get_ports {scan_out[15]}]
set_output_delay -clock axi_clk  -min 0    [get_ports {scan_out[15]}]
