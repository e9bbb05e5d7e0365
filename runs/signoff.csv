name,figure,value
naseberry_liq,bench_healthy_response_header_only_pct,50.2
naseberry_liq,bench_healthy_response_pct,50.2
naseberry_liq,bench_inbound_gbps,272.05
naseberry_liq,bench_mesh_share_healthy_pct,54.6
naseberry_liq,bench_outbound_gbps,272.05
naseberry_liq,bench_quarantine_cycles,2058
naseberry_liq,bench_quarantine_header_only_cycles,2058
naseberry_liq,bench_uncontended_latency_cycles,7
naseberry_liq,cell_area_um2,27545.9
naseberry_liq,core_area_um2,55210.8
naseberry_liq,die_area_um2,57151.7
naseberry_liq,excepted_endpoints,644
naseberry_liq,exceptions,10
naseberry_liq,hold_slack_ns,-0.00057
naseberry_liq,max_delays_ns,14.941
naseberry_liq,period_ns,0.941
naseberry_liq,power_mw,90.2959
naseberry_liq,setup_slack_ns,0.024825
naseberry_liq,synth_cells,156535
naseberry_liq,timed_endpoints,144724
naseberry_liq,wire_length_um,1.68019e+06
