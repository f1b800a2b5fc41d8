name,figure,value
wru_tile,bench_mbist_cycles,2581
wru_tile,bench_rows_per_kcycle,4000
wru_tile,cell_area_um2,18950
wru_tile,core_area_um2,46592.5
wru_tile,die_area_um2,46592.5
wru_tile,excepted_endpoints,0
wru_tile,exceptions,8
wru_tile,hold_slack_ns,0.004683
wru_tile,period_ns,0.7407
wru_tile,power_mw,137.97
wru_tile,setup_slack_ns,0.017053
wru_tile,synth_cells,97752
wru_tile,timed_endpoints,146202
wru_tile,wire_length_um,1.28067e+06
