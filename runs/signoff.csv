name,figure,value
pgtrv_chip,bench_bist_cycles,14166
pgtrv_chip,bench_fit_lanes,2
pgtrv_chip,bench_result_cycles,32842
pgtrv_chip,cell_area_um2,949563
pgtrv_chip,core_area_um2,4.22845e+06
pgtrv_chip,die_area_um2,7.73997e+06
pgtrv_chip,excepted_endpoints,7506
pgtrv_chip,exceptions,26
pgtrv_chip,hold_slack_ns,0.097174
pgtrv_chip,max_delays_ns,18.695
pgtrv_chip,period_ns,8.695
pgtrv_chip,power_mw,70.863
pgtrv_chip,result_deadline_slack_cycles,526
pgtrv_chip,setup_slack_ns,0.964729
pgtrv_chip,synth_cells,43885
pgtrv_chip,timed_endpoints,54602
pgtrv_chip,wire_length_um,3.79918e+06
pgtrv_chip_eco1,bench_bist_cycles,14166
pgtrv_chip_eco1,bench_fit_lanes,2
pgtrv_chip_eco1,bench_result_cycles,32842
pgtrv_chip_eco1,cell_area_um2,949886
pgtrv_chip_eco1,core_area_um2,4.22845e+06
pgtrv_chip_eco1,die_area_um2,7.73997e+06
pgtrv_chip_eco1,excepted_endpoints,7506
pgtrv_chip_eco1,exceptions,26
pgtrv_chip_eco1,hold_slack_ns,0.084639
pgtrv_chip_eco1,max_delays_ns,18.695
pgtrv_chip_eco1,period_ns,8.695
pgtrv_chip_eco1,power_mw,69.1617
pgtrv_chip_eco1,result_deadline_slack_cycles,526
pgtrv_chip_eco1,setup_slack_ns,0.689654
pgtrv_chip_eco1,synth_cells,43875
pgtrv_chip_eco1,timed_endpoints,54602
pgtrv_chip_eco1,wire_length_um,4.01596e+06
pgtrv_chip_l4,bench_bist_cycles,14166
pgtrv_chip_l4,bench_fit_lanes,4
pgtrv_chip_l4,bench_result_cycles,16482
pgtrv_chip_l4,cell_area_um2,1.05766e+06
pgtrv_chip_l4,core_area_um2,4.48084e+06
pgtrv_chip_l4,die_area_um2,8.08015e+06
pgtrv_chip_l4,excepted_endpoints,7520
pgtrv_chip_l4,exceptions,26
pgtrv_chip_l4,hold_slack_ns,0.06549
pgtrv_chip_l4,max_delays_ns,18.695
pgtrv_chip_l4,period_ns,8.695
pgtrv_chip_l4,power_mw,69.877
pgtrv_chip_l4,result_deadline_slack_cycles,502
pgtrv_chip_l4,setup_slack_ns,0.661246
pgtrv_chip_l4,synth_cells,50167
pgtrv_chip_l4,timed_endpoints,57778
pgtrv_chip_l4,wire_length_um,4.89001e+06
pgtrv_chip_l4_lp,bench_bist_cycles,14166
pgtrv_chip_l4_lp,bench_fit_lanes,4
pgtrv_chip_l4_lp,bench_result_cycles,16482
pgtrv_chip_l4_lp,cell_area_um2,973065
pgtrv_chip_l4_lp,core_area_um2,4.22845e+06
pgtrv_chip_l4_lp,die_area_um2,7.73997e+06
pgtrv_chip_l4_lp,excepted_endpoints,7718
pgtrv_chip_l4_lp,exceptions,26
pgtrv_chip_l4_lp,hold_slack_ns,0.112359
pgtrv_chip_l4_lp,max_delays_ns,18.695
pgtrv_chip_l4_lp,period_ns,8.695
pgtrv_chip_l4_lp,power_mw,44.503
pgtrv_chip_l4_lp,result_deadline_slack_cycles,502
pgtrv_chip_l4_lp,setup_slack_ns,0.543753
pgtrv_chip_l4_lp,synth_cells,37424
pgtrv_chip_l4_lp,timed_endpoints,58594
pgtrv_chip_l4_lp,wire_length_um,4.62837e+06
