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
rre_133,cell_area_um2,491993
rre_133,core_area_um2,2.06931e+06
rre_133,die_area_um2,2.13344e+06
rre_133,excepted_endpoints,7542
rre_133,exceptions,15
rre_133,hold_slack_ns,0.064517
rre_133,max_delays_ns,57.5
rre_133,period_ns,7.5
rre_133,power_mw,30.8765
rre_133,setup_slack_ns,0.219457
rre_133,synth_cells,26728
rre_133,timed_endpoints,21732
rre_133,wire_length_um,1.51124e+06
rre_compact,bench_framing_shifts,0
rre_compact,bench_pass_cycles,4128
rre_compact,cell_area_um2,457182
rre_compact,core_area_um2,1.53774e+06
rre_compact,die_area_um2,1.5951e+06
rre_compact,excepted_endpoints,6488
rre_compact,exceptions,15
rre_compact,hold_slack_ns,0.041518
rre_compact,max_delays_ns,58.47
rre_compact,period_ns,8.47
rre_compact,power_mw,18.9348
rre_compact,setup_slack_ns,0.798619
rre_compact,synth_cells,26719
rre_compact,timed_endpoints,18534
rre_compact,wire_length_um,1.35513e+06
rre_eco1,bench_framing_shifts,0
rre_eco1,bench_pass_cycles,4128
rre_eco1,cell_area_um2,488903
rre_eco1,core_area_um2,2.06931e+06
rre_eco1,die_area_um2,2.13344e+06
rre_eco1,excepted_endpoints,7542
rre_eco1,exceptions,15
rre_eco1,hold_slack_ns,0.061097
rre_eco1,max_delays_ns,58.47
rre_eco1,period_ns,8.47
rre_eco1,power_mw,26.2486
rre_eco1,setup_slack_ns,0.527227
rre_eco1,synth_cells,26381
rre_eco1,timed_endpoints,21732
rre_eco1,wire_length_um,1.55139e+06
rre_eco2,bench_framing_shifts,0
rre_eco2,bench_pass_cycles,4128
rre_eco2,cell_area_um2,457829
rre_eco2,core_area_um2,2.06931e+06
rre_eco2,die_area_um2,2.13344e+06
rre_eco2,excepted_endpoints,6498
rre_eco2,exceptions,15
rre_eco2,hold_slack_ns,0.062682
rre_eco2,max_delays_ns,58.47
rre_eco2,period_ns,8.47
rre_eco2,power_mw,19.1031
rre_eco2,setup_slack_ns,0.942665
rre_eco2,synth_cells,26719
rre_eco2,timed_endpoints,18554
rre_eco2,wire_length_um,1.46138e+06
rre_lp,bench_framing_shifts,0
rre_lp,bench_pass_cycles,4128
rre_lp,cell_area_um2,453014
rre_lp,core_area_um2,2.06931e+06
rre_lp,die_area_um2,2.13344e+06
rre_lp,excepted_endpoints,6454
rre_lp,exceptions,15
rre_lp,hold_slack_ns,0.082724
rre_lp,max_delays_ns,58.47
rre_lp,period_ns,8.47
rre_lp,power_mw,19.3586
rre_lp,setup_slack_ns,1.1006
rre_lp,synth_cells,26540
rre_lp,timed_endpoints,18472
rre_lp,wire_length_um,1.44081e+06
rre_spare,bench_framing_shifts,0
rre_spare,bench_pass_cycles,4128
rre_spare,cell_area_um2,457829
rre_spare,core_area_um2,2.06931e+06
rre_spare,die_area_um2,2.13344e+06
rre_spare,excepted_endpoints,6494
rre_spare,exceptions,15
rre_spare,hold_slack_ns,0.061766
rre_spare,max_delays_ns,58.47
rre_spare,period_ns,8.47
rre_spare,power_mw,19.3133
rre_spare,setup_slack_ns,0.942658
rre_spare,synth_cells,26540
rre_spare,timed_endpoints,18552
rre_spare,wire_length_um,1.45931e+06
