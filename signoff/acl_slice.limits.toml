# Dipolog-ACL slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the corrected estimate of 22,000 placed cells of one slice

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail; the top holds 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: the 62% slice utilization gives a die of 34,908 um2 (slice-r3)
[[goal]]
figure = "die_area_um2"
max = 35000
