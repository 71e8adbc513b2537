name,figure,value
ppd,bench_cycles,96445
ppd,bench_latency_words,373
ppd,bench_throughput,1
ppd,cell_area_um2,1.4042e+06
ppd,core_area_um2,3.42475e+06
ppd,die_area_um2,3.51213e+06
ppd,excepted_endpoints,12212
ppd,exceptions,16
ppd,hold_slack_ns,0.066105
ppd,max_delays_ns,67.234
ppd,period_ns,7.234
ppd,power_mw,140.121
ppd,setup_slack_ns,0.209271
ppd,synth_cells,49931
ppd,timed_endpoints,63857
ppd,wire_length_um,4.78601e+06
