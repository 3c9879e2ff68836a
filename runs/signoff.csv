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
trg12,bench_link_fill_pct,98.79
trg12,cell_area_um2,15318.6
trg12,core_area_um2,48182.9
trg12,die_area_um2,50137.1
trg12,excepted_endpoints,13344
trg12,exceptions,13
trg12,hold_slack_ns,-0.003823
trg12,max_delays_ns,0.888
trg12,period_ns,0.8889
trg12,power_mw,215.202
trg12,setup_slack_ns,0.014383
trg12,synth_cells,85908
trg12,timed_endpoints,108987
trg12,wire_length_um,1.08921e+06
trg13,bench_link_fill_pct,98.79
trg13,cell_area_um2,15384.9
trg13,core_area_um2,48182.9
trg13,die_area_um2,50137.1
trg13,excepted_endpoints,13344
trg13,exceptions,13
trg13,hold_slack_ns,0.004608
trg13,max_delays_ns,0.888
trg13,period_ns,0.8889
trg13,power_mw,154.969
trg13,setup_slack_ns,0.00843
trg13,synth_cells,85273
trg13,timed_endpoints,109107
trg13,wire_length_um,1.09367e+06
trg14,bench_link_fill_pct,98.79
trg14,cell_area_um2,15384.9
trg14,core_area_um2,48182.9
trg14,die_area_um2,50137.1
trg14,excepted_endpoints,13354
trg14,exceptions,13
trg14,hold_slack_ns,0.004608
trg14,max_delays_ns,0.888
trg14,period_ns,0.8889
trg14,power_mw,154.97
trg14,setup_slack_ns,0.00843
trg14,synth_cells,85309
trg14,timed_endpoints,109113
trg14,wire_length_um,1.09424e+06
trg15,bench_link_fill_pct,98.79
trg15,cell_area_um2,15194.3
trg15,core_area_um2,48182.9
trg15,die_area_um2,50137.1
trg15,excepted_endpoints,11892
trg15,exceptions,13
trg15,hold_slack_ns,0.003088
trg15,max_delays_ns,0.888
trg15,period_ns,0.8889
trg15,power_mw,154.072
trg15,setup_slack_ns,0.012283
trg15,synth_cells,84781
trg15,timed_endpoints,109113
trg15,wire_length_um,1.08021e+06
trg_eco,bench_link_fill_pct,98.79
trg_eco,cell_area_um2,15346.7
trg_eco,core_area_um2,48182.9
trg_eco,die_area_um2,50137.1
trg_eco,excepted_endpoints,13344
trg_eco,exceptions,13
trg_eco,hold_slack_ns,0.002329
trg_eco,max_delays_ns,0.888
trg_eco,period_ns,0.8889
trg_eco,power_mw,216.086
trg_eco,setup_slack_ns,0.039067
trg_eco,synth_cells,87691
trg_eco,timed_endpoints,108501
trg_eco,wire_length_um,1.06899e+06
