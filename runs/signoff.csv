name,figure,value
wge,bench_block_cycles,256
wge,cell_area_um2,5918.65
wge,core_area_um2,105762
wge,die_area_um2,106445
wge,excepted_endpoints,0
wge,exceptions,3
wge,hold_slack_ns,0.008003
wge,period_ns,1.111
wge,power_mw,184.312
wge,setup_slack_ns,0.008847
wge,synth_cells,36196
wge,timed_endpoints,40393
wge,wire_length_um,354036
wge_tile,bench_block_cycles,256
wge_tile,cell_area_um2,5111.66
wge_tile,core_area_um2,8971.8
wge_tile,die_area_um2,9388.79
wge_tile,excepted_endpoints,0
wge_tile,exceptions,1
wge_tile,hold_slack_ns,0.007388
wge_tile,period_ns,1.111
wge_tile,power_mw,18.7939
wge_tile,setup_slack_ns,0.031772
wge_tile,synth_cells,32446
wge_tile,timed_endpoints,27560
wge_tile,wire_length_um,209245
