name,figure,value
harq_combiner,bench_beats_per_kcycle,1000
harq_combiner,cell_area_um2,7913.35
harq_combiner,core_area_um2,21620.8
harq_combiner,die_area_um2,22937.7
harq_combiner,excepted_endpoints,8
harq_combiner,exceptions,8
harq_combiner,hold_slack_ns,0.005195
harq_combiner,max_delays_ns,0.8889
harq_combiner,period_ns,0.8889
harq_combiner,power_mw,93.2512
harq_combiner,setup_slack_ns,0.005692
harq_combiner,synth_cells,48359
harq_combiner,timed_endpoints,38334
harq_combiner,wire_length_um,462386
harq_combiner_eco,bench_beats_per_kcycle,1000
harq_combiner_eco,cell_area_um2,8041.26
harq_combiner_eco,core_area_um2,21620.8
harq_combiner_eco,die_area_um2,22937.7
harq_combiner_eco,excepted_endpoints,8
harq_combiner_eco,exceptions,8
harq_combiner_eco,hold_slack_ns,0.005333
harq_combiner_eco,max_delays_ns,0.8889
harq_combiner_eco,period_ns,0.8889
harq_combiner_eco,power_mw,94.7349
harq_combiner_eco,setup_slack_ns,0.006265
harq_combiner_eco,synth_cells,49714
harq_combiner_eco,timed_endpoints,38406
harq_combiner_eco,wire_length_um,485085
