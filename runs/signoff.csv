name,figure,value
trg,bench_link_fill_pct,98.79
trg,cell_area_um2,15344.4
trg,core_area_um2,48182.9
trg,die_area_um2,50137.1
trg,excepted_endpoints,13334
trg,exceptions,13
trg,hold_slack_ns,0.002329
trg,max_delays_ns,0.888
trg,period_ns,0.8889
trg,power_mw,216.082
trg,setup_slack_ns,0.039055
trg,synth_cells,87229
trg,timed_endpoints,108495
trg,wire_length_um,1.06837e+06
