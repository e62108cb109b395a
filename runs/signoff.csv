name,figure,value
llr_port,bench_lane_cycles_per_cell,10
llr_port,bench_retransmit_cycles,14
llr_port,cell_area_um2,546076
llr_port,core_area_um2,1.16929e+06
llr_port,die_area_um2,1.18996e+06
llr_port,excepted_endpoints,56
llr_port,exceptions,16
llr_port,hold_slack_ns,0.139627
llr_port,max_delays_ns,6
llr_port,period_ns,6.666
llr_port,power_mw,40.3785
llr_port,setup_slack_ns,0.476768
llr_port,synth_cells,28363
llr_port,timed_endpoints,24401
llr_port,wire_length_um,1.92679e+06
llr_port_165,bench_lane_cycles_per_cell,10
llr_port_165,bench_retransmit_cycles,14
llr_port_165,cell_area_um2,596557
llr_port_165,core_area_um2,1.16644e+06
llr_port_165,die_area_um2,1.18708e+06
llr_port_165,excepted_endpoints,56
llr_port_165,exceptions,16
llr_port_165,hold_slack_ns,0.101689
llr_port_165,max_delays_ns,5.4
llr_port_165,period_ns,6.06
llr_port_165,power_mw,43.5791
llr_port_165,setup_slack_ns,0.076753
llr_port_165,synth_cells,32206
llr_port_165,timed_endpoints,24473
llr_port_165,wire_length_um,2.17706e+06
llr_port_eco,bench_lane_cycles_per_cell,10
llr_port_eco,bench_retransmit_cycles,14
llr_port_eco,cell_area_um2,602695
llr_port_eco,core_area_um2,1.16075e+06
llr_port_eco,die_area_um2,1.18132e+06
llr_port_eco,excepted_endpoints,56
llr_port_eco,exceptions,16
llr_port_eco,hold_slack_ns,0.101309
llr_port_eco,max_delays_ns,6
llr_port_eco,period_ns,6.666
llr_port_eco,power_mw,40.2834
llr_port_eco,setup_slack_ns,0.167288
llr_port_eco,synth_cells,32020
llr_port_eco,timed_endpoints,24473
llr_port_eco,wire_length_um,2.20388e+06
marinduque_llr,bench_lane_cycles_per_cell,10
marinduque_llr,bench_retransmit_cycles,14
marinduque_llr,cell_area_um2,520764
marinduque_llr,core_area_um2,6.51325e+06
marinduque_llr,die_area_um2,6.5439e+06
marinduque_llr,excepted_endpoints,80
marinduque_llr,exceptions,10
marinduque_llr,hold_slack_ns,0.090949
marinduque_llr,max_delays_ns,6
marinduque_llr,period_ns,6.666
marinduque_llr,power_mw,230.813
marinduque_llr,setup_slack_ns,0.220771
marinduque_llr,synth_cells,19933
marinduque_llr,timed_endpoints,24987
marinduque_llr,wire_length_um,3.28904e+06
marinduque_llr_165,bench_lane_cycles_per_cell,10
marinduque_llr_165,bench_retransmit_cycles,14
marinduque_llr_165,cell_area_um2,534932
marinduque_llr_165,core_area_um2,6.49875e+06
marinduque_llr_165,die_area_um2,6.52939e+06
marinduque_llr_165,excepted_endpoints,76
marinduque_llr_165,exceptions,10
marinduque_llr_165,hold_slack_ns,0.103274
marinduque_llr_165,max_delays_ns,5.4
marinduque_llr_165,period_ns,6.06
marinduque_llr_165,power_mw,250.075
marinduque_llr_165,setup_slack_ns,0.051185
marinduque_llr_165,synth_cells,20133
marinduque_llr_165,timed_endpoints,25165
marinduque_llr_165,wire_length_um,3.27436e+06
marinduque_llr_eco,bench_lane_cycles_per_cell,10
marinduque_llr_eco,bench_retransmit_cycles,14
marinduque_llr_eco,cell_area_um2,524334
marinduque_llr_eco,core_area_um2,6.46973e+06
marinduque_llr_eco,die_area_um2,6.50037e+06
marinduque_llr_eco,excepted_endpoints,76
marinduque_llr_eco,exceptions,10
marinduque_llr_eco,hold_slack_ns,0.089544
marinduque_llr_eco,max_delays_ns,6
marinduque_llr_eco,period_ns,6.666
marinduque_llr_eco,power_mw,230.17
marinduque_llr_eco,setup_slack_ns,0.58873
marinduque_llr_eco,synth_cells,20134
marinduque_llr_eco,timed_endpoints,25165
marinduque_llr_eco,wire_length_um,3.35177e+06
