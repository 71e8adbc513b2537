name,figure,value
ppd,bench_cycles,96445
ppd,bench_latency_words,373
ppd,bench_throughput,1
ppd,cell_area_um2,1.42645e+06
ppd,core_area_um2,3.42475e+06
ppd,die_area_um2,3.51213e+06
ppd,excepted_endpoints,12304
ppd,exceptions,16
ppd,hold_slack_ns,0.065171
ppd,max_delays_ns,67.234
ppd,period_ns,7.234
ppd,power_mw,144.192
ppd,setup_slack_ns,0.19671
ppd,synth_cells,51539
ppd,timed_endpoints,64139
ppd,wire_length_um,4.91703e+06
