# Dipolog-ACL top level (spine): the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the planned 35,000 placed cells of the spine

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail; each slice holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Parser interface, abutting at the bottom of the spine
[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Admission stage interface, across a channel at the top of the spine
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# AHB-Lite management port on the left edge
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Other ports in functional mode (clock, reset and scan pins)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the workload run
[[goal]]
figure = "bench_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline at RTL freeze: two columns of four slices, the 80 um spine, 12 um channels and the clock strip, 359,744 um2 (top-r8)
[[goal]]
figure = "die_area_um2"
max = 361000
