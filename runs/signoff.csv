name,figure,value
greipaldin_eq,bench_cycles_per_record,512
greipaldin_eq,cell_area_um2,15456.4
greipaldin_eq,core_area_um2,41077.1
greipaldin_eq,die_area_um2,55170.7
greipaldin_eq,excepted_endpoints,7108
greipaldin_eq,exceptions,25
greipaldin_eq,hold_slack_ns,0.010014
greipaldin_eq,max_delays_ns,15.714
greipaldin_eq,period_ns,0.714
greipaldin_eq,power_mw,264.346
greipaldin_eq,setup_slack_ns,0.027624
greipaldin_eq,synth_cells,91080
greipaldin_eq,timed_endpoints,89204
greipaldin_eq,wire_length_um,750272
greipaldin_eq_1500,bench_cycles_per_record,512
greipaldin_eq_1500,cell_area_um2,15566.9
greipaldin_eq_1500,core_area_um2,41077.1
greipaldin_eq_1500,die_area_um2,55170.7
greipaldin_eq_1500,excepted_endpoints,7108
greipaldin_eq_1500,exceptions,25
greipaldin_eq_1500,hold_slack_ns,0.010992
greipaldin_eq_1500,max_delays_ns,15.666
greipaldin_eq_1500,period_ns,0.666
greipaldin_eq_1500,power_mw,280.312
greipaldin_eq_1500,setup_slack_ns,0.015583
greipaldin_eq_1500,synth_cells,93117
greipaldin_eq_1500,timed_endpoints,89204
greipaldin_eq_1500,wire_length_um,751714
