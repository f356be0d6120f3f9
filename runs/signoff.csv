name,figure,value
greipaldin_eq,bench_cycles_per_record,512
greipaldin_eq,cell_area_um2,15682.6
greipaldin_eq,core_area_um2,41077.1
greipaldin_eq,die_area_um2,55170.7
greipaldin_eq,excepted_endpoints,7108
greipaldin_eq,exceptions,25
greipaldin_eq,hold_slack_ns,0.012496
greipaldin_eq,max_delays_ns,15.714
greipaldin_eq,period_ns,0.714
greipaldin_eq,power_mw,266.031
greipaldin_eq,setup_slack_ns,0.02008
greipaldin_eq,synth_cells,91392
greipaldin_eq,timed_endpoints,89204
greipaldin_eq,wire_length_um,772593
greipaldin_eq_1500,bench_cycles_per_record,512
greipaldin_eq_1500,cell_area_um2,15564.7
greipaldin_eq_1500,core_area_um2,41077.1
greipaldin_eq_1500,die_area_um2,55170.7
greipaldin_eq_1500,excepted_endpoints,7105
greipaldin_eq_1500,exceptions,25
greipaldin_eq_1500,hold_slack_ns,0.012351
greipaldin_eq_1500,max_delays_ns,15.666
greipaldin_eq_1500,period_ns,0.666
greipaldin_eq_1500,power_mw,280.564
greipaldin_eq_1500,setup_slack_ns,0.018283
greipaldin_eq_1500,synth_cells,93387
greipaldin_eq_1500,timed_endpoints,89204
greipaldin_eq_1500,wire_length_um,742224
