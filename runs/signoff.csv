name,figure,value
shrew_sbc,bench_live_latency_max_cycles,11
shrew_sbc,bench_sustained_shots_per_kcycle,1000
shrew_sbc,cell_area_um2,769649
shrew_sbc,core_area_um2,5.85905e+06
shrew_sbc,die_area_um2,5.99975e+06
shrew_sbc,excepted_endpoints,24662
shrew_sbc,exceptions,9
shrew_sbc,hold_slack_ns,0.043515
shrew_sbc,max_delays_ns,62.195
shrew_sbc,period_ns,12.195
shrew_sbc,power_mw,161.126
shrew_sbc,setup_slack_ns,0.037126
shrew_sbc,synth_cells,52593
shrew_sbc,timed_endpoints,66865
shrew_sbc,wire_length_um,5.27927e+06
shrew_sbc-sliver,bench_live_latency_max_cycles,11
shrew_sbc-sliver,bench_sustained_shots_per_kcycle,1000
shrew_sbc-sliver,cell_area_um2,772587
shrew_sbc-sliver,core_area_um2,5.85905e+06
shrew_sbc-sliver,die_area_um2,5.99975e+06
shrew_sbc-sliver,eco_cells_added_or_moved,248
shrew_sbc-sliver,excepted_endpoints,24718
shrew_sbc-sliver,exceptions,9
shrew_sbc-sliver,hold_slack_ns,0.043467
shrew_sbc-sliver,max_delays_ns,62.195
shrew_sbc-sliver,period_ns,12.195
shrew_sbc-sliver,power_mw,161.465
shrew_sbc-sliver,setup_slack_ns,-2.71028
shrew_sbc-sliver,synth_cells,52838
shrew_sbc-sliver,timed_endpoints,66983
shrew_sbc-sliver,wire_length_um,5.34033e+06
