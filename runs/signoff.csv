name,figure,value
fritzlar_rdx,bench_aligned_tuples_per_kilocycle,800
fritzlar_rdx,bench_cycles,2936
fritzlar_rdx,bench_held_beats,100
fritzlar_rdx,bench_held_tuples,189
fritzlar_rdx,bench_primed_spread_tuples_per_kilocycle,3988
fritzlar_rdx,bench_primed_tuples_per_kilocycle,1088
fritzlar_rdx,bench_skewed_tuples_per_kilocycle,1160
fritzlar_rdx,bench_stride_tuples_per_kilocycle,1488
fritzlar_rdx,bench_uniform_tuples_per_kilocycle,3982
fritzlar_rdx,cell_area_um2,4447.73
fritzlar_rdx,core_area_um2,120798
fritzlar_rdx,die_area_um2,122415
fritzlar_rdx,excepted_endpoints,0
fritzlar_rdx,exceptions,2
fritzlar_rdx,hold_slack_ns,0.003739
fritzlar_rdx,period_ns,1
fritzlar_rdx,power_mw,299.138
fritzlar_rdx,setup_slack_ns,-0.102988
fritzlar_rdx,synth_cells,14267
fritzlar_rdx,timed_endpoints,31920
fritzlar_rdx,wire_length_um,407799
rdx_group,bench_cycles,2985
rdx_group,bench_held_beats,100
rdx_group,bench_held_tuples,189
rdx_group,bench_skewed_tuples_per_kilocycle,1288
rdx_group,bench_uniform_tuples_per_kilocycle,3964
rdx_group,cell_area_um2,4163.92
rdx_group,core_area_um2,18952.6
rdx_group,die_area_um2,19604.5
rdx_group,excepted_endpoints,0
rdx_group,exceptions,1
rdx_group,hold_slack_ns,0.003909
rdx_group,period_ns,1
rdx_group,power_mw,63.2619
rdx_group,setup_slack_ns,0.016362
rdx_group,synth_cells,23746
rdx_group,timed_endpoints,28205
rdx_group,wire_length_um,250920
rdx_splitter,bench_cycles,2936
rdx_splitter,bench_held_beats,100
rdx_splitter,bench_held_tuples,189
rdx_splitter,bench_skewed_tuples_per_kilocycle,1160
rdx_splitter,bench_uniform_tuples_per_kilocycle,3982
rdx_splitter,cell_area_um2,8549.06
rdx_splitter,core_area_um2,14681.7
rdx_splitter,die_area_um2,15741.2
rdx_splitter,excepted_endpoints,0
rdx_splitter,exceptions,2
rdx_splitter,hold_slack_ns,-0.041409
rdx_splitter,period_ns,1
rdx_splitter,power_mw,32.6273
rdx_splitter,setup_slack_ns,-0.224383
rdx_splitter,synth_cells,42240
rdx_splitter,timed_endpoints,49068
rdx_splitter,wire_length_um,721372
