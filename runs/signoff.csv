name,figure,value
beaumaris_vtx,bench_event_cycles,1400
beaumaris_vtx,bench_latency_cycles,900
beaumaris_vtx,bench_overruns,0
beaumaris_vtx,bench_turnaround_cycles,1117
beaumaris_vtx,cell_area_um2,723340
beaumaris_vtx,core_area_um2,2.48248e+06
beaumaris_vtx,die_area_um2,2.68822e+06
beaumaris_vtx,excepted_endpoints,334
beaumaris_vtx,exceptions,11
beaumaris_vtx,hold_slack_ns,0.048757
beaumaris_vtx,max_delays_ns,32.333
beaumaris_vtx,period_ns,8.333
beaumaris_vtx,power_mw,55.6839
beaumaris_vtx,setup_slack_ns,0.615933
beaumaris_vtx,synth_cells,36743
beaumaris_vtx,timed_endpoints,31416
beaumaris_vtx,wire_length_um,2.39799e+06
beaumaris_vtx6,bench_event_cycles,1400
beaumaris_vtx6,bench_latency_cycles,900
beaumaris_vtx6,bench_overruns,0
beaumaris_vtx6,bench_turnaround_cycles,1117
beaumaris_vtx6,cell_area_um2,799220
beaumaris_vtx6,core_area_um2,2.88201e+06
beaumaris_vtx6,die_area_um2,3.10338e+06
beaumaris_vtx6,excepted_endpoints,329
beaumaris_vtx6,exceptions,11
beaumaris_vtx6,hold_slack_ns,0.048479
beaumaris_vtx6,max_delays_ns,32.333
beaumaris_vtx6,period_ns,8.333
beaumaris_vtx6,power_mw,64.0415
beaumaris_vtx6,setup_slack_ns,0.260983
beaumaris_vtx6,synth_cells,40495
beaumaris_vtx6,timed_endpoints,33990
beaumaris_vtx6,wire_length_um,2.97035e+06
