name,figure,value
ppd,bench_cycles,96445
ppd,bench_latency_words,373
ppd,bench_throughput,1
ppd,cell_area_um2,1.42647e+06
ppd,core_area_um2,3.42475e+06
ppd,die_area_um2,3.51213e+06
ppd,excepted_endpoints,12308
ppd,exceptions,16
ppd,hold_slack_ns,0.06757
ppd,max_delays_ns,67.234
ppd,period_ns,7.234
ppd,power_mw,144.237
ppd,setup_slack_ns,0.110301
ppd,synth_cells,51539
ppd,timed_endpoints,64141
ppd,wire_length_um,4.92501e+06
