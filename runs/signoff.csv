name,figure,value
bin_partition,bench_triangles_per_kcycle,1000
bin_partition,cell_area_um2,4277.96
bin_partition,core_area_um2,10962.6
bin_partition,die_area_um2,10962.6
bin_partition,excepted_endpoints,0
bin_partition,exceptions,1
bin_partition,hold_slack_ns,0.009497
bin_partition,period_ns,0.943
bin_partition,power_mw,14.0253
bin_partition,setup_slack_ns,0.011318
bin_partition,synth_cells,24636
bin_partition,timed_endpoints,27043
bin_partition,wire_length_um,148588
binner-base,bench_triangles_per_kcycle,1000
binner-base,cell_area_um2,4478.14
binner-base,core_area_um2,58424.5
binner-base,die_area_um2,58424.5
binner-base,excepted_endpoints,596
binner-base,exceptions,7
binner-base,hold_slack_ns,0.006935
binner-base,max_delays_ns,10.943
binner-base,period_ns,0.943
binner-base,power_mw,76.4238
binner-base,setup_slack_ns,0.034576
binner-base,synth_cells,17453
binner-base,timed_endpoints,38704
binner-base,wire_length_um,430257
binner-strip,bench_triangles_per_kcycle,1000
binner-strip,cell_area_um2,4353.87
binner-strip,core_area_um2,57250.6
binner-strip,die_area_um2,57250.6
binner-strip,excepted_endpoints,596
binner-strip,exceptions,7
binner-strip,hold_slack_ns,0.00841
binner-strip,max_delays_ns,10.943
binner-strip,period_ns,0.943
binner-strip,power_mw,76.4586
binner-strip,setup_slack_ns,0.024013
binner-strip,synth_cells,17453
binner-strip,timed_endpoints,38749
binner-strip,wire_length_um,429317
binner_eco-base,bench_triangles_per_kcycle,1000
binner_eco-base,cell_area_um2,4475.55
binner_eco-base,core_area_um2,58424.5
binner_eco-base,die_area_um2,58424.5
binner_eco-base,excepted_endpoints,596
binner_eco-base,exceptions,7
binner_eco-base,hold_slack_ns,0.010916
binner_eco-base,max_delays_ns,10.943
binner_eco-base,period_ns,0.943
binner_eco-base,power_mw,76.2088
binner_eco-base,setup_slack_ns,0.020927
binner_eco-base,synth_cells,17126
binner_eco-base,timed_endpoints,38359
binner_eco-base,wire_length_um,428637
binner_eco-strip,bench_triangles_per_kcycle,1000
binner_eco-strip,cell_area_um2,4480.16
binner_eco-strip,core_area_um2,57250.6
binner_eco-strip,die_area_um2,57250.6
binner_eco-strip,excepted_endpoints,596
binner_eco-strip,exceptions,7
binner_eco-strip,hold_slack_ns,0.003229
binner_eco-strip,max_delays_ns,10.943
binner_eco-strip,period_ns,0.943
binner_eco-strip,power_mw,76.7512
binner_eco-strip,setup_slack_ns,0.025156
binner_eco-strip,synth_cells,17126
binner_eco-strip,timed_endpoints,38359
binner_eco-strip,wire_length_um,478310
setup_partition-base,bench_triangles_per_kcycle,1000
setup_partition-base,cell_area_um2,2438.49
setup_partition-base,core_area_um2,5468.17
setup_partition-base,die_area_um2,5468.17
setup_partition-base,excepted_endpoints,0
setup_partition-base,exceptions,1
setup_partition-base,hold_slack_ns,0.010614
setup_partition-base,period_ns,0.943
setup_partition-base,power_mw,10.7413
setup_partition-base,setup_slack_ns,0.005145
setup_partition-base,synth_cells,13138
setup_partition-base,timed_endpoints,14833
setup_partition-base,wire_length_um,87513.5
setup_partition-strip,bench_triangles_per_kcycle,1000
setup_partition-strip,cell_area_um2,2457.9
setup_partition-strip,core_area_um2,4976.65
setup_partition-strip,die_area_um2,4976.65
setup_partition-strip,excepted_endpoints,0
setup_partition-strip,exceptions,1
setup_partition-strip,hold_slack_ns,0.008764
setup_partition-strip,period_ns,0.943
setup_partition-strip,power_mw,10.9173
setup_partition-strip,setup_slack_ns,0.006978
setup_partition-strip,synth_cells,13138
setup_partition-strip,timed_endpoints,14833
setup_partition-strip,wire_length_um,89920.4
