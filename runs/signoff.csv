name,figure,value
coyote_rdo,bench_link_hits_per_cycle,0.8
coyote_rdo,bench_workload_from_ns,43937.1
coyote_rdo,bench_workload_to_ns,180097
coyote_rdo,cell_area_um2,1.10647e+06
coyote_rdo,core_area_um2,3.0628e+06
coyote_rdo,die_area_um2,3.15803e+06
coyote_rdo,excepted_endpoints,41762
coyote_rdo,exceptions,9
coyote_rdo,hold_slack_ns,0.094189
coyote_rdo,max_delays_ns,24
coyote_rdo,period_ns,8.51
coyote_rdo,power_mw,58.147
coyote_rdo,setup_slack_ns,0.187329
coyote_rdo,synth_cells,38834
coyote_rdo,timed_endpoints,76030
coyote_rdo,wire_length_um,3.75022e+06
