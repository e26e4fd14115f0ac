name,figure,value
atka_enc,bench_decision_latency_cycles,10
atka_enc,bench_slice_interval_cycles,1024
atka_enc,cell_area_um2,11539.2
atka_enc,core_area_um2,40157.3
atka_enc,die_area_um2,42305.8
atka_enc,die_aspect_ratio,1.5
atka_enc,excepted_endpoints,0
atka_enc,exceptions,3
atka_enc,hold_slack_ns,0.008033
atka_enc,period_ns,1
atka_enc,power_mw,83.1955
atka_enc,setup_slack_ns,0.000248
atka_enc,synth_cells,80965
atka_enc,timed_endpoints,63876
atka_enc,wire_length_um,371521
atka_enc_eco1,bench_decision_latency_cycles,10
atka_enc_eco1,bench_slice_interval_cycles,1024
atka_enc_eco1,cell_area_um2,11554.4
atka_enc_eco1,core_area_um2,40157.3
atka_enc_eco1,die_area_um2,42305.8
atka_enc_eco1,die_aspect_ratio,1.5
atka_enc_eco1,excepted_endpoints,0
atka_enc_eco1,exceptions,3
atka_enc_eco1,hold_slack_ns,0.007918
atka_enc_eco1,period_ns,1
atka_enc_eco1,power_mw,83.2016
atka_enc_eco1,setup_slack_ns,0.006215
atka_enc_eco1,synth_cells,81009
atka_enc_eco1,timed_endpoints,63886
atka_enc_eco1,wire_length_um,373350
