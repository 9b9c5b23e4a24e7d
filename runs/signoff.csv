name,figure,value
homer_acq,bench_hypothesis_cycles,4562
homer_acq,bench_idle_end_ns,47501
homer_acq,bench_idle_start_ns,43489
homer_acq,bench_lanes,2
homer_acq,bench_load_end_ns,43345
homer_acq,bench_load_start_ns,408
homer_acq,cell_area_um2,5816.25
homer_acq,core_area_um2,31153.8
homer_acq,die_area_um2,32720.3
homer_acq,die_aspect_ratio,1.40106
homer_acq,excepted_endpoints,0
homer_acq,exceptions,2
homer_acq,hold_slack_ns,0.010142
homer_acq,hypothesis_cycles_over_budget,-686
homer_acq,period_ns,0.889
homer_acq,power_mw,79.315
homer_acq,setup_slack_ns,0.020385
homer_acq,synth_cells,38947
homer_acq,timed_endpoints,24720
homer_acq,wire_length_um,268132
