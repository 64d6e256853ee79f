name,figure,value
rre,bench_pass_cycles,4128
rre,cell_area_um2,453039
rre,core_area_um2,2.06931e+06
rre,die_area_um2,2.13344e+06
rre,excepted_endpoints,7104
rre,exceptions,15
rre,hold_slack_ns,0.062724
rre,max_delays_ns,58.47
rre,period_ns,8.47
rre,power_mw,24.4861
rre,setup_slack_ns,1.01232
rre,synth_cells,24336
rre,timed_endpoints,20418
rre,wire_length_um,1.41249e+06
rre_133,bench_framing_shifts,0
rre_133,bench_pass_cycles,4128
rre_133,cell_area_um2,517804
rre_133,core_area_um2,2.06931e+06
rre_133,die_area_um2,2.13344e+06
rre_133,excepted_endpoints,7574
rre_133,exceptions,15
rre_133,hold_slack_ns,0.082361
rre_133,max_delays_ns,57.5
rre_133,period_ns,7.5
rre_133,power_mw,30.4434
rre_133,setup_slack_ns,0.192212
rre_133,synth_cells,29264
rre_133,timed_endpoints,21828
rre_133,wire_length_um,1.58335e+06
rre_compact,bench_framing_shifts,0
rre_compact,bench_pass_cycles,4128
rre_compact,cell_area_um2,480192
rre_compact,core_area_um2,1.53774e+06
rre_compact,die_area_um2,1.5951e+06
rre_compact,excepted_endpoints,6520
rre_compact,exceptions,15
rre_compact,hold_slack_ns,0.063264
rre_compact,max_delays_ns,58.47
rre_compact,period_ns,8.47
rre_compact,power_mw,19.0712
rre_compact,setup_slack_ns,0.704564
rre_compact,synth_cells,29052
rre_compact,timed_endpoints,18632
rre_compact,wire_length_um,1.44516e+06
rre_eco1,bench_framing_shifts,0
rre_eco1,bench_pass_cycles,4128
rre_eco1,cell_area_um2,516721
rre_eco1,core_area_um2,2.06931e+06
rre_eco1,die_area_um2,2.13344e+06
rre_eco1,excepted_endpoints,7574
rre_eco1,exceptions,15
rre_eco1,hold_slack_ns,0.086342
rre_eco1,max_delays_ns,58.47
rre_eco1,period_ns,8.47
rre_eco1,power_mw,26.2911
rre_eco1,setup_slack_ns,0.246784
rre_eco1,synth_cells,28618
rre_eco1,timed_endpoints,21828
rre_eco1,wire_length_um,1.66866e+06
rre_eco2,bench_framing_shifts,0
rre_eco2,bench_pass_cycles,4128
rre_eco2,cell_area_um2,481856
rre_eco2,core_area_um2,2.06931e+06
rre_eco2,die_area_um2,2.13344e+06
rre_eco2,excepted_endpoints,6530
rre_eco2,exceptions,15
rre_eco2,hold_slack_ns,0.06414
rre_eco2,max_delays_ns,58.47
rre_eco2,period_ns,8.47
rre_eco2,power_mw,19.1597
rre_eco2,setup_slack_ns,0.75017
rre_eco2,synth_cells,29052
rre_eco2,timed_endpoints,18652
rre_eco2,wire_length_um,1.54512e+06
rre_lp,bench_framing_shifts,0
rre_lp,bench_pass_cycles,4128
rre_lp,cell_area_um2,478301
rre_lp,core_area_um2,2.06931e+06
rre_lp,die_area_um2,2.13344e+06
rre_lp,excepted_endpoints,6486
rre_lp,exceptions,15
rre_lp,hold_slack_ns,0.068717
rre_lp,max_delays_ns,58.47
rre_lp,period_ns,8.47
rre_lp,power_mw,19.5419
rre_lp,setup_slack_ns,0.837218
rre_lp,synth_cells,29000
rre_lp,timed_endpoints,18570
rre_lp,wire_length_um,1.55437e+06
rre_spare,bench_framing_shifts,0
rre_spare,bench_pass_cycles,4128
rre_spare,cell_area_um2,481856
rre_spare,core_area_um2,2.06931e+06
rre_spare,die_area_um2,2.13344e+06
rre_spare,excepted_endpoints,6526
rre_spare,exceptions,15
rre_spare,hold_slack_ns,0.064171
rre_spare,max_delays_ns,58.47
rre_spare,period_ns,8.47
rre_spare,power_mw,19.3706
rre_spare,setup_slack_ns,0.750191
rre_spare,synth_cells,29000
rre_spare,timed_endpoints,18650
rre_spare,wire_length_um,1.54298e+06
