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
rre_133,cell_area_um2,479849
rre_133,core_area_um2,2.06931e+06
rre_133,die_area_um2,2.13344e+06
rre_133,excepted_endpoints,7286
rre_133,exceptions,15
rre_133,hold_slack_ns,0.066145
rre_133,max_delays_ns,57.5
rre_133,period_ns,7.5
rre_133,power_mw,29.639
rre_133,setup_slack_ns,0.416065
rre_133,synth_cells,26394
rre_133,timed_endpoints,20964
rre_133,wire_length_um,1.47672e+06
rre_compact,bench_framing_shifts,0
rre_compact,bench_pass_cycles,4128
rre_compact,cell_area_um2,449714
rre_compact,core_area_um2,1.53774e+06
rre_compact,die_area_um2,1.5951e+06
rre_compact,excepted_endpoints,6232
rre_compact,exceptions,15
rre_compact,hold_slack_ns,0.092363
rre_compact,max_delays_ns,58.47
rre_compact,period_ns,8.47
rre_compact,power_mw,19.3548
rre_compact,setup_slack_ns,0.559325
rre_compact,synth_cells,26335
rre_compact,timed_endpoints,17760
rre_compact,wire_length_um,1.4446e+06
rre_eco1,bench_framing_shifts,0
rre_eco1,bench_pass_cycles,4128
rre_eco1,cell_area_um2,480772
rre_eco1,core_area_um2,2.06931e+06
rre_eco1,die_area_um2,2.13344e+06
rre_eco1,excepted_endpoints,7286
rre_eco1,exceptions,15
rre_eco1,hold_slack_ns,0.060541
rre_eco1,max_delays_ns,58.47
rre_eco1,period_ns,8.47
rre_eco1,power_mw,25.2571
rre_eco1,setup_slack_ns,0.461529
rre_eco1,synth_cells,26071
rre_eco1,timed_endpoints,20964
rre_eco1,wire_length_um,1.49255e+06
rre_eco2,bench_framing_shifts,0
rre_eco2,bench_pass_cycles,4128
rre_eco2,cell_area_um2,446994
rre_eco2,core_area_um2,2.06931e+06
rre_eco2,die_area_um2,2.13344e+06
rre_eco2,excepted_endpoints,6242
rre_eco2,exceptions,15
rre_eco2,hold_slack_ns,0.086463
rre_eco2,max_delays_ns,58.47
rre_eco2,period_ns,8.47
rre_eco2,power_mw,18.9095
rre_eco2,setup_slack_ns,0.962111
rre_eco2,synth_cells,26335
rre_eco2,timed_endpoints,17780
rre_eco2,wire_length_um,1.43079e+06
rre_lp,bench_framing_shifts,0
rre_lp,bench_pass_cycles,4128
rre_lp,cell_area_um2,441661
rre_lp,core_area_um2,2.06931e+06
rre_lp,die_area_um2,2.13344e+06
rre_lp,excepted_endpoints,6198
rre_lp,exceptions,15
rre_lp,hold_slack_ns,0.076496
rre_lp,max_delays_ns,58.47
rre_lp,period_ns,8.47
rre_lp,power_mw,19.2879
rre_lp,setup_slack_ns,1.01367
rre_lp,synth_cells,26320
rre_lp,timed_endpoints,17698
rre_lp,wire_length_um,1.40334e+06
rre_spare,bench_framing_shifts,0
rre_spare,bench_pass_cycles,4128
rre_spare,cell_area_um2,446994
rre_spare,core_area_um2,2.06931e+06
rre_spare,die_area_um2,2.13344e+06
rre_spare,excepted_endpoints,6238
rre_spare,exceptions,15
rre_spare,hold_slack_ns,0.086568
rre_spare,max_delays_ns,58.47
rre_spare,period_ns,8.47
rre_spare,power_mw,19.1119
rre_spare,setup_slack_ns,0.962855
rre_spare,synth_cells,26320
rre_spare,timed_endpoints,17778
rre_spare,wire_length_um,1.42769e+06
