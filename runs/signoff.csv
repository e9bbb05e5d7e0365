name,figure,value
naseberry_liq,bench_healthy_response_pct,50.2
naseberry_liq,bench_inbound_gbps,272.05
naseberry_liq,bench_mesh_share_healthy_pct,74.2
naseberry_liq,bench_outbound_gbps,272.05
naseberry_liq,bench_quarantine_cycles,2058
naseberry_liq,bench_uncontended_latency_cycles,7
naseberry_liq,cell_area_um2,27418.8
naseberry_liq,core_area_um2,59639.7
naseberry_liq,die_area_um2,61826.9
naseberry_liq,excepted_endpoints,644
naseberry_liq,exceptions,10
naseberry_liq,hold_slack_ns,-0.089721
naseberry_liq,max_delays_ns,14.941
naseberry_liq,period_ns,0.941
naseberry_liq,power_mw,92.6993
naseberry_liq,setup_slack_ns,-0.397838
naseberry_liq,synth_cells,146620
naseberry_liq,timed_endpoints,140842
naseberry_liq,wire_length_um,2.6819e+06
