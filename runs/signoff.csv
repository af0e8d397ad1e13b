name,figure,value
gsbf_core,bench_beams_per_cycle,8
gsbf_core,cell_area_um2,677368
gsbf_core,core_area_um2,6.37325e+06
gsbf_core,die_area_um2,6.45273e+06
gsbf_core,excepted_endpoints,3774
gsbf_core,exceptions,20
gsbf_core,hold_slack_ns,0.045791
gsbf_core,max_delays_ns,7.142
gsbf_core,period_ns,7.142
gsbf_core,power_mw,241.913
gsbf_core,setup_slack_ns,0.004793
gsbf_core,synth_cells,15889
gsbf_core,timed_endpoints,28834
gsbf_core,wire_length_um,4.60807e+06
gsbf_tile,bench_beams_per_cycle,8
gsbf_tile,cell_area_um2,534497
gsbf_tile,core_area_um2,940128
gsbf_tile,die_area_um2,972613
gsbf_tile,excepted_endpoints,1888
gsbf_tile,exceptions,6
gsbf_tile,hold_slack_ns,0.044061
gsbf_tile,max_delays_ns,7.142
gsbf_tile,period_ns,7.142
gsbf_tile,power_mw,42.964
gsbf_tile,setup_slack_ns,0.071259
gsbf_tile,synth_cells,36279
gsbf_tile,timed_endpoints,19452
gsbf_tile,wire_length_um,2.15337e+06
