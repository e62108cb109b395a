name,figure,value
llr_port,bench_lane_cycles_per_cell,10
llr_port,bench_retransmit_cycles,14
llr_port,cell_area_um2,536866
llr_port,core_area_um2,1.24041e+06
llr_port,die_area_um2,1.262e+06
llr_port,excepted_endpoints,56
llr_port,exceptions,16
llr_port,hold_slack_ns,0.005003
llr_port,max_delays_ns,6
llr_port,period_ns,6.666
llr_port,power_mw,40.4295
llr_port,setup_slack_ns,0.117348
llr_port,synth_cells,28363
llr_port,timed_endpoints,24401
llr_port,wire_length_um,1.95432e+06
