name,figure,value
sibillini,bench_cycles,43516
sibillini,bench_line_rate_pct,99.94
sibillini,bench_replay_end_ns,205752
sibillini,bench_retry_delay_ns,581
sibillini,bench_slow_vc_rate_pct,94.9
sibillini,bench_window_end_ns,185752
sibillini,bench_window_start_ns,105752
sibillini,cell_area_um2,1.21091e+06
sibillini,core_area_um2,3.39926e+06
sibillini,die_area_um2,6.58949e+06
sibillini,excepted_endpoints,844
sibillini,exceptions,18
sibillini,hold_slack_ns,0.075103
sibillini,max_delays_ns,8
sibillini,period_ns,8.474
sibillini,power_mw,83.4706
sibillini,setup_slack_ns,1.07029
sibillini,synth_cells,53814
sibillini,timed_endpoints,57603
sibillini,wire_length_um,3.32379e+06
sibillini-2.1,bench_cycles,43516
sibillini-2.1,bench_line_rate_pct,99.94
sibillini-2.1,bench_replay_end_ns,205752
sibillini-2.1,bench_retry_delay_ns,581
sibillini-2.1,bench_slow_vc_rate_pct,94.9
sibillini-2.1,bench_window_end_ns,185752
sibillini-2.1,bench_window_start_ns,105752
sibillini-2.1,cell_area_um2,1.25781e+06
sibillini-2.1,core_area_um2,3.39926e+06
sibillini-2.1,core_power_mw,27.1317
sibillini-2.1,die_area_um2,6.58949e+06
sibillini-2.1,excepted_endpoints,840
sibillini-2.1,exceptions,18
sibillini-2.1,hold_slack_ns,0.076467
sibillini-2.1,max_delays_ns,8
sibillini-2.1,period_ns,8.474
sibillini-2.1,power_mw,58.7935
sibillini-2.1,setup_slack_ns,0.791672
sibillini-2.1,synth_cells,57414
sibillini-2.1,timed_endpoints,57995
sibillini-2.1,wire_length_um,3.55123e+06
sibillini-eco1,bench_cycles,43516
sibillini-eco1,bench_line_rate_pct,99.94
sibillini-eco1,bench_replay_end_ns,205752
sibillini-eco1,bench_retry_delay_ns,581
sibillini-eco1,bench_slow_vc_rate_pct,94.9
sibillini-eco1,bench_window_end_ns,185752
sibillini-eco1,bench_window_start_ns,105752
sibillini-eco1,cell_area_um2,1.23736e+06
sibillini-eco1,core_area_um2,3.39926e+06
sibillini-eco1,die_area_um2,6.58949e+06
sibillini-eco1,excepted_endpoints,844
sibillini-eco1,exceptions,18
sibillini-eco1,hold_slack_ns,0.075043
sibillini-eco1,max_delays_ns,8
sibillini-eco1,period_ns,8.474
sibillini-eco1,power_mw,83.5761
sibillini-eco1,setup_slack_ns,0.0719
sibillini-eco1,synth_cells,56214
sibillini-eco1,timed_endpoints,57603
sibillini-eco1,wire_length_um,3.57806e+06
sibillini-eco2,bench_cycles,43516
sibillini-eco2,bench_line_rate_pct,99.94
sibillini-eco2,bench_replay_end_ns,205752
sibillini-eco2,bench_retry_delay_ns,581
sibillini-eco2,bench_slow_vc_rate_pct,94.9
sibillini-eco2,bench_window_end_ns,185752
sibillini-eco2,bench_window_start_ns,105752
sibillini-eco2,cell_area_um2,1.25175e+06
sibillini-eco2,core_area_um2,3.39926e+06
sibillini-eco2,die_area_um2,6.58949e+06
sibillini-eco2,excepted_endpoints,844
sibillini-eco2,exceptions,18
sibillini-eco2,hold_slack_ns,0.075043
sibillini-eco2,max_delays_ns,8
sibillini-eco2,period_ns,8.474
sibillini-eco2,power_mw,83.762
sibillini-eco2,setup_slack_ns,0.099346
sibillini-eco2,synth_cells,56082
sibillini-eco2,timed_endpoints,57648
sibillini-eco2,wire_length_um,3.72957e+06
sibillini-lp,bench_cycles,43516
sibillini-lp,bench_line_rate_pct,99.94
sibillini-lp,bench_replay_end_ns,205752
sibillini-lp,bench_retry_delay_ns,581
sibillini-lp,bench_slow_vc_rate_pct,94.9
sibillini-lp,bench_window_end_ns,185752
sibillini-lp,bench_window_start_ns,105752
sibillini-lp,cell_area_um2,1.25769e+06
sibillini-lp,core_area_um2,3.39926e+06
sibillini-lp,core_power_mw,26.8309
sibillini-lp,die_area_um2,6.58949e+06
sibillini-lp,excepted_endpoints,840
sibillini-lp,exceptions,18
sibillini-lp,hold_slack_ns,0.068757
sibillini-lp,max_delays_ns,8
sibillini-lp,period_ns,8.474
sibillini-lp,power_mw,58.4876
sibillini-lp,setup_slack_ns,1.30551
sibillini-lp,synth_cells,57522
sibillini-lp,timed_endpoints,57980
sibillini-lp,wire_length_um,3.51035e+06
