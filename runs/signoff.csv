name,figure,value
ragged_transposer,bench_beats_per_cycle,0.9776
ragged_transposer,bench_cycles,17614
ragged_transposer,bench_mask_idle_cycles,0
ragged_transposer,cell_area_um2,2812.51
ragged_transposer,core_area_um2,158661
ragged_transposer,die_area_um2,160483
ragged_transposer,excepted_endpoints,4
ragged_transposer,exceptions,4
ragged_transposer,hold_slack_ns,0.012503
ragged_transposer,max_delays_ns,10.833
ragged_transposer,period_ns,0.833
ragged_transposer,power_mw,578.731
ragged_transposer,setup_slack_ns,0.023074
ragged_transposer,synth_cells,7884
ragged_transposer,timed_endpoints,21946
ragged_transposer,wire_length_um,536243
transposer_slice,bench_beats_per_cycle,0.9603
transposer_slice,bench_cycles,18530
transposer_slice,cell_area_um2,2734.17
transposer_slice,core_area_um2,16241
transposer_slice,die_area_um2,16796.2
transposer_slice,excepted_endpoints,0
transposer_slice,exceptions,2
transposer_slice,hold_slack_ns,0.012176
transposer_slice,period_ns,0.833
transposer_slice,power_mw,70.9645
transposer_slice,setup_slack_ns,0.053629
transposer_slice,synth_cells,9114
transposer_slice,timed_endpoints,19470
transposer_slice,wire_length_um,122305
