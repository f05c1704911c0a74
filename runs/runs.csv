run,rtl,stage_reached,core_clk_wns_ps,core_clk_tns_ps,axi_clk_wns_ps,hold_wns_ps,routing_demand_pct,short_gcell_edges,placement_faults,area_um2,cells,slvt_pct,record
placeholder-1,placeholder,placed,25.0,0.0,,,,,0,20059,77159,38.3,placeholder_bringup.rst
placeholder-2,placeholder,placed,-82.0,-37145.0,,,,,0,,80601,0.0,placeholder_bringup.rst
placeholder-3,placeholder,repair trial,0.0,0.0,,,,,,,80508,22.2,placeholder_bringup.rst
rtl-1,first complete RTL,placed,19.0,0.0,422.1,,103,1,0,20530,62874,3.5,rtl_first_placement.rst
rtl-regions,first complete RTL,placed,19.9,0.0,,,218,6292,0,,63784,2.9,unit_regions.rst
rtl-2,committed RTL,placed,20.0,0.0,405.8,-3.7,103,1,0,20519,62773,4.0,rtl_first_placement.rst
rtl-3,committed RTL,placed,21.8,0.0,395.9,-3.7,100,0,0,20526,62718,3.3,rtl_first_placement.rst
rtl-4,committed RTL,placed,18.9,0.0,430.3,5.4,104,1,0,20523,62754,3.1,rtl_first_placement.rst
rtl-5,committed RTL,placed,19.0,0.0,406.9,-15.6,111,0,0,20546,62923,3.6,synthesis_margin.rst
route-1,committed RTL,detailed route,11.1,0.0,219.0,10.2,,0,0,,66474,3.4,routing.rst
route-2,committed RTL,GDS,16.4,0.0,248.8,9.8,,0,0,20924,65963,0.2,routing.rst
