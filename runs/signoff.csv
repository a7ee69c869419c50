name,figure,value
lce_bank,bench_cut_bits_per_cycle,2048
lce_bank,bench_cycles,3394
lce_bank,bench_decision_latency_cycles,11
lce_bank,cell_area_um2,8487.82
lce_bank,core_area_um2,29999.2
lce_bank,die_area_um2,30760.1
lce_bank,excepted_endpoints,0
lce_bank,exceptions,2
lce_bank,hold_slack_ns,0.004814
lce_bank,period_ns,1.111
lce_bank,power_mw,69.5579
lce_bank,setup_slack_ns,0.01386
lce_bank,synth_cells,54285
lce_bank,timed_endpoints,30430
lce_bank,wire_length_um,622991
lce_top,bench_cut_bits_per_cycle,2048
lce_top,bench_cycles,3394
lce_top,bench_decision_latency_cycles,11
lce_top,cell_area_um2,6830.95
lce_top,core_area_um2,209510
lce_top,die_area_um2,212105
lce_top,excepted_endpoints,628
lce_top,exceptions,16
lce_top,hold_slack_ns,-0.001135
lce_top,max_delays_ns,1.111
lce_top,period_ns,1.111
lce_top,power_mw,352.202
lce_top,setup_slack_ns,0.018077
lce_top,synth_cells,8989
lce_top,timed_endpoints,23585
lce_top,wire_length_um,1.73391e+06
lce_xbar,bench_cut_bits_per_cycle,2048
lce_xbar,bench_cycles,3394
lce_xbar,bench_decision_latency_cycles,11
lce_xbar,cell_area_um2,4956.37
lce_xbar,core_area_um2,12150.1
lce_xbar,die_area_um2,12642.8
lce_xbar,excepted_endpoints,0
lce_xbar,exceptions,2
lce_xbar,hold_slack_ns,0.004768
lce_xbar,period_ns,1.111
lce_xbar,power_mw,25.0699
lce_xbar,setup_slack_ns,0.020853
lce_xbar,synth_cells,27188
lce_xbar,timed_endpoints,23000
lce_xbar,wire_length_um,487575
