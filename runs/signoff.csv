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
rre_133,cell_area_um2,515618
rre_133,core_area_um2,2.06931e+06
rre_133,die_area_um2,2.13344e+06
rre_133,excepted_endpoints,7572
rre_133,exceptions,15
rre_133,hold_slack_ns,0.039692
rre_133,max_delays_ns,57.5
rre_133,period_ns,7.5
rre_133,power_mw,30.8122
rre_133,setup_slack_ns,0.243346
rre_133,synth_cells,29102
rre_133,timed_endpoints,21822
rre_133,wire_length_um,1.6083e+06
rre_compact,bench_framing_shifts,0
rre_compact,bench_pass_cycles,4128
rre_compact,cell_area_um2,479370
rre_compact,core_area_um2,1.53774e+06
rre_compact,die_area_um2,1.5951e+06
rre_compact,excepted_endpoints,6518
rre_compact,exceptions,15
rre_compact,hold_slack_ns,0.038615
rre_compact,max_delays_ns,58.47
rre_compact,period_ns,8.47
rre_compact,power_mw,19.0796
rre_compact,setup_slack_ns,0.521962
rre_compact,synth_cells,28872
rre_compact,timed_endpoints,18626
rre_compact,wire_length_um,1.43875e+06
rre_eco1,bench_framing_shifts,0
rre_eco1,bench_pass_cycles,4128
rre_eco1,cell_area_um2,516311
rre_eco1,core_area_um2,2.06931e+06
rre_eco1,die_area_um2,2.13344e+06
rre_eco1,excepted_endpoints,7572
rre_eco1,exceptions,15
rre_eco1,hold_slack_ns,0.073093
rre_eco1,max_delays_ns,58.47
rre_eco1,period_ns,8.47
rre_eco1,power_mw,26.2933
rre_eco1,setup_slack_ns,0.133142
rre_eco1,synth_cells,28618
rre_eco1,timed_endpoints,21822
rre_eco1,wire_length_um,1.66287e+06
rre_eco2,bench_framing_shifts,0
rre_eco2,bench_pass_cycles,4128
rre_eco2,cell_area_um2,484394
rre_eco2,core_area_um2,2.06931e+06
rre_eco2,die_area_um2,2.13344e+06
rre_eco2,excepted_endpoints,6528
rre_eco2,exceptions,15
rre_eco2,hold_slack_ns,0.064059
rre_eco2,max_delays_ns,58.47
rre_eco2,period_ns,8.47
rre_eco2,power_mw,19.5598
rre_eco2,setup_slack_ns,0.971992
rre_eco2,synth_cells,28872
rre_eco2,timed_endpoints,18646
rre_eco2,wire_length_um,1.55694e+06
rre_lp,bench_framing_shifts,0
rre_lp,bench_pass_cycles,4128
rre_lp,cell_area_um2,476374
rre_lp,core_area_um2,2.06931e+06
rre_lp,die_area_um2,2.13344e+06
rre_lp,excepted_endpoints,6484
rre_lp,exceptions,15
rre_lp,hold_slack_ns,0.085847
rre_lp,max_delays_ns,58.47
rre_lp,period_ns,8.47
rre_lp,power_mw,19.4501
rre_lp,setup_slack_ns,0.979307
rre_lp,synth_cells,28982
rre_lp,timed_endpoints,18564
rre_lp,wire_length_um,1.52346e+06
rre_spare,bench_framing_shifts,0
rre_spare,bench_pass_cycles,4128
rre_spare,cell_area_um2,484394
rre_spare,core_area_um2,2.06931e+06
rre_spare,die_area_um2,2.13344e+06
rre_spare,excepted_endpoints,6524
rre_spare,exceptions,15
rre_spare,hold_slack_ns,0.063948
rre_spare,max_delays_ns,58.47
rre_spare,period_ns,8.47
rre_spare,power_mw,19.7732
rre_spare,setup_slack_ns,0.972263
rre_spare,synth_cells,28982
rre_spare,timed_endpoints,18644
rre_spare,wire_length_um,1.5547e+06
