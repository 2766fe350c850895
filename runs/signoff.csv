name,figure,value
mcr_slice,bench_copy_flits_per_kcycle,4000
mcr_slice,bench_first_copy_latency_cycles,10
mcr_slice,cell_area_um2,2691.7
mcr_slice,core_area_um2,10594.7
mcr_slice,die_area_um2,11044.4
mcr_slice,excepted_endpoints,2
mcr_slice,exceptions,3
mcr_slice,hold_slack_ns,0.008265
mcr_slice,period_ns,0.943
mcr_slice,power_mw,31.5596
mcr_slice,setup_slack_ns,0.055641
mcr_slice,synth_cells,16218
mcr_slice,timed_endpoints,11950
mcr_slice,wire_length_um,131950
