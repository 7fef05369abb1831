name,figure,value
beaumaris_vtx,bench_event_cycles,1400
beaumaris_vtx,bench_latency_cycles,900
beaumaris_vtx,bench_overruns,0
beaumaris_vtx,bench_turnaround_cycles,1117
beaumaris_vtx,cell_area_um2,691491
beaumaris_vtx,core_area_um2,2.48248e+06
beaumaris_vtx,die_area_um2,2.68822e+06
beaumaris_vtx,excepted_endpoints,328
beaumaris_vtx,exceptions,10
beaumaris_vtx,hold_slack_ns,0.030165
beaumaris_vtx,max_delays_ns,28.333
beaumaris_vtx,period_ns,8.333
beaumaris_vtx,power_mw,54.5586
beaumaris_vtx,setup_slack_ns,0.465474
beaumaris_vtx,synth_cells,35871
beaumaris_vtx,timed_endpoints,30859
beaumaris_vtx,wire_length_um,2.35372e+06
