name,figure,value
charoite_cic,bench_cycles,441586
charoite_cic,bench_pair_drain_cycles,27618
charoite_cic,cell_area_um2,10843.1
charoite_cic,core_area_um2,35530.4
charoite_cic,die_area_um2,36474.3
charoite_cic,excepted_endpoints,0
charoite_cic,exceptions,1
charoite_cic,hold_slack_ns,0.007358
charoite_cic,period_ns,1
charoite_cic,power_mw,42.0019
charoite_cic,setup_slack_ns,0.032502
charoite_cic,synth_cells,59106
charoite_cic,timed_endpoints,73494
charoite_cic,wire_length_um,487576
charoite_cic_1200,bench_cycles,441595
charoite_cic_1200,bench_pair_drain_cycles,27618
charoite_cic_1200,cell_area_um2,11514.2
charoite_cic_1200,core_area_um2,35530.4
charoite_cic_1200,die_area_um2,36474.3
charoite_cic_1200,excepted_endpoints,0
charoite_cic_1200,exceptions,1
charoite_cic_1200,hold_slack_ns,0.007659
charoite_cic_1200,period_ns,0.833
charoite_cic_1200,power_mw,51.426
charoite_cic_1200,setup_slack_ns,0.045305
charoite_cic_1200,synth_cells,65153
charoite_cic_1200,timed_endpoints,73504
charoite_cic_1200,wire_length_um,531452
charoite_cic_compact,bench_cycles,441595
charoite_cic_compact,bench_pair_drain_cycles,27618
charoite_cic_compact,cell_area_um2,11040.4
charoite_cic_compact,core_area_um2,29401.4
charoite_cic_compact,die_area_um2,30264.6
charoite_cic_compact,excepted_endpoints,0
charoite_cic_compact,exceptions,1
charoite_cic_compact,hold_slack_ns,0.010392
charoite_cic_compact,period_ns,1
charoite_cic_compact,power_mw,22.5727
charoite_cic_compact,setup_slack_ns,0.05326
charoite_cic_compact,synth_cells,61156
charoite_cic_compact,timed_endpoints,73558
charoite_cic_compact,wire_length_um,472523
charoite_cic_eco1,bench_cycles,441595
charoite_cic_eco1,bench_pair_drain_cycles,27618
charoite_cic_eco1,cell_area_um2,10879.4
charoite_cic_eco1,core_area_um2,35530.4
charoite_cic_eco1,die_area_um2,36474.3
charoite_cic_eco1,excepted_endpoints,0
charoite_cic_eco1,exceptions,1
charoite_cic_eco1,hold_slack_ns,0.007403
charoite_cic_eco1,period_ns,1
charoite_cic_eco1,power_mw,42.0098
charoite_cic_eco1,setup_slack_ns,0.032503
charoite_cic_eco1,synth_cells,59259
charoite_cic_eco1,timed_endpoints,73504
charoite_cic_eco1,wire_length_um,492183
charoite_cic_eco2,bench_cycles,441595
charoite_cic_eco2,bench_pair_drain_cycles,27618
charoite_cic_eco2,cell_area_um2,10996.1
charoite_cic_eco2,core_area_um2,35530.4
charoite_cic_eco2,die_area_um2,36474.3
charoite_cic_eco2,excepted_endpoints,0
charoite_cic_eco2,exceptions,1
charoite_cic_eco2,hold_slack_ns,0.00907
charoite_cic_eco2,period_ns,1
charoite_cic_eco2,power_mw,22.5892
charoite_cic_eco2,setup_slack_ns,0.041508
charoite_cic_eco2,synth_cells,61156
charoite_cic_eco2,timed_endpoints,73540
charoite_cic_eco2,wire_length_um,499726
charoite_cic_ew,bench_cycles,441595
charoite_cic_ew,bench_pair_drain_cycles,27618
charoite_cic_ew,cell_area_um2,11421.2
charoite_cic_ew,core_area_um2,30051.1
charoite_cic_ew,die_area_um2,30851.3
charoite_cic_ew,excepted_endpoints,0
charoite_cic_ew,exceptions,1
charoite_cic_ew,hold_slack_ns,0.007909
charoite_cic_ew,period_ns,1
charoite_cic_ew,power_mw,21.8035
charoite_cic_ew,setup_slack_ns,0.038429
charoite_cic_ew,synth_cells,61150
charoite_cic_ew,timed_endpoints,77748
charoite_cic_ew,wire_length_um,458358
charoite_cic_fix,bench_cycles,441595
charoite_cic_fix,bench_pair_drain_cycles,27618
charoite_cic_fix,cell_area_um2,11525.2
charoite_cic_fix,core_area_um2,30051.1
charoite_cic_fix,die_area_um2,30851.3
charoite_cic_fix,excepted_endpoints,0
charoite_cic_fix,exceptions,1
charoite_cic_fix,hold_slack_ns,0.008058
charoite_cic_fix,period_ns,1
charoite_cic_fix,power_mw,21.9628
charoite_cic_fix,setup_slack_ns,0.051811
charoite_cic_fix,synth_cells,62356
charoite_cic_fix,timed_endpoints,78248
charoite_cic_fix,wire_length_um,454814
charoite_cic_lp,bench_cycles,441595
charoite_cic_lp,bench_pair_drain_cycles,27618
charoite_cic_lp,cell_area_um2,10996.1
charoite_cic_lp,core_area_um2,35530.4
charoite_cic_lp,die_area_um2,36474.3
charoite_cic_lp,excepted_endpoints,0
charoite_cic_lp,exceptions,1
charoite_cic_lp,hold_slack_ns,0.00907
charoite_cic_lp,period_ns,1
charoite_cic_lp,power_mw,22.5874
charoite_cic_lp,setup_slack_ns,0.041508
charoite_cic_lp,synth_cells,59803
charoite_cic_lp,timed_endpoints,73528
charoite_cic_lp,wire_length_um,498127
charoite_cic_m256,bench_cycles,441595
charoite_cic_m256,bench_pair_drain_cycles,27618
charoite_cic_m256,cell_area_um2,11417.5
charoite_cic_m256,core_area_um2,29401.4
charoite_cic_m256,die_area_um2,30264.6
charoite_cic_m256,excepted_endpoints,0
charoite_cic_m256,exceptions,1
charoite_cic_m256,hold_slack_ns,0.005385
charoite_cic_m256,period_ns,1
charoite_cic_m256,power_mw,21.6698
charoite_cic_m256,setup_slack_ns,0.057848
charoite_cic_m256,synth_cells,61150
charoite_cic_m256,timed_endpoints,77748
charoite_cic_m256,wire_length_um,450912
