name,figure,value
beaumaris_vtx,bench_event_cycles,1400
beaumaris_vtx,bench_latency_cycles,900
beaumaris_vtx,bench_overruns,0
beaumaris_vtx,bench_turnaround_cycles,1117
beaumaris_vtx,cell_area_um2,691441
beaumaris_vtx,core_area_um2,2.48248e+06
beaumaris_vtx,die_area_um2,2.68822e+06
beaumaris_vtx,excepted_endpoints,328
beaumaris_vtx,exceptions,10
beaumaris_vtx,hold_slack_ns,0.040341
beaumaris_vtx,max_delays_ns,28.333
beaumaris_vtx,period_ns,8.333
beaumaris_vtx,power_mw,54.5344
beaumaris_vtx,setup_slack_ns,0.51017
beaumaris_vtx,synth_cells,35871
beaumaris_vtx,timed_endpoints,30859
beaumaris_vtx,wire_length_um,2.35368e+06
beaumaris_vtx6,bench_event_cycles,1400
beaumaris_vtx6,bench_latency_cycles,900
beaumaris_vtx6,bench_overruns,0
beaumaris_vtx6,bench_turnaround_cycles,1117
beaumaris_vtx6,cell_area_um2,760181
beaumaris_vtx6,core_area_um2,2.88201e+06
beaumaris_vtx6,die_area_um2,3.10338e+06
beaumaris_vtx6,excepted_endpoints,333
beaumaris_vtx6,exceptions,10
beaumaris_vtx6,hold_slack_ns,0.041215
beaumaris_vtx6,max_delays_ns,28.333
beaumaris_vtx6,period_ns,8.333
beaumaris_vtx6,power_mw,62.8431
beaumaris_vtx6,setup_slack_ns,0.05253
beaumaris_vtx6,synth_cells,39902
beaumaris_vtx6,timed_endpoints,33443
beaumaris_vtx6,wire_length_um,2.84641e+06
