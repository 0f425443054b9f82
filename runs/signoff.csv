name,figure,value
otsego_chip,bench_ts_bytes_per_kclock,1000
otsego_chip,cell_area_um2,711561
otsego_chip,core_area_um2,3.76131e+06
otsego_chip,die_area_um2,7.1824e+06
otsego_chip,excepted_endpoints,8638
otsego_chip,exceptions,33
otsego_chip,hold_slack_ns,0.045245
otsego_chip,max_delays_ns,8.4
otsego_chip,multicycles,3
otsego_chip,period_ns,8.413
otsego_chip,power_mw,14.0195
otsego_chip,setup_slack_ns,0.292513
otsego_chip,synth_cells,26801
otsego_chip,timed_endpoints,53573
otsego_chip,wire_length_um,2.70452e+06
