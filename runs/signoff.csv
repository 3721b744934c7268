name,figure,value
ragged_transposer,bench_beats_per_cycle,0.9776
ragged_transposer,bench_cycles,17614
ragged_transposer,bench_mask_idle_cycles,0
ragged_transposer,cell_area_um2,2406.08
ragged_transposer,core_area_um2,154749
ragged_transposer,die_area_um2,156553
ragged_transposer,excepted_endpoints,4
ragged_transposer,exceptions,4
ragged_transposer,hold_slack_ns,0.002709
ragged_transposer,max_delays_ns,10.833
ragged_transposer,period_ns,0.833
ragged_transposer,power_mw,569.025
ragged_transposer,setup_slack_ns,0.011198
ragged_transposer,synth_cells,7884
ragged_transposer,timed_endpoints,21946
ragged_transposer,wire_length_um,535746
ragged_transposer_1333,bench_beats_per_cycle,0.9776
ragged_transposer_1333,bench_causal_beats_per_cycle,0.9828
ragged_transposer_1333,bench_causal_mask_idle_cycles,0
ragged_transposer_1333,bench_cycles,17614
ragged_transposer_1333,bench_mask_idle_cycles,0
ragged_transposer_1333,cell_area_um2,2511.35
ragged_transposer_1333,core_area_um2,154749
ragged_transposer_1333,die_area_um2,156553
ragged_transposer_1333,excepted_endpoints,4
ragged_transposer_1333,exceptions,4
ragged_transposer_1333,hold_slack_ns,0.005176
ragged_transposer_1333,max_delays_ns,10.75
ragged_transposer_1333,period_ns,0.75
ragged_transposer_1333,power_mw,637.287
ragged_transposer_1333,setup_slack_ns,0.002069
ragged_transposer_1333,synth_cells,7746
ragged_transposer_1333,timed_endpoints,21950
ragged_transposer_1333,wire_length_um,555597
ragged_transposer_causal,bench_beats_per_cycle,0.9776
ragged_transposer_causal,bench_causal_beats_per_cycle,0.9828
ragged_transposer_causal,bench_causal_mask_idle_cycles,0
ragged_transposer_causal,bench_cycles,17614
ragged_transposer_causal,bench_mask_idle_cycles,0
ragged_transposer_causal,cell_area_um2,2433.56
ragged_transposer_causal,core_area_um2,154749
ragged_transposer_causal,die_area_um2,156553
ragged_transposer_causal,excepted_endpoints,4
ragged_transposer_causal,exceptions,4
ragged_transposer_causal,hold_slack_ns,0.002922
ragged_transposer_causal,max_delays_ns,10.833
ragged_transposer_causal,period_ns,0.833
ragged_transposer_causal,power_mw,569.038
ragged_transposer_causal,setup_slack_ns,0.01113
ragged_transposer_causal,synth_cells,7960
ragged_transposer_causal,timed_endpoints,21950
ragged_transposer_causal,wire_length_um,536657
transposer_slice,bench_beats_per_cycle,0.9603
transposer_slice,bench_cycles,18530
transposer_slice,cell_area_um2,2303.8
transposer_slice,core_area_um2,15425.6
transposer_slice,die_area_um2,15966.8
transposer_slice,excepted_endpoints,0
transposer_slice,exceptions,2
transposer_slice,hold_slack_ns,0.006333
transposer_slice,period_ns,0.833
transposer_slice,power_mw,69.8766
transposer_slice,setup_slack_ns,0.059333
transposer_slice,synth_cells,9114
transposer_slice,timed_endpoints,19470
transposer_slice,wire_length_um,122829
transposer_slice_1333,bench_beats_per_cycle,0.9603
transposer_slice_1333,bench_cycles,18530
transposer_slice_1333,cell_area_um2,2381.6
transposer_slice_1333,core_area_um2,15425.6
transposer_slice_1333,die_area_um2,15966.8
transposer_slice_1333,excepted_endpoints,0
transposer_slice_1333,exceptions,2
transposer_slice_1333,hold_slack_ns,0.004672
transposer_slice_1333,period_ns,0.75
transposer_slice_1333,power_mw,78.1435
transposer_slice_1333,setup_slack_ns,0.022158
transposer_slice_1333,synth_cells,9053
transposer_slice_1333,timed_endpoints,19470
transposer_slice_1333,wire_length_um,124213
