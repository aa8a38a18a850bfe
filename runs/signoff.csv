name,figure,value
rdx_group,bench_cycles,2936
rdx_group,bench_held_beats,100
rdx_group,bench_held_tuples,189
rdx_group,bench_skewed_tuples_per_kilocycle,1160
rdx_group,bench_uniform_tuples_per_kilocycle,3982
rdx_group,cell_area_um2,3992.88
rdx_group,core_area_um2,18952.6
rdx_group,die_area_um2,19604.5
rdx_group,excepted_endpoints,0
rdx_group,exceptions,2
rdx_group,hold_slack_ns,0.005265
rdx_group,period_ns,1
rdx_group,power_mw,63.1421
rdx_group,setup_slack_ns,0.029838
rdx_group,synth_cells,22646
rdx_group,timed_endpoints,22502
rdx_group,wire_length_um,241432
