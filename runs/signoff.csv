name,figure,value
naseberry_liq,bench_healthy_response_header_only_pct,50.2
naseberry_liq,bench_healthy_response_pct,50.2
naseberry_liq,bench_inbound_gbps,272.05
naseberry_liq,bench_mesh_share_healthy_pct,53.8
naseberry_liq,bench_outbound_gbps,272.05
naseberry_liq,bench_quarantine_cycles,2058
naseberry_liq,bench_quarantine_header_only_cycles,2057
naseberry_liq,bench_snoop_stream_inbound_flits_per_cycle,1
naseberry_liq,bench_snoop_stream_outbound_flits_per_cycle,1
naseberry_liq,bench_uncontended_latency_cycles,7
naseberry_liq,cell_area_um2,27993.6
naseberry_liq,core_area_um2,55451.6
naseberry_liq,die_area_um2,57233.8
naseberry_liq,excepted_endpoints,71652
naseberry_liq,exceptions,9
naseberry_liq,hold_slack_ns,0.003029
naseberry_liq,max_delays_ns,14.941
naseberry_liq,period_ns,0.941
naseberry_liq,power_mw,93.5922
naseberry_liq,setup_slack_ns,0.010157
naseberry_liq,synth_cells,156845
naseberry_liq,timed_endpoints,180268
naseberry_liq,wire_length_um,1.67644e+06
