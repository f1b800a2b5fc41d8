name,figure,value
wru_tile,bench_mbist_cycles,2579
wru_tile,bench_rows_per_kcycle,4000
wru_tile,cell_area_um2,19380.7
wru_tile,core_area_um2,46592.5
wru_tile,die_area_um2,46592.5
wru_tile,hold_slack_ns,0.005396
wru_tile,period_ns,0.7407
wru_tile,power_mw,138.17
wru_tile,setup_slack_ns,0.004905
wru_tile,synth_cells,97412
wru_tile,wire_length_um,1.28416e+06
