name,figure,value
nce,bench_cycles_per_kbase,1999
nce,cell_area_um2,9471.9
nce,core_area_um2,34096.6
nce,die_area_um2,35047
nce,die_aspect,1.4
nce,excepted_endpoints,8
nce,exceptions,10
nce,hold_slack_ns,0.005936
nce,max_delays_ns,3.75
nce,period_ns,1.25
nce,power_mw,71.2587
nce,setup_slack_ns,0.060642
nce,synth_cells,69789
nce,timed_endpoints,38016
nce,wire_length_um,335692
