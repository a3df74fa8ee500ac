name,figure,value
engine,bench_jet_interval_cycles,168
engine,cell_area_um2,6486.67
engine,core_area_um2,14959.7
engine,die_area_um2,15492.8
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.00808
engine,period_ns,0.889
engine,power_mw,65.4601
engine,setup_slack_ns,0.010209
engine,synth_cells,44265
engine,timed_endpoints,26142
engine,wire_length_um,250923
tagger,bench_jet_interval_cycles,168
tagger,cell_area_um2,3311.21
tagger,core_area_um2,207070
tagger,die_area_um2,207832
tagger,excepted_endpoints,352
tagger,exceptions,14
tagger,hold_slack_ns,0.001358
tagger,max_delays_ns,10.889
tagger,period_ns,0.889
tagger,power_mw,534.488
tagger,setup_slack_ns,0.002444
tagger,synth_cells,13283
tagger,timed_endpoints,24880
tagger,wire_length_um,499822
