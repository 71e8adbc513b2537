# noia-PPD derivative ppd_lane, window cut by lane: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 90000                      # ceiling: twice the planned 45,000 cells of the lane-cut window

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_slew_ns = 0.6                  # data nets; clock nets 0.4 ns in the SDC

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.234                  # 138.24 MHz core clock
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz register port, asynchronous to clk
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz scan shift
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 2.9]              # line framer, adjacent on the spine

[[timing.port]]
name = "egr_*"
modes = ["func"]
output_ns = [0.0, 3.3]             # low-order demapper, farther along the spine

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_throughput"        # FIGURE throughput: egress words per ingress word, sustained workload
min = 1.0

[[goal]]
figure = "bench_latency_words"     # FIGURE latency_words: ingress to egress, constant
max = 384
