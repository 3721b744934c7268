name,figure,value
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
