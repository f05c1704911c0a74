run,rtl,stage_reached,wns_ps,tns_ps,hold_wns_ps,overflow_edges,drc_markers,area_um2,axi_clk_wns_ps,routing_demand_pct,placement_faults,cells,slvt_pct,record
placeholder-1,placeholder,placed,25.0,0.0,,,,20059,,,0,77159,38.3,placeholder_bringup.rst
placeholder-2,placeholder,placed,-82.0,-37145.0,,,,,,,0,80601,0.0,placeholder_bringup.rst
placeholder-3,placeholder,repair trial,0.0,0.0,,,,,,,,80508,22.2,placeholder_bringup.rst
rtl-1,first complete RTL,placed,19.0,0.0,,1,,20530,422.1,103,0,62874,3.5,rtl_first_placement.rst
rtl-regions,first complete RTL,placed,19.9,0.0,,6292,,,,218,0,63784,2.9,unit_regions.rst
rtl-2,committed RTL,placed,20.0,0.0,-3.7,1,,20519,405.8,103,0,62773,4.0,rtl_first_placement.rst
rtl-3,committed RTL,placed,21.8,0.0,-3.7,0,,20526,395.9,100,0,62718,3.3,rtl_first_placement.rst
rtl-4,committed RTL,placed,18.9,0.0,5.4,1,,20523,430.3,104,0,62754,3.1,rtl_first_placement.rst
rtl-5,committed RTL,placed,19.0,0.0,-15.6,0,,20546,406.9,111,0,62923,3.6,synthesis_margin.rst
route-1,committed RTL,detailed route,11.1,0.0,10.2,0,602,,219.0,,0,66474,3.4,routing.rst
route-2,committed RTL,GDS,16.4,0.0,9.8,0,0,20924,248.8,,0,65963,0.2,routing.rst
route-3-trial,committed RTL,GDS,11.7,0.0,10.1,0,0,,251.6,,0,66633,3.6,closure.rst
route-3,committed RTL,GDS,23.6,0.0,8.3,0,0,20969,244.7,,0,66502,0.0,closure.rst
signoff-1.0,committed RTL,GDS signed off,32.5,0.0,7.4,0,0,20969,,,0,66502,0.0,signoff_release.rst
eco1-trial,release 1.0 and ECO 1 patch,ECO routed,5.6,0.0,8.3,0,0,,244.4,,0,66867,0.0,eco1.rst
eco1,release 1.0 and ECO 1 patch,GDS,23.7,0.0,8.3,0,0,21005,244.4,,0,66867,0.0,eco1.rst
eco1-record,release 1.0 and ECO 1 patch,GDS judged,32.5,0.0,7.4,0,0,21005,,,0,66867,0.0,eco1.rst
eco1-signoff,release 1.0 and ECO 1 patch,GDS signed off,32.5,0.0,7.4,0,0,21005,,,0,66867,0.0,eco1.rst
eco1-record2,release 1.0 and ECO 1 patch,GDS signed off,32.5,0.0,7.4,0,0,21005,,,0,66867,0.0,eco1.rst
g1200-a1,release 1.1 RTL at 833 ps,GDS,38.3,0.0,7.4,0,0,21640,205.8,,0,72859,0.7,grade_1200.rst
g1200-record,release 1.1 RTL at 833 ps,GDS signed off,45.3,0.0,7.7,0,0,21640,,,0,72859,0.7,grade_1200.rst
g1200-signoff,release 1.1 RTL at 833 ps,GDS signed off,45.3,0.0,7.7,0,0,21640,,,0,72859,0.7,grade_1200.rst
g1200-release,release 1.1 RTL at 833 ps,GDS signed off,45.3,0.0,7.7,0,0,21640,,,0,72859,0.7,grade_1200.rst
lock-ports-1.0,release 1.0 layout with the AXI reset entry,timing group,32.5,0.0,7.4,,,,,,,66502,0.0,lock_ports.rst
lock-ports-1.2,release 1.2 layout with the AXI reset entry,timing group,45.3,0.0,7.7,,,,,,,72859,0.7,lock_ports.rst
lp-trial,release 1.1 RTL with the base's gates,global route,21.1,0.0,10.6,0,,20722,245.3,,0,,0.0,lp_base.rst
lp-a1,release 1.1 RTL with the base's gates,GDS,33.4,0.0,10.4,0,0,20735,263.0,,0,68020,0.0,lp_base.rst
lp-record,release 1.1 RTL with the base's gates,GDS signed off,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,lp_base.rst
lp-signoff,release 1.1 RTL with the base's gates,GDS signed off,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,lp_base.rst
lp-release,release 1.1 RTL with the base's gates,GDS signed off,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,lp_base.rst
eco2-t1,release 1.3 and ECO 2 patch,ECO routed,-127.6,-135.6,1.9,0,0,20735,263.0,,0,68020,0.0,eco2.rst
eco2-t2,release 1.3 and ECO 2 patch,ECO routed,33.4,0.0,10.4,0,0,20735,263.0,,0,68020,0.0,eco2.rst
eco2-t3,release 1.3 and ECO 2 patch,ECO routed,,,,0,0,20735,,,0,68020,0.0,eco2.rst
eco2-t4,release 1.3 and ECO 2 patch,GDS,33.4,0.0,10.4,0,0,20735,263.0,,0,68020,0.0,eco2.rst
eco2-first,release 1.3 and ECO 2 patch,GDS judged,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,eco2.rst
eco2-t5,release 1.3 and ECO 2 patch,GDS,33.4,0.0,10.4,0,0,20735,263.0,,0,68020,0.0,eco2.rst
eco2-clean1,release 1.3 and ECO 2 patch,GDS judged,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,eco2.rst
eco2-signoff,release 1.3 and ECO 2 patch,GDS signed off,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,eco2.rst
eco2-release,release 1.3 and ECO 2 patch,GDS signed off,41.5,0.0,9.1,0,0,20735,,,0,68020,0.0,eco2.rst
compact-trial-a,release 1.4 RTL in compact floorplan a,global route,32.1,0.0,11.5,0,,20781,254.5,,1,68177,3.2,compact.rst
compact-trial-b,release 1.4 RTL in compact floorplan b,global route,35.4,0.0,10.4,0,,20804,241.4,,1,69762,0.0,compact.rst
compact-trial-c,release 1.4 RTL in compact floorplan c,global route,31.2,0.0,10.3,0,,20800,213.0,,0,68757,0.3,compact.rst
compact-a1,release 1.4 RTL in compact floorplan a,GDS,46.4,0.0,8.5,0,0,20743,255.9,,0,68825,0.0,compact.rst
compact-first,release 1.4 RTL in compact floorplan a,GDS signed off but the record,53.3,0.0,10.4,0,0,20743,,,0,68825,0.0,compact.rst
compact-signoff,release 1.4 RTL in compact floorplan a,GDS signed off,53.3,0.0,10.4,0,0,20743,,,0,68825,0.0,compact.rst
compact-release,release 1.4 RTL in compact floorplan a,GDS signed off,53.3,0.0,10.4,0,0,20743,,,0,68825,0.0,compact.rst
m256-trial-a,release 1.5 RTL with the 256x256 patch in floorplan a,global route,36.7,0.0,10.2,0,,21073,227.1,,0,69171,0.0,m256.rst
m256-trial-b,release 1.5 RTL with the 256x256 patch in floorplan b,global route,33.7,0.0,10.4,0,,21105,243.0,,0,70284,0.0,m256.rst
m256-trial-c,release 1.5 RTL with the 256x256 patch in floorplan c,global route,33.0,0.0,10.4,0,,21016,221.5,,0,68749,0.0,m256.rst
m256-a1,release 1.5 RTL with the 256x256 patch in floorplan a,GDS,46.2,0.0,9.7,0,0,21456,224.9,,0,69171,0.3,m256.rst
m256-first,release 1.5 RTL with the 256x256 patch in floorplan a,GDS signed off but the frozen check,57.8,0.0,5.4,0,0,21456,,,0,69171,0.3,m256.rst
m256-signoff,release 1.5 RTL with the 256x256 patch in floorplan a,GDS signed off,57.8,0.0,5.4,0,0,21456,,,0,69171,0.3,m256.rst
m256-release,release 1.5 RTL with the 256x256 patch in floorplan a,GDS signed off,57.8,0.0,5.4,0,0,21456,,,0,69171,0.3,m256.rst
ew-trial-a,release 1.6 RTL in east-west floorplan a,global route,26.7,0.0,10.0,0,,21107,241.2,,0,68809,0.4,ew.rst
ew-trial-b,release 1.6 RTL in east-west floorplan b,global route,9.0,0.0,10.1,0,,20995,263.0,,0,69440,3.7,ew.rst
ew-trial-c,release 1.6 RTL in east-west floorplan c,global route,34.1,0.0,10.1,0,,21073,262.5,,0,68549,0.0,ew.rst
ew-a1,release 1.6 RTL in east-west floorplan a,GDS,28.2,0.0,8.4,0,0,21475,234.8,,0,68809,0.4,ew.rst
ew-c1,release 1.6 RTL in east-west floorplan c,GDS but the spare check,32.4,0.0,8.9,0,0,21444,260.3,,0,68549,0.0,ew.rst
ew-c2,release 1.6 RTL in east-west floorplan c with ring bank 1 moved west,GDS,13.8,0.0,9.1,0,0,21356,278.6,,0,68018,1.8,ew.rst
ew-pre,release 1.6 RTL in east-west floorplan a,GDS with the layout checks of sign-off passed,38.4,0.0,7.9,0,0,21475,,,0,68809,0.4,ew.rst
ew-signoff,release 1.6 RTL in east-west floorplan a,GDS signed off,38.4,0.0,7.9,0,0,21475,,,0,68809,0.4,ew.rst
ew-release,release 1.6 RTL in east-west floorplan a,GDS signed off,38.4,0.0,7.9,0,0,21475,,,0,68809,0.4,ew.rst
fix-a1,release 1.8 RTL in east-west floorplan a,GDS with the layout checks of sign-off passed,38.5,0.0,8.5,0,0,21579,,,0,70072,0.0,fix.rst
fix-eq,release 1.8 placed netlist against its RTL and its synthesized netlist,equivalence undecided against the RTL; proved against the synthesized netlist,,,,,,,,,,,,fix.rst
fix-ci,release 1.8 CI on a clean clone of 8460a57,placed with floorplan and early checks; CI passed in 727 s,,,,,,,,,0,,,fix.rst
fix-signoff,release 1.8 RTL in east-west floorplan a,GDS signed off,51.8,0.0,8.1,0,0,21579,,,0,70072,0.0,fix.rst
