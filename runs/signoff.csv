name,figure,value
pgtrv_chip,bench_bist_cycles,14166
pgtrv_chip,bench_fit_lanes,4
pgtrv_chip,bench_result_cycles,16484
pgtrv_chip,cell_area_um2,1.042e+06
pgtrv_chip,core_area_um2,4.74055e+06
pgtrv_chip,die_area_um2,8.42764e+06
pgtrv_chip,excepted_endpoints,7512
pgtrv_chip,exceptions,26
pgtrv_chip,hold_slack_ns,0.074862
pgtrv_chip,max_delays_ns,18.695
pgtrv_chip,period_ns,8.695
pgtrv_chip,power_mw,72.2387
pgtrv_chip,result_deadline_slack_cycles,500
pgtrv_chip,setup_slack_ns,1.09218
pgtrv_chip,synth_cells,50018
pgtrv_chip,timed_endpoints,57722
pgtrv_chip,wire_length_um,4.22607e+06
