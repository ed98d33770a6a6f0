name,figure,value
mammoth_dfe,bench_symbol_rate_msps,46.868
mammoth_dfe,cell_area_um2,5028.76
mammoth_dfe,core_area_um2,14172.7
mammoth_dfe,die_area_um2,15043.1
mammoth_dfe,excepted_endpoints,1740
mammoth_dfe,exceptions,8
mammoth_dfe,hold_slack_ns,0.009376
mammoth_dfe,max_delays_ns,0.8888
mammoth_dfe,period_ns,0.8888
mammoth_dfe,power_mw,55.515
mammoth_dfe,setup_slack_ns,0.040093
mammoth_dfe,synth_cells,26983
mammoth_dfe,timed_endpoints,30264
mammoth_dfe,wire_length_um,190888
